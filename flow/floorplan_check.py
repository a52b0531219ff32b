# Run by nextpnr-ecp5 before routing (--pre-route), after flow/floorplan_legalise.py.
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_regions import FILLED_TYPES, PLACED_TYPES, check_placement, design_from_context, scope, scoped_assign

regions, sites, sides = scope(ctx.top_module)
design = design_from_context(ctx)
assigned, unplaced = scoped_assign(design, ctx.top_module)

placement = {}
for cell_name, cell in ctx.cells:
    if cell.bel is not None and str(cell.type) in PLACED_TYPES:
        location = ctx.getBelLocation(cell.bel)
        placement[str(cell_name)] = (location.x, location.y, str(cell.bel))

sites_at = collections.defaultdict(collections.Counter)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in FILLED_TYPES:
        location = ctx.getBelLocation(bel)
        sites_at[(location.x, location.y)][kind] += 1

failures, report = check_placement(design, assigned, placement, sites_at, regions, sites, sides)
failures = [f"no region for {name}" for name in unplaced] + failures

print("floorplan check: region, cells inside, outside, LUT and FF fill")
for row in report:
    if isinstance(row, str):
        print(f"floorplan check: {row}")
        continue
    luts, lut_sites = row["TRELLIS_COMB"]
    flops, flop_sites = row["TRELLIS_FF"]
    print(f"floorplan check: {row['name']:12s} {row['inside']:6d} {row['outside']:4d}  "
          f"{luts:5d}/{lut_sites:5d} {100 * luts / max(lut_sites, 1):5.1f} %  "
          f"{flops:5d}/{flop_sites:5d} {100 * flops / max(flop_sites, 1):5.1f} %")

# UNIT MAP
# With UNIT_MAP set, each used tile is written with the region that has most cells in it,
# for flow/picture.py --units. The core's region is split by unit (lanes, merge, arbiter).
def unit_of(cell_name):
    region = assigned.get(cell_name, "(none)")
    parts = cell_name.split(".")
    if region == "core" and parts[0] == "core" and len(parts) > 2:
        return "core." + parts[1]
    return region


if os.environ.get("UNIT_MAP"):
    units = collections.defaultdict(collections.Counter)
    for cell_name, (x, y, _) in placement.items():
        units[(x, y)][unit_of(cell_name)] += 1
    with open(os.environ["UNIT_MAP"], "w") as out:
        for (x, y), counts in sorted(units.items()):
            unit, count = counts.most_common(1)[0]
            out.write(f"{x} {y} {unit} {count}\n")

# With FLOORPLAN_VERDICT set, a failed check is written there and the run goes on to
# routing, so that a card whose regions are over the limit still gives routed figures. The
# timing report fails on the verdict, so the run is never taken for a pass.
if failures:
    for failure in failures:
        print(f"floorplan check: {failure}")
    verdict = os.environ.get("FLOORPLAN_VERDICT") or (os.environ.get("UNIT_MAP", "") and
                                                       os.path.join(os.path.dirname(os.environ["UNIT_MAP"]),
                                                                    "floorplan_check.failed"))
    if not verdict:
        raise RuntimeError(f"floorplan check: {len(failures)} failures")
    with open(verdict, "w") as out:
        out.write("".join(f"{failure}\n" for failure in failures))
    print(f"floorplan check: {len(failures)} failures, written to {verdict}; routing goes on")
else:
    print("floorplan check: passed")
