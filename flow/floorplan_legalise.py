# Run by nextpnr-ecp5 after placement, as the first --pre-route script, ahead of the check.
#
# The annealing refinement that follows every placer swaps a cell into an occupied bel and
# moves the displaced cell to the old bel without testing its region, so a few cells end
# up outside their regions. Each such cell is moved back to the nearest free bel in its
# region where the slice stays legal. Carry chains and LUT RAM move as clusters and are
# left alone, so the check reports them.
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_regions import design_from_context, scope, scoped_assign

MOVABLE_TYPES = {"TRELLIS_COMB", "TRELLIS_FF"}
regions, _, _ = scope(ctx.top_module)
design = design_from_context(ctx)
assigned, _ = scoped_assign(design, ctx.top_module)

bels = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in MOVABLE_TYPES:
        location = ctx.getBelLocation(bel)
        bels[(kind, location.x, location.y)].append(bel)


def within(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def move_into(cell, rectangles):
    old_bel = str(cell.bel)
    old = ctx.getBelLocation(old_bel)
    strength = cell.belStrength
    tiles = sorted(((x, y) for x0, y0, x1, y1 in rectangles for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)),
                   key=lambda tile: abs(tile[0] - old.x) + abs(tile[1] - old.y))
    for x, y in tiles:
        for bel in bels[(cell.type, x, y)]:
            if not ctx.checkBelAvail(bel):
                continue
            ctx.unbindBel(old_bel)
            ctx.bindBel(bel, cell, strength)
            if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
                return x, y
            ctx.unbindBel(bel)
            ctx.bindBel(old_bel, cell, strength)
    return None


moved = collections.Counter()
left = collections.Counter()
for cell_name, region in assigned.items():
    cell = ctx.cells[cell_name]
    if cell.type not in MOVABLE_TYPES or cell.bel is None or region not in regions:
        continue
    location = ctx.getBelLocation(cell.bel)
    if within(regions[region], location.x, location.y):
        continue
    if design.cells[cell_name].mode == "LOGIC" and move_into(cell, regions[region]) is not None:
        moved[region] += 1
    else:
        left[region] += 1

for name in sorted(set(moved) | set(left)):
    print(f"floorplan legalise: {name}: {moved[name]} cells moved back, {left[name]} left outside")
print(f"floorplan legalise: {sum(moved.values())} cells moved back into their regions")
