#!/usr/bin/env python3
"""Read the Yosys utilization of the top level and check it against the device."""
import re
import sys
from pathlib import Path

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}

text = Path(sys.argv[1]).read_text()
top = text.rfind("=== fh_top ===")
if top < 0:
    raise SystemExit("check_synth: no fh_top section in the utilization report")
design = text[text.find("design hierarchy", top) if "design hierarchy" in text[top:] else top:]

counts = {}
for cell in DEVICE:
    found = re.findall(rf"^\s+(\d+)\s+{cell}\s*$", design, re.M)
    counts[cell] = int(found[-1]) if found else 0
for cell in ("CCU2C", "TRELLIS_DPR16X4"):
    found = re.findall(rf"^\s+(\d+)\s+{cell}\s*$", design, re.M)
    counts[cell] = int(found[-1]) if found else 0

failures = 0
for cell, limit in DEVICE.items():
    share = 100.0 * counts[cell] / limit
    print(f"{cell:12s} {counts[cell]:7d} of {limit:6d} ({share:5.1f} %)")
    if counts[cell] > limit:
        failures += 1
print(f"{'CCU2C':12s} {counts['CCU2C']:7d}")
print(f"{'DPR16X4':12s} {counts['TRELLIS_DPR16X4']:7d}")
if counts["LUT4"] == 0:
    print("check_synth: no LUT4 cells found, the report was not understood")
    failures += 1
checks = len(DEVICE) + 1

# packed cells, when the packing log is given
if len(sys.argv) > 2:
    log = Path(sys.argv[2]).read_text()
    packed = dict((m[0], (int(m[1]), int(m[2]))) for m in
                  re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", log, re.M))
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO"):
        checks += 1
        if cell not in packed:
            print(f"check_synth: no {cell} line in the packing log")
            failures += 1
            continue
        used, available = packed[cell]
        print(f"packed {cell:12s} {used:7d} of {available:6d} ({100.0 * used / available:5.1f} %)")
        if used > available:
            failures += 1
print(f"{checks - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
