# Placement regions and block RAM sites of the card. Columns 0 to 126 run left to right and
# rows 0 to 95 top to bottom. The rectangles come from flow/floorplan_table.py, which
# flow/floorplan_plan.py writes, and the derivation is in doc/physical.rst (Floorplan).
import collections
import re

from floorplan_table import BANDS, RECTANGLES

# DEVICE
LOGIC_COLUMNS = (2, 124)
EBR_ROWS = (22, 46, 70, 82)
DSP_ROWS = (10, 34, 58)
LOGIC_ROWS = [row for row in range(2, 94) if row not in EBR_ROWS + DSP_ROWS]
SITES_PER_TILE = 8              # LUTs, and flops, in one logic tile
EBR_GROUPS = (4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114)    # first column of four blocks
EBR_COLUMNS = [first + 2 * block for first in EBR_GROUPS for block in range(4)]

# A block at column x takes its pins from columns x to x + 2, so the two blocks of a pair at
# x and x + 2 reach columns x to x + 4.
PIN_SPAN = 2
# Each slice region reaches two more columns either side than its pair needs. With seven
# columns the static placer's legaliser kept searching for sites for the tap slices' cells
# and never finished, in the side alone and in the card.
SLICE_MARGIN = 2


def ebr_site(column, row):
    group = max(first for first in EBR_GROUPS if first <= column)
    return f"X{column}/Y{row}/EBR{(column - group) // 2}"


def logic_rows(y0, y1):
    return [row for row in LOGIC_ROWS if y0 <= row <= y1]


def tiles(rectangles):
    covered = set()
    for x0, y0, x1, y1 in rectangles:
        for x in range(max(x0, LOGIC_COLUMNS[0]), min(x1, LOGIC_COLUMNS[1]) + 1):
            covered.update((x, y) for y in logic_rows(y0, y1))
    return covered


def ebr_sites(rectangles):
    return sorted({(x, y) for x0, y0, x1, y1 in rectangles for y in EBR_ROWS if y0 <= y <= y1
                   for x in EBR_COLUMNS if x0 <= x <= x1})


# Block RAM pairs from the right edge to the left: the first and second block of each pair.
PAIRS = [(first + offset, first + offset + 2) for first in reversed(EBR_GROUPS) for offset in (4, 0)]

# BOOK SIDES
WORDS = 25                      # levels 0 to 23 and the floor word
GROUPS = ((0, 5), (6, 11), (12, 17), (18, 23), (24, 24))
SIDES = (
    # instance          tag    EBR row
    ("core.bid_side.", "bid", 22),
    ("core.ask_side.", "ask", 82),
)
RESULT_WORDS = (0, 4)
SLICE_NAME = re.compile(r"g_slice\[(\d+)\]\.slice\.")


def slice_prefix(side, word):
    return f"{side}g_slice[{word}].slice."


# The end slices also take the band's columns beyond the last pairs (2 to 6 and 124), which
# no other slice reaches and no other unit may use.
def slice_columns(first_word, last_word, margin=0):
    left = PAIRS[last_word][0] - 1 - margin if last_word < WORDS - 1 else LOGIC_COLUMNS[0]
    right = PAIRS[first_word][1] + PIN_SPAN + 1 + margin if first_word > 0 else LOGIC_COLUMNS[1]
    return max(left, LOGIC_COLUMNS[0]), min(right, LOGIC_COLUMNS[1])


def band_regions(tag, band):
    y0, y1 = band
    regions = {}
    for word in range(WORDS):
        left, right = slice_columns(word, word, SLICE_MARGIN)
        regions[f"{tag}_slice{word}"] = [(left, y0, right, y1)]
    for group, (first, last) in enumerate(GROUPS):
        left, right = slice_columns(first, last)
        regions[f"{tag}_group{group}"] = [(left, y0, right, y1)]
    left, right = slice_columns(*RESULT_WORDS)
    regions[f"{tag}_result"] = [(left, y0, right, y1)]
    return regions


def side_sites(side, ebr_row):
    return [(slice_prefix(side, word), [ebr_site(column, ebr_row) for column in PAIRS[word]])
            for word in range(WORDS)]


