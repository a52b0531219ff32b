#!/usr/bin/env python3
"""Derive the card's placement regions from its packed cell counts."""
import argparse
import collections
import json
import math
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_regions as plan     # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "flow", "floorplan_table.py")
DOC_TABLE = os.path.join(ROOT, "doc", "floorplan_table.rst")

# Every region outside the bands holds only its own cells, so its fill is known before
# placement. The regions around the core are sized to the check's limit, and the core takes
# what is left.
SIZING_FILL = plan.FILL_LIMIT
CONTROL_FILL = plan.FILL_LIMIT
ROW_SITES = (plan.LOGIC_COLUMNS[1] - plan.LOGIC_COLUMNS[0] + 1) * plan.SITES_PER_TILE
DEVICE_LUTS = len(plan.LOGIC_ROWS) * ROW_SITES
FEED_COLUMNS = (2, 21)          # both port buffers' pin columns (4 to 21) lie inside
# Port A's buffer takes the EBR group at column 4 and port B's the group at 13. The
# request FIFOs and frame status FIFOs of both take the groups at 22 and 31.
FEED_EBR_COLUMNS = {"feed_a": [(2, 12), (22, 25), (31, 34)], "feed_b": [(13, 21), (26, 29), (35, 38)]}
FEED_EBR_ROW = 46
PUBLISH_EBR_ROWS = (46, 70)


# COUNTS
def packed_design(netlist, packed):
    if packed is not None:
        with open(packed) as handle:
            return plan.design_from_json(json.load(handle))
    with tempfile.TemporaryDirectory() as scratch:
        packed = os.path.join(scratch, "packed.json")
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", netlist,
                        "--lpf", os.path.join(ROOT, "constraints", "fh_top.lpf"), "--pack-only", "--write", packed,
                        "-q", "-l", os.path.join(scratch, "pack.log")], check=True, stdout=subprocess.DEVNULL)
        with open(packed) as handle:
            return plan.design_from_json(json.load(handle))


# NETS ACROSS REGIONS
# The slices, group copies and result register of a side count as its band.
def spanning_nets(design, assigned, loads):
    def area(cell):
        region = assigned.get(cell)
        tag = plan.band_tag(region or "")
        return f"{tag} band" if tag else region or "none"

    rows = []
    for net in design.nets.values():
        users = [user for user, port in net.users if port not in ("CLK", "WCK", "CLKA", "CLKB")]
        if net.driver is None or len(users) <= loads:
            continue
        areas = collections.Counter(area(user) for user in users)
        if len(areas) > 1:
            rows.append((len(users), net.driver[0], area(net.driver[0]), areas))
    for number, driver, where, areas in sorted(rows, reverse=True):
        spread = ", ".join(f"{name} {count}" for name, count in areas.most_common(6))
        print(f"{number:6d} {driver} ({where}): {spread}")


def count(design):
    assigned, unplaced = plan.assign(design)
    if unplaced:
        raise SystemExit("floorplan plan: no region for " + " ".join(unplaced[:20]) +
                         (f" and {len(unplaced) - 20} more" if len(unplaced) > 20 else ""))
    counts = collections.defaultdict(collections.Counter)
    for name, region in assigned.items():
        counts[region][design.cells[name].type] += 1
    return counts, assigned


def luts(counts, region):
    return counts[region]["TRELLIS_COMB"]


def rows_for(cells, columns, fill, rows):
    """Fewest logic rows, taken in the order given, that hold the cells at the fill."""
    for number in range(1, len(rows) + 1):
        if cells <= fill * number * columns * plan.SITES_PER_TILE:
            return rows[:number]
    raise SystemExit(f"floorplan plan: {cells} cells do not fit {len(rows)} rows of {columns} columns")


# BANDS
# A band is as many logic rows as keep it at 75 %, and the check after placement holds each
# slice region to 80 %. The placer does not spread a side evenly over its band: in the side
# alone (static placer, seed 1) the fullest slice region came to 1.16, 1.16 and 1.14 times
# the band's fill with bands of 14, 15 and 16 logic rows (80.2, 74.6 and 68.8 %), because the
# taps carry about 130 LUTs more than their neighbours. Sizing for that spread would cost the
# core a row, and the core is the fullest region of the card, so the band is sized for its own
# limit and the check decides the slice regions.
#
# For comparison the fill of each slice region is also estimated with every slice's cells
# spread evenly over its own region, so that a region holds the share of its neighbours'
# cells that falls on its columns.
def slice_fill(counts, tag, number):
    spans = [plan.slice_columns(word, word) for word in range(plan.WORDS)]
    cells = [luts(counts, f"{tag}_slice{word}") for word in range(plan.WORDS)]
    fills = []
    for left, right in spans:
        share = sum(count * max(0, min(right, r) - max(left, l) + 1) / (r - l + 1)
                    for count, (l, r) in zip(cells, spans))
        fills.append(share / ((right - left + 1) * number * plan.SITES_PER_TILE))
    return fills


