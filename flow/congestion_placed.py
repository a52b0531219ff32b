#!/usr/bin/env python3
"""Wire demand of a placed card by unit, read from nextpnr's --write design."""
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_cells import unit_of   # noqa: E402

BLOCK = 8                 # tiles per side of a reported block
TOP_BLOCKS = 12
GLOBAL_PINS = 2000        # nets above this use global wires
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: flow/congestion_placed.py RUN_DIR")
    design = Path(sys.argv[1]) / "routed.json"
    if not design.exists():
        raise SystemExit(f"congestion_placed: no {design}")
    modules = json.load(open(design))["modules"]
    if len(modules) != 1:
        raise SystemExit(f"congestion_placed: expected one module in {design}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    # CELL LOCATIONS AND NET PINS
    drivers, pins = {}, collections.defaultdict(list)
    unplaced = 0
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            unplaced += 1
            continue
        location = (int(match.group(1)), int(match.group(2)))
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, str):
                    continue
                pins[bit].append(location)
                if output:
                    drivers[bit] = name
    if unplaced:
        raise SystemExit(f"congestion_placed: {unplaced} cells have no placement in {design}")

    # RUDY DEMAND
    demand = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_total = collections.defaultdict(float)
    for bit, points in pins.items():
        if bit not in drivers or len(points) < 2 or len(points) > GLOBAL_PINS:
            continue
        x0 = min(p[0] for p in points); x1 = max(p[0] for p in points)
        y0 = min(p[1] for p in points); y1 = max(p[1] for p in points)
        width, height = x1 - x0 + 1, y1 - y0 + 1
        per_tile = (width + height) / (width * height)
        unit = unit_of(drivers[bit].lstrip("\\$"))
        unit_total[unit] += width + height
        for bx in range(x0 // BLOCK, x1 // BLOCK + 1):
            for by in range(y0 // BLOCK, y1 // BLOCK + 1):
                overlap_x = min(x1, bx * BLOCK + BLOCK - 1) - max(x0, bx * BLOCK) + 1
                overlap_y = min(y1, by * BLOCK + BLOCK - 1) - max(y0, by * BLOCK) + 1
                share = per_tile * overlap_x * overlap_y
                demand[(bx, by)] += share
                by_unit[(bx, by)][unit] += share
    if not demand:
        raise SystemExit("congestion_placed: no routed nets found")

    print(f"wire demand per {BLOCK}x{BLOCK} block of tiles, columns across, rows down (x 1000)")
    columns = max(bx for bx, _ in demand) + 1
    rows = max(by for _, by in demand) + 1
    for by in range(rows):
        print(f"rows {by * BLOCK:2d}-{by * BLOCK + BLOCK - 1:2d} "
              + " ".join(f"{demand.get((bx, by), 0) / 1000:4.1f}" for bx in range(columns)))

    print("most loaded blocks and the units driving their nets")
    for (bx, by), value in sorted(demand.items(), key=lambda item: -item[1])[:TOP_BLOCKS]:
        units = sorted(by_unit[(bx, by)].items(), key=lambda item: -item[1])[:4]
        share = ", ".join(f"{unit} {100 * part / value:.0f} %" for unit, part in units)
        print(f"  columns {bx * BLOCK}-{bx * BLOCK + BLOCK - 1} rows {by * BLOCK}-{by * BLOCK + BLOCK - 1}:"
              f" {value:.0f}, {share}")

    print("half-perimeter wire of each unit's nets (tiles)")
    for unit, value in sorted(unit_total.items(), key=lambda item: -item[1]):
        print(f"  {unit:32s} {value:10.0f}")


if __name__ == "__main__":
    main()