# CARD
# A region is a name and a list of rectangles (x0, y0, x1, y1), bounds included.
REGIONS = {}
SITES = []
for side, tag, ebr_row in SIDES:
    REGIONS.update(band_regions(tag, BANDS[tag]))
    SITES += side_sites(side, ebr_row)
REGIONS.update(RECTANGLES)

# Both port buffers sit at the left end of the row at 46, between their own pins.
SITES += [
    # The frame status FIFO's block RAM (u_status, first by name) takes the next group's first
    # pair, and the four word blocks take the port's own group.
    ("port_a.u_buffer.", [ebr_site(EBR_GROUPS[2], 46)] + [ebr_site(EBR_GROUPS[0] + 2 * block, 46) for block in range(4)]),
    ("port_b.u_buffer.", [ebr_site(EBR_GROUPS[2] + 4, 46)] + [ebr_site(EBR_GROUPS[1] + 2 * block, 46) for block in range(4)]),
]

BAND_FILL_LIMIT = 0.75
FILL_LIMIT = 0.80
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
FILLED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF")


def band_tag(name):
    for _, tag, _ in SIDES:
        if name.startswith(tag + "_") and not name.endswith("_control"):
            return tag
    return None


# A region inside a band is held to the 80 % of every region, and the band as a whole to 75 %.
def fill_limit(name):
    return FILL_LIMIT


# NAME RULES
# Every placed cell of the card must take a region. The rules are tried in order, and a
# cell that none names takes the region of most of its neighbours (below).
UNIT_RULES = [
    ("feed_a", ["port_a.", "fifo_a.", "mac_a.", "feed_a_transmit.", "bridge_rx_a.", "registers_a.",
                "reset_rx_a.", "reset_tx_a.", "g_tx_request[1].", "por_rx_a", "rst_rx_a", "rst_core_a", "por_tx_port[1]",
                "rst_tx_port[1]", "phy_a_rst_n", "answer_left"]),
    ("feed_b", ["port_b.", "fifo_b.", "mac_b.", "feed_b_transmit.", "bridge_rx_b.", "registers_b.",
                "reset_rx_b.", "reset_tx_b.", "g_tx_request[2].", "por_rx_b", "rst_rx_b", "rst_core_b", "por_tx_port[2]",
                "rst_tx_port[2]", "phy_b_rst_n"]),
    ("publish", ["core.publisher.", "fifo_p.", "mac_p.", "publish_transmit.", "publish_receive.",
                 "registers_p.", "reset_tx_p.", "g_tx_request[0].", "rst_core_p", "por_tx_port[0]", "rst_tx_port[0]",
                 "answer_right", "link_p", "phy_p_rst_n", "mdio_p"]),
    ("control", ["control.", "bridge_tx.", "core.bridge.", "reset_ctrl.", "reset_core.", "reset_tx.",
                 "tx_reset_to_core.", "tx_rg_", "board_rst_n", "led", "spi_", "mdio", "irq_n", "pll.",
                 "$PACKER_"]),
    ("core", ["core.arbiter.", "core.lanes[", "core.lane_registers.", "core.key_table.", "core.merge."]),
]
# Cells named at the level of the core but outside its units (the register bus copies and
# a little glue) go to the region of most of their loads, or to the core's region.
CORE_LEVEL = "core."


def name_region(cell_name):
    for side, tag, _ in SIDES:
        if cell_name.startswith(side):
            match = SLICE_NAME.match(cell_name, len(side))
            if match:
                return f"{tag}_slice{int(match[1])}"
            if cell_name.startswith(side + "res_levels"):
                return f"{tag}_result"
            return f"{tag}_control"
    for region, prefixes in UNIT_RULES:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            return region
    return None


# DESIGN
# A plain copy of the packed design, made from nextpnr's context or from a packed JSON
# netlist, so that the same rules run in nextpnr, in the generator and in the tests.
Cell = collections.namedtuple("Cell", "name type mode ports")      # ports: port -> net
Net = collections.namedtuple("Net", "driver users")                # (cell, port) and a list of them


class Design:
    def __init__(self):
        self.cells = {}
        self.nets = {}

    def add_cell(self, name, kind, mode, ports):
        self.cells[name] = Cell(name, kind, mode, ports)

    def add_net(self, net, driver, users):
        self.nets[net] = Net(driver, users)

    def net(self, cell, port):
        return self.nets.get(cell.ports.get(port))