def band_rows(counts):
    number = {}
    for _, tag, _ in plan.SIDES:
        slices = sum(luts(counts, f"{tag}_slice{word}") for word in range(plan.WORDS))
        number[tag] = next(n for n in range(1, 40) if slices <= plan.BAND_FILL_LIMIT * n * ROW_SITES)
    return number


# LAYOUT
def layout(counts):
    number = band_rows(counts)
    rows = plan.LOGIC_ROWS
    rectangles = {}

    # The control logic and the bid side's control share the rows above the bid band, the
    # control at the left beside bank 0 and the side's control in the middle columns.
    top_cells = luts(counts, "control") + luts(counts, "bid_control")
    top = rows_for(top_cells, plan.LOGIC_COLUMNS[1] - 1, CONTROL_FILL, rows)
    split = plan.LOGIC_COLUMNS[0] + round((plan.LOGIC_COLUMNS[1] - 1) * luts(counts, "control") / top_cells)
    rectangles["control"] = [(plan.LOGIC_COLUMNS[0], top[0], split - 1, top[-1])]
    rectangles["bid_control"] = [(split, top[0], plan.LOGIC_COLUMNS[1], top[-1])]

    # The bid band takes the next rows, down to its EBR row at least. The ask band takes the
    # bottom rows of the die.
    bid = rows[len(top):max(len(top) + number["bid"], rows.index(21) + 1)]
    number["bid"] = len(bid)
    ask = rows[-number["ask"]:]
    bands = {"bid": (bid[0], max(bid[-1], 22)), "ask": (ask[0], rows[-1])}
    if bid[-1] < 21 or ask[0] > 81:
        raise SystemExit("floorplan plan: a band does not reach its EBR row")
    middle = plan.logic_rows(bands["bid"][1] + 1, bands["ask"][0] - 1)

    # The feed ports take the left edge on either side of the EBR row at 46, beside their
    # pins, and their block RAMs at the left end of that row.
    columns = FEED_COLUMNS[1] - FEED_COLUMNS[0] + 1
    feed_a = rows_for(luts(counts, "feed_a"), columns, SIZING_FILL, [row for row in reversed(middle) if row < 46])
    feed_b = rows_for(luts(counts, "feed_b"), columns, SIZING_FILL, [row for row in middle if row > 46])
    rectangles["feed_a"] = [(FEED_COLUMNS[0], min(feed_a), FEED_COLUMNS[1], 45)]
    rectangles["feed_b"] = [(FEED_COLUMNS[0], 47, FEED_COLUMNS[1], max(feed_b))]
    for name, spans in FEED_EBR_COLUMNS.items():
        rectangles[name] += [(x0, FEED_EBR_ROW, x1, FEED_EBR_ROW) for x0, x1 in spans]

    # The publisher takes the right edge beside bank 3, as many EBR groups wide as its block
    # RAMs need in the rows at 46 and 70, and grows up and down from there if its cells need it.
    blocks = counts["publish"]["DP16KD"]
    groups = math.ceil(blocks / (4 * len(PUBLISH_EBR_ROWS)))
    left = plan.EBR_GROUPS[-groups]
    y0, y1 = PUBLISH_EBR_ROWS
    while luts(counts, "publish") > SIZING_FILL * len(plan.tiles([(left, y0, 124, y1)])) * plan.SITES_PER_TILE:
        y0, y1 = y0 - 1, y1 + 1
    rectangles["publish"] = [(left, y0, plan.LOGIC_COLUMNS[1], y1)]

    # The ask side's control takes the middle rows next to its band, between the feed ports'
    # columns and the publisher's.
    width = left - FEED_COLUMNS[1] - 1
    ask_rows = rows_for(luts(counts, "ask_control"), width, CONTROL_FILL, list(reversed(middle)))
    needed = math.ceil(luts(counts, "ask_control") / (CONTROL_FILL * len(ask_rows) * plan.SITES_PER_TILE))
    x0 = FEED_COLUMNS[1] + 1 + (width - needed) // 2
    rectangles["ask_control"] = [(x0, min(ask_rows), x0 + needed - 1, max(ask_rows))]

    # The arbiter, lanes and merge take the rest of the middle, EBR rows included.
    taken = set()
    for name in ("feed_a", "feed_b", "publish", "ask_control"):
        for x0, y0, x1, y1 in rectangles[name]:
            taken.update((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))
    core = []
    for y in range(bands["bid"][1] + 1, bands["ask"][0]):
        if y in plan.DSP_ROWS:
            continue
        spans, start = [], None
        for x in range(plan.LOGIC_COLUMNS[0], plan.LOGIC_COLUMNS[1] + 2):
            free = x <= plan.LOGIC_COLUMNS[1] and (x, y) not in taken
            if free and start is None:
                start = x
            if not free and start is not None:
                spans.append((start, x - 1))
                start = None
        for x0, x1 in spans:
            last = next((index for index, (a, b, c, d) in enumerate(core) if a == x0 and c == x1 and d in (y - 1, y - 2)
                         and (d == y - 1 or y - 1 in plan.DSP_ROWS)), None)
            if last is None:
                core.append((x0, y, x1, y))
            else:
                a, b, c, _ = core[last]
                core[last] = (a, b, c, y)
    rectangles["core"] = core
    return bands, rectangles, number


