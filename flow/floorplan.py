# Run by nextpnr-ecp5 before placement (--pre-place).
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_regions import design_from_context, scope, scoped_assign

regions, sites, sides = scope(ctx.top_module)
design = design_from_context(ctx)
assigned, unplaced = scoped_assign(design, ctx.top_module)
if unplaced:
    for name in unplaced:
        print(f"floorplan: no region for {name} ({design.cells[name].type})")
    raise RuntimeError(f"floorplan: {len(unplaced)} cells match no region rule")

bels = collections.defaultdict(list)
block_ram_names = set()
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    bels[(location.x, location.y)].append(bel)
    if ctx.getBelType(bel) == "DP16KD":
        block_ram_names.add(str(bel))

# BLOCK RAM SITES
for prefix, names in sites:
    rams = sorted(name for name, cell in design.cells.items() if cell.type == "DP16KD" and name.startswith(prefix))
    if len(rams) != len(names):
        raise RuntimeError(f"floorplan: {len(rams)} block RAMs under {prefix}, {len(names)} sites")
    for cell_name, site in zip(rams, names):
        if site not in block_ram_names:
            raise RuntimeError(f"floorplan: {site} is not a block RAM site")
        ctx.cells[cell_name].setAttr("BEL", site)
print(f"floorplan: {sum(len(names) for _, names in sites)} block RAMs fixed to their sites")

# REGIONS
# A region of several rectangles is made from its first and then given the sites of the rest.
for name, rectangles in regions.items():
    ctx.createRectangularRegion(name, *rectangles[0])
    for x0, y0, x1, y1 in rectangles[1:]:
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                for bel in bels[(x, y)]:
                    ctx.addBelToRegion(name, bel)

# DIAGNOSTIC MODES
# FLOORPLAN_MODE narrows the constraints to find what keeps the static placer's strict
# legalisation from finishing: "sites" keeps only the block RAM sites, "bands" also holds
# the book bands' cells in their regions, and "loose" holds the bands' cells, every carry
# chain and every LUT RAM, so that the legaliser after placement must move the rest. A run
# in any of these modes fails the placement check.
mode = os.environ.get("FLOORPLAN_MODE", "")
if mode not in ("", "sites", "bands", "loose"):
    raise RuntimeError(f"floorplan: unknown FLOORPLAN_MODE {mode}")
if mode:
    band = ("_slice", "_group", "_result")

    def held(name):
        cell = design.cells[name]
        if mode == "sites":
            return False
        if any(part in assigned[name] for part in band):
            return True
        if mode == "bands":
            return False
        if cell.mode in ("CCU2", "DPRAM") or cell.type == "TRELLIS_RAMW":
            return True
        if cell.type == "TRELLIS_FF":
            net = design.net(cell, "DI")
            driver = design.cells.get(net.driver[0]) if net is not None and net.driver else None
            return driver is not None and driver.mode in ("CCU2", "DPRAM")
        return False

    assigned = {name: region for name, region in assigned.items() if held(name)}
    print(f"floorplan: mode {mode}, {len(assigned)} cells constrained")

counts = {name: collections.Counter() for name in regions}
for cell_name, region in assigned.items():
    if region not in regions:
        raise RuntimeError(f"floorplan: {cell_name} is given region {region}, which this design does not have")
    ctx.constrainCellToRegion(cell_name, region)
    counts[region][design.cells[cell_name].type] += 1

for name, count in counts.items():
    print(f"floorplan: region {name}: {count['TRELLIS_COMB']} LUTs, {count['TRELLIS_FF']} FFs, "
          f"{count['TRELLIS_RAMW']} LUT RAM writers, {count['DP16KD']} block RAMs")
    if not count and not mode:
        raise RuntimeError(f"floorplan: region {name} matched no cell")