def design_from_context(ctx):
    design = Design()
    for cell_name, cell in ctx.cells:
        try:
            mode = str(cell.params["MODE"])
        except KeyError:
            mode = "LOGIC"
        ports = {}
        for port, info in cell.ports:
            if info.net is not None:
                ports[str(port)] = str(info.net.name)
        design.add_cell(str(cell_name), str(cell.type), mode, ports)
    # The API's iterators work in plain loops but not in comprehensions.
    for net_name, net in ctx.nets:
        driver = (str(net.driver.cell.name), str(net.driver.port)) if net.driver.cell is not None else None
        users = []
        for user in net.users:
            if user.cell is not None:
                users.append((str(user.cell.name), str(user.port)))
        design.add_net(str(net_name), driver, users)
    return design


def design_from_json(netlist):
    tops = [module for module in netlist["modules"].values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise SystemExit(f"floorplan: {len(tops)} top modules in the netlist")
    module = tops[0]
    design = Design()
    drivers, users = {}, collections.defaultdict(list)
    for name, cell in module["cells"].items():
        ports = {}
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if len(bits) != 1 or isinstance(bits[0], str):
                continue
            ports[port] = bits[0]
            if directions.get(port) == "output":
                drivers[bits[0]] = (name, port)
            else:
                users[bits[0]].append((name, port))
        design.add_cell(name, cell["type"], str(cell.get("parameters", {}).get("MODE", "LOGIC")), ports)
    for net in set(drivers) | set(users):
        design.add_net(net, drivers.get(net), users[net])
    return design


# ASSIGNMENT
def group_of(word):
    return next(group for group, (first, last) in enumerate(GROUPS) if first <= word <= last)


# The group copies of the broadcast signals keep no group index in their names, and synthesis
# names some of them after the first slice they feed. A flop is taken as a group copy when it
# feeds slices only and is named outside them, or when it feeds four slices or more.
def copy_group(design, cell, side):
    net = design.net(cell, "Q")
    if net is None:
        return None
    loads = []
    for load, _ in net.users:
        match = SLICE_NAME.match(load, len(side)) if load.startswith(side) else None
        loads.append(int(match[1]) if match else None)
    words = [word for word in loads if word is not None]
    if SLICE_NAME.match(cell.name, len(side)) is None:
        if not words or len(words) != len(loads):
            return None
    elif len(set(words)) < 4:
        return None
    return collections.Counter(group_of(word) for word in words).most_common(1)[0][0]


# A cell's neighbours are the drivers of its inputs and the loads of its outputs.
def neighbours(design, cell):
    names = []
    for port, net_name in cell.ports.items():
        net = design.nets.get(net_name)
        if net is None:
            continue
        if net.driver is not None and net.driver[0] != cell.name:
            names.append(net.driver[0])
        elif net.driver is not None:
            names += [user for user, _ in net.users]
    return names


# The packer renames some carry cells ($nextpnr_CCU2C...), so a carry chain takes the region
# that most of the named cells on its inputs and outputs have, a slice ahead of the rest. A
# compare chain of a slice reads as many bits from its group's copy as from its own word.
def chain_regions(design, assigned):
    chained = [cell for cell in design.cells.values() if cell.type == "TRELLIS_COMB" and cell.mode == "CCU2"]
    roots = []
    for cell in chained:
        carry = design.net(cell, "FCI")
        previous = design.cells.get(carry.driver[0]) if carry is not None and carry.driver else None
        if previous is None or previous.mode != "CCU2":
            roots.append(cell)
    result = {}
    for root in roots:
        members, votes, cell = [], collections.Counter(), root
        while cell is not None and cell.name not in members:
            members.append(cell.name)
            for port in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "A", "B", "C", "D"):
                net = design.net(cell, port)
                if net is not None and net.driver is not None and net.driver[0] in assigned:
                    votes[assigned[net.driver[0]]] += 1
            for port in ("F", "F0", "F1", "OFX"):
                net = design.net(cell, port)
                if net is not None:
                    for user, _ in net.users:
                        if user in assigned:
                            votes[assigned[user]] += 1
            carry = design.net(cell, "FCO")
            cell = None
            if carry is not None:
                for user, port in carry.users:
                    if port == "FCI":
                        cell = design.cells[user]
        if votes:
            best = max(votes, key=lambda name: ("_slice" in name, votes[name]))
            result.update({member: best for member in members})
    return result