# REPORT
def region_rows(bands, rectangles, counts, changed):
    regions = dict(rectangles)
    for _, tag, _ in plan.SIDES:
        regions.update(plan.band_regions(tag, bands[tag]))
    result = []
    for name, rects in regions.items():
        sites = len(plan.tiles(rects)) * plan.SITES_PER_TILE
        blocks = len(plan.ebr_sites(rects)) if not plan.band_tag(name) else 2 if "_slice" in name else 0
        result.append((name, rects, sites, luts(counts, name), luts(changed, name),
                       counts[name]["TRELLIS_FF"], blocks, counts[name]["DP16KD"]))
    return result


def span(rects):
    if len(rects) == 1:
        x0, y0, x1, y1 = rects[0]
        return f"{x0} to {x1}", f"{y0} to {y1}"
    return f"{len(rects)} rectangles", f"{min(r[1] for r in rects)} to {max(r[3] for r in rects)}"


def write_table(source, total, changes, bands, rectangles, number):
    lines = [f"# Generated by flow/floorplan_plan.py from {source} ({total:,} packed LUT cells)",
             "# with these expected changes of LUT cells:"]
    lines += [f"#   {change}" for change in changes] or ["#   none"]
    lines += ["# Run the generator again after the cell counts change, and do not edit this file by hand.",
              "",
             "# Book bands: first and last row, for " + ", ".join(f"{n} logic rows ({tag})" for tag, n in number.items()),
             "BANDS = {"]
    lines += [f"    \"{tag}\": {band}," for tag, band in bands.items()]
    lines += ["}", "", "# Regions outside the bands: rectangles (x0, y0, x1, y1), bounds included", "RECTANGLES = {"]
    for name, rects in rectangles.items():
        lines.append(f"    \"{name}\": [")
        lines += [f"        {rect}," for rect in rects]
        lines.append("    ],")
    lines += ["}", ""]
    with open(TABLE, "w") as out:
        out.write("\n".join(lines))


