#!/usr/bin/env python3
"""Estimate the packed logic cells of each unit and set them against the estimates."""
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

# UNITS
# unit, instance prefixes, customer's estimate, plan's estimate (per unit as counted here)
UNITS = [
    ("feed port A", ["port_a.", "fifo_a.", "mac_a.", "feed_a_transmit.", "bridge_rx_a.", "registers_a."], 2400, 2400),
    ("feed port B", ["port_b.", "fifo_b.", "mac_b.", "feed_b_transmit.", "bridge_rx_b.", "registers_b."], 2400, 2400),
    ("arbiter", ["core.arbiter."], 2800, 2800),
    ("lane 0 with two converters", ["core.lanes[0]."], 5200, 6500),
    ("lane 1 with two converters", ["core.lanes[1]."], 5200, 6500),
    ("lane 2 with two converters", ["core.lanes[2]."], 5200, 6500),
    ("lane 3 with two converters", ["core.lanes[3]."], 5200, 6500),
    ("lane registers and key tables", ["core.lane_registers.", "core.key_table."], 0, 0),
    ("merge and symbol table", ["core.merge."], 3000, 3000),
    ("bid side", ["core.bid_side."], 6500, 12000),
    ("ask side", ["core.ask_side."], 6500, 12000),
    ("publisher and transmit MAC", ["core.publisher.", "fifo_p.", "mac_p.", "publish_transmit.", "publish_receive.",
                                    "registers_p.", "bridge_tx."], 3500, 3500),
    ("registers, monitors, MDIO", ["control.", "core.bridge."], 1500, 1500),
]
GLUE = "top level glue"

# PACKED CELLS
# nextpnr counts one TRELLIS_COMB per LUT4 and two per carry cell. A DPR16X4 takes two
# slices for its sixteen words by four bits and a third for its write port, six cells in
# all. Every carry chain gets a feed-in carry cell at its head, and another at its tail
# when its last carry output is connected, two cells each. A constant used anywhere gets
# one driver cell.
COMB = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
FEED = 2
TOLERANCE = 2.0      # percent, against the packed count in a nextpnr log


def fail(message):
    print(f"unit_cells: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def unit_of(name):
    for unit, prefixes, _, _ in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return GLUE


def read_netlist(path, top):
    try:
        netlist = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the netlist {path} ({error})")
    module = netlist.get("modules", {}).get(top) if isinstance(netlist, dict) else None
    if not module or not module.get("cells"):
        fail(f"no cells of module {top} in {path}")
    return module["cells"]


def count(cells):
    counts = {}
    carry_outputs = {}
    carry_inputs = set()
    constants = set()
    for name, cell in cells.items():
        kind = cell.get("type")
        connections = cell.get("connections")
        if kind is None or connections is None:
            fail(f"cell {name} has no type or connections")
        unit = unit_of(name.lstrip("\\$"))
        counts.setdefault(unit, Counter())[kind] += 1
        directions = cell.get("port_directions", {})
        for port, bits in connections.items():
            if directions.get(port) != "output":
                constants.update(bit for bit in bits if bit in ("0", "1"))
        if kind == "CCU2C":
            cin, cout = connections["CIN"][0], connections["COUT"][0]
            if isinstance(cout, int):
                carry_outputs[cout] = unit
            if isinstance(cin, int):
                carry_inputs.add(cin)

    for name, cell in cells.items():
        if cell["type"] != "CCU2C":
            continue
        unit = unit_of(name.lstrip("\\$"))
        cin, cout = cell["connections"]["CIN"][0], cell["connections"]["COUT"][0]
        if cin not in carry_outputs:
            counts[unit]["feed"] += 1
        if isinstance(cout, int) and cout not in carry_inputs:
            counts[unit]["feed"] += 1
    counts.setdefault(GLUE, Counter())["constant"] += len(constants)

    for unit_counts in counts.values():
        unit_counts["packed"] = (sum(unit_counts[kind] * weight for kind, weight in COMB.items())
                                 + FEED * unit_counts["feed"] + unit_counts["constant"])
    return counts


def packed_from_log(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the packing log {path} ({error})")
    found = re.findall(r"^Info:\s+TRELLIS_COMB:\s+(\d+)/\s*(\d+)", text, re.M)
    if not found:
        fail(f"no TRELLIS_COMB line in {path}")
    return int(found[-1][0]), int(found[-1][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", default="fh_top")
    parser.add_argument("--pack", help="nextpnr log of the same netlist, packed, to compare the total with")
    args = parser.parse_args()

    counts = count(read_netlist(args.netlist, args.top))
    names = [unit for unit, _, _, _ in UNITS] + [GLUE]
    customer = {unit: estimate for unit, _, estimate, _ in UNITS}
    plan = {unit: estimate for unit, _, _, estimate in UNITS}

    print(f"{'unit':30s} {'LUT4':>6s} {'CCU2C':>6s} {'DPR16':>6s} {'feed':>5s} {'cells':>7s} {'FF':>6s} "
          f"{'EBR':>4s} {'MULT':>4s} {'customer':>9s} {'plan':>7s} {'of plan':>8s}")
    total = Counter()
    for unit in names:
        c = counts.get(unit, Counter())
        total.update(c)
        share = f"{100.0 * c['packed'] / plan[unit]:7.0f}%" if plan.get(unit) else f"{'-':>8s}"
        print(f"{unit:30s} {c['LUT4']:6d} {c['CCU2C']:6d} {c['TRELLIS_DPR16X4']:6d} {c['feed']:5d} "
              f"{c['packed']:7d} {c['TRELLIS_FF']:6d} {c['DP16KD']:4d} {c['MULT18X18D']:4d} "
              f"{customer.get(unit, 0):9d} {plan.get(unit, 0):7d} {share}")
    print(f"{'total':30s} {total['LUT4']:6d} {total['CCU2C']:6d} {total['TRELLIS_DPR16X4']:6d} {total['feed']:5d} "
          f"{total['packed']:7d} {total['TRELLIS_FF']:6d} {total['DP16KD']:4d} {total['MULT18X18D']:4d} "
          f"{sum(customer.values()):9d} {sum(plan.values()):7d}")

    if args.pack:
        packed, sites = packed_from_log(args.pack)
        difference = 100.0 * (total["packed"] - packed) / packed
        print(f"nextpnr packed TRELLIS_COMB {packed} of {sites} ({100.0 * packed / sites:.1f} %), "
              f"estimate {total['packed']} ({difference:+.2f} %)")
        if abs(difference) > TOLERANCE:
            print(f"unit_cells: the estimate is more than {TOLERANCE} % off the packed count")
            print("0 passed, 1 failed")
            return 1
        print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