# Returns the region name of every placed cell and the names of the cells that no rule placed.
def assign(design, sides=None):
    sides = sides if sides is not None else [(side, tag) for side, tag, _ in SIDES]
    placed = [cell for cell in design.cells.values() if cell.type in PLACED_TYPES]
    assigned = {}
    core_level = []
    for cell in placed:
        region = name_region(cell.name)
        if region is None and cell.name.startswith(CORE_LEVEL):
            core_level.append(cell)
            region = "core"
        for side, tag in sides:
            if cell.type == "TRELLIS_FF" and cell.name.startswith(side) and not region.endswith("_result"):
                group = copy_group(design, cell, side)
                if group is not None:
                    region = f"{tag}_group{group}"
        if region is not None:
            assigned[cell.name] = region

    for cell in core_level:
        net = design.net(cell, "Q") if cell.type == "TRELLIS_FF" else None
        if net is not None:
            votes = collections.Counter(assigned[user] for user, _ in net.users
                                        if user in assigned and design.cells[user] not in core_level)
            if votes:
                assigned[cell.name] = votes.most_common(1)[0][0]

    assigned.update(chain_regions(design, assigned))

    # Synthesis names some of the control's own logic after the slice net it reads first,
    # such as the gather of the floor slice's pending flag into the fix hold. Such a LUT
    # whose every load sits in its side's control goes there too, so that its path crosses
    # the band once instead of out and back. A few rounds reach short runs of such LUTs.
    for _ in range(3):
        for cell in placed:
            region = assigned.get(cell.name, "")
            if cell.type != "TRELLIS_COMB" or cell.mode != "LOGIC" or "_slice" not in region:
                continue
            net = design.net(cell, "F")
            loads = [assigned.get(user) for user, _ in net.users] if net is not None else []
            control = region.split("_slice")[0] + "_control"
            if loads and all(load == control for load in loads):
                assigned[cell.name] = control

    # Cells that no rule names take the region of most of their neighbours, in a few rounds
    # so that short runs of such cells are reached too.
    for _ in range(4):
        for cell in placed:
            if cell.name in assigned:
                continue
            votes = collections.Counter(assigned[name] for name in neighbours(design, cell) if name in assigned)
            if votes:
                assigned[cell.name] = votes.most_common(1)[0][0]

    # A flop fed on its DI pin is packed with the LUT or carry cell that drives it, so the
    # pair must share a region, and the flop takes the driver's.
    for cell in placed:
        net = design.net(cell, "DI") if cell.type == "TRELLIS_FF" else None
        if net is None or net.driver is None:
            continue
        driver = design.cells.get(net.driver[0])
        if driver is not None and driver.type == "TRELLIS_COMB" and driver.name in assigned:
            assigned[cell.name] = assigned[driver.name]

    unplaced = sorted(cell.name for cell in placed if cell.name not in assigned)
    return assigned, unplaced


# OUT OF CONTEXT
# A book side placed alone keeps the bid side's band, sites and regions and its control's
# region, with its names taken without the instance path.
def scope(top):
    if top != "book_side":
        return REGIONS, SITES, [(side, tag) for side, tag, _ in SIDES]
    side, tag = SIDES[0][:2]
    regions = {name: rectangles for name, rectangles in REGIONS.items() if name.startswith(tag + "_")}
    sites = [(prefix[len(side):], names) for prefix, names in SITES if prefix.startswith(side)]
    return regions, sites, [("", tag)]


def scoped_assign(design, top):
    if top != "book_side":
        return assign(design)
    # Out of context the names lack the side's path, so it is put back for the rules.
    side = SIDES[0][0]
    renamed = Design()
    for cell in design.cells.values():
        renamed.add_cell(side + cell.name, cell.type, cell.mode, cell.ports)
    for net_name, net in design.nets.items():
        driver = (side + net.driver[0], net.driver[1]) if net.driver else None
        renamed.add_net(net_name, driver, [(side + user, port) for user, port in net.users])
    assigned, unplaced = assign(renamed)
    return ({name[len(side):]: region for name, region in assigned.items()},
            [name[len(side):] for name in unplaced])