def write_doc(source, total, changes, rows):
    header = ["Region", "Columns", "Rows", "LUT sites", "LUTs today", "Fill today",
              "LUTs after changes", "Fill after changes", "Flops today", "EBR sites / used"]
    lines = [f".. Generated by flow/floorplan_plan.py from {source} ({total:,} packed LUT cells),",
             f"   changes {' '.join(changes) or 'none'}. Run the generator again rather than editing this table.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(header))
    for name, rects, sites, today, changed, flops, blocks, used in rows:
        columns, rows_text = span(rects)
        lines.append("   * - " + "\n     - ".join([
            name, columns, rows_text, f"{sites:,}", f"{today:,}", f"{100 * today / sites:.1f} %",
            f"{changed:,}", f"{100 * changed / sites:.1f} %", f"{flops:,}", f"{blocks} / {used}"]))
    with open(DOC_TABLE, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    global SIZING_FILL, CONTROL_FILL
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of fh_top (Yosys JSON)")
    parser.add_argument("--packed", help="nextpnr --pack-only --write output of the netlist, to skip packing")
    parser.add_argument("--change", action="append", default=[], metavar="PREFIX=CELLS",
                        help="expected change of the LUT cells under an instance prefix, for example core.merge.=-700")
    parser.add_argument("--fill", type=float, default=SIZING_FILL,
                        help="fill for which the regions around the core are sized; above the limit of 0.80 only "
                             "for a trial of a card that is over its budget")
    parser.add_argument("--control-fill", type=float,
                        help="fill for which the control regions are sized, the --fill when not given")
    parser.add_argument("--nets", type=int, metavar="LOADS",
                        help="list the nets of more than LOADS loads (clocks left out) that reach several regions, "
                             "and stop")
    parser.add_argument("--write", action="store_true", help="write flow/floorplan_table.py and doc/floorplan_table.rst")
    args = parser.parse_args()

    SIZING_FILL = args.fill
    CONTROL_FILL = args.control_fill or args.fill
    design = packed_design(args.netlist, args.packed)
    counts, assigned = count(design)
    if args.nets is not None:
        spanning_nets(design, assigned, args.nets)
        return
    changed = collections.defaultdict(collections.Counter, {name: collections.Counter(c) for name, c in counts.items()})
    for change in args.change:
        prefix, _, cells = change.partition("=")
        region = plan.name_region(prefix)
        if region is None or not cells.lstrip("-").isdigit():
            raise SystemExit(f"floorplan plan: change {change} names no region")
        changed[region]["TRELLIS_COMB"] += int(cells)

    bands, rectangles, number = layout(changed)
    rows = region_rows(bands, rectangles, counts, changed)

    total = sum(c["TRELLIS_COMB"] for c in counts.values())
    total_changed = sum(c["TRELLIS_COMB"] for c in changed.values())
    print(f"packed LUT cells {total:,} ({100 * total / DEVICE_LUTS:.1f} %), after changes {total_changed:,} "
          f"({100 * total_changed / DEVICE_LUTS:.1f} %)")
    for tag, band in bands.items():
        slices = sum(luts(changed, f"{tag}_slice{word}") for word in range(plan.WORDS))
        sites = len(plan.tiles([(plan.LOGIC_COLUMNS[0], band[0], plan.LOGIC_COLUMNS[1], band[1])])) * plan.SITES_PER_TILE
        fills = slice_fill(changed, tag, number[tag])
        print(f"{tag} band rows {band[0]} to {band[1]}, {number[tag]} logic rows, {slices:,} slice LUTs in "
              f"{sites:,} sites ({100 * slices / sites:.1f} %), slice regions {100 * min(fills):.1f} to "
              f"{100 * max(fills):.1f} % by the even spread")
    over = []
    print(f"{'region':14s} {'columns':>16s} {'rows':>9s} {'sites':>7s} {'today':>7s} {'fill':>6s} "
          f"{'changed':>7s} {'fill':>6s} {'flops':>6s} {'EBR':>7s}")
    for name, rects, sites, today, later, flops, blocks, used in rows:
        columns, rows_text = span(rects)
        print(f"{name:14s} {columns:>16s} {rows_text:>9s} {sites:7,d} {today:7,d} {100 * today / sites:5.1f}% "
              f"{later:7,d} {100 * later / sites:5.1f}% {flops:6,d} {blocks:3d}/{used:3d}")
        if later > plan.fill_limit(name) * sites or used > blocks:
            over.append(name)
    core_sites = len(plan.tiles(rectangles["core"])) * plan.SITES_PER_TILE
    core_room = int(plan.FILL_LIMIT * core_sites) - luts(changed, "core")
    print(f"the core holds {int(plan.FILL_LIMIT * core_sites):,} LUTs at the limit, so the card may pack to "
          f"{total_changed + core_room:,} cells ({100 * (total_changed + core_room) / DEVICE_LUTS:.1f} %) "
          "with the other units as counted")
    if args.write:
        source = os.path.relpath(args.netlist) if not os.path.isabs(args.netlist) else os.path.basename(args.netlist)
        write_table(source, total, args.change, bands, rectangles, number)
        write_doc(source, total, args.change, rows)
    if over:
        print("floorplan plan: over the limit after the changes: " + " ".join(over))
        sys.exit(1)


if __name__ == "__main__":
    main()