# CHECK
# placement: cell name -> (x, y, site name) of every placed cell. sites_at: (x, y) -> count
# of LUT and flop sites by type. Returns the failures, and a report that holds the first
# cells found outside each region and the fill of every region.
def check_placement(design, assigned, placement, sites_at, regions, sites, sides):
    failures = []
    report = []

    # Block RAM sites
    for prefix, names in sites:
        rams = sorted(name for name, cell in design.cells.items() if cell.type == "DP16KD" and name.startswith(prefix))
        placed = [placement[name][2] if name in placement else "unplaced" for name in rams]
        if placed != names:
            failures.append(f"block RAMs of {prefix} at {' '.join(placed)}, sites {' '.join(names)}")

    # Cells in their regions
    covered = {name: tiles(rectangles) for name, rectangles in regions.items()}
    within = {name: {(x, y) for x0, y0, x1, y1 in rectangles for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}
              for name, rectangles in regions.items()}
    inside = collections.Counter()
    outside = collections.Counter()
    for cell_name, region in assigned.items():
        if cell_name not in placement or region not in within:
            continue
        x, y, _ = placement[cell_name]
        if (x, y) in within[region]:
            inside[region] += 1
            continue
        outside[region] += 1
        if outside[region] <= 5:
            report.append(f"{cell_name} ({design.cells[cell_name].type}) at {x},{y} outside {region}")
        if design.cells[cell_name].type == "DP16KD":
            failures.append(f"block RAM {cell_name} at {x},{y} outside {region}")

    # Band cells
    # A band holds only its side's slices, group copies and result register.
    for tag, (y0, y1) in BANDS.items():
        if not any(tag == side_tag for _, side_tag in sides):
            continue
        strangers = [name for name, (x, y, _) in placement.items() if y0 <= y <= y1
                     and design.cells[name].type in FILLED_TYPES and band_tag(assigned.get(name, "")) != tag]
        for name in strangers[:10]:
            failures.append(f"{name} ({assigned.get(name, 'no region')}) inside the {tag} band")
        if strangers:
            failures.append(f"{len(strangers)} cells of other regions inside the {tag} band")

    # Fill
    # Every cell placed in a region's tiles counts against it, whichever unit it belongs to.
    used = collections.defaultdict(collections.Counter)
    for name, (x, y, _) in placement.items():
        kind = design.cells[name].type
        if kind in FILLED_TYPES:
            used[(x, y)][kind] += 1
    for name in regions:
        row = {"name": name, "inside": inside[name], "outside": outside[name]}
        for kind in FILLED_TYPES:
            cells_in = sum(used[tile][kind] for tile in covered[name])
            sites_in = sum(sites_at.get(tile, {}).get(kind, 0) for tile in covered[name])
            row[kind] = (cells_in, sites_in)
            if sites_in == 0 or cells_in > fill_limit(name) * sites_in:
                failures.append(f"{name} filled with {cells_in} of {sites_in} {kind} sites, "
                                f"limit {100 * fill_limit(name):.0f} %")
        # The band regions allow no cell outside. The others keep a 1 % allowance for the
        # carry chains and LUT RAM that the legaliser cannot move.
        if outside[name] > (0 if band_tag(name) else 0.01 * (inside[name] + outside[name])):
            failures.append(f"{outside[name]} of {inside[name] + outside[name]} cells outside {name}")
        report.append(row)
    for tag, (y0, y1) in BANDS.items():
        if any(tag == side_tag for _, side_tag in sides):
            band = tiles([(LOGIC_COLUMNS[0], y0, LOGIC_COLUMNS[1], y1)])
            cells_in = sum(used[tile]["TRELLIS_COMB"] for tile in band)
            sites_in = sum(sites_at.get(tile, {}).get("TRELLIS_COMB", 0) for tile in band)
            flops = sum(used[tile]["TRELLIS_FF"] for tile in band)
            flop_sites = sum(sites_at.get(tile, {}).get("TRELLIS_FF", 0) for tile in band)
            report.append({"name": f"{tag} band", "inside": cells_in, "outside": 0,
                           "TRELLIS_COMB": (cells_in, sites_in), "TRELLIS_FF": (flops, flop_sites)})
            if cells_in > BAND_FILL_LIMIT * sites_in:
                failures.append(f"{tag} band filled with {cells_in} of {sites_in} LUT sites, limit 75 %")
    return failures, report
