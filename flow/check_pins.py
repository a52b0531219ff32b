#!/usr/bin/env python3
"""Check the pin constraints against the package database and the bank plan."""
import json
import re
import sys
from pathlib import Path

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

# BANK PLAN
BANK_VOLTAGE = {0: 3.3, 1: 3.3, 3: 2.5, 6: 2.5, 7: 2.5}
IO_VOLTAGE = {"LVCMOS25": 2.5, "LVCMOS33": 3.3}
GROUP_BANK = [
    (re.compile(r"^(rgmii_a_.*|mdc|mdio|phy_a_rst_n)$"), {7}),
    (re.compile(r"^(rgmii_b_.*|phy_b_rst_n)$"), {6}),
    (re.compile(r"^(rgmii_p_.*|mdc_p|mdio_p|phy_p_rst_n)$"), {3}),
    (re.compile(r"^(clk_25m|board_rst_n|spi_.*|irq_n|pps_in|led\[\d\])$"), {0, 1}),
]
CLOCK_FREQUENCY = {"clk_25m": 25.0, "rgmii_a_rxc": 125.0, "rgmii_b_rxc": 125.0, "rgmii_p_rxc": 125.0}
CLOCK_FUNCTION = {
    "rgmii_a_rxc": "PCLKT7_0",
    "rgmii_b_rxc": "PCLKT6_0",
    "rgmii_p_rxc": "PCLKT3_0",
    "clk_25m": "GPLL",
}


def parse_lpf(path):
    sites, types, frequencies = {}, {}, {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            raise SystemExit(f"{path}:{number}: no semicolon: {raw}")
        if m := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+\d+)";', line):
            sites[m[1]] = m[2]
        elif m := re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)( PULLMODE=\w+)?;', line):
            types[m[1]] = m[2]
        elif m := re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', line):
            frequencies[m[1]] = float(m[2])
        elif re.fullmatch(r'BLOCK \w+;', line):
            pass
        else:
            raise SystemExit(f"{path}:{number}: line not understood: {raw}")
    return sites, types, frequencies


def top_ports(netlist, top):
    module = json.loads(netlist.read_text())["modules"][top]
    names = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        names += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
    return names


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_pins.py LPF NETLIST_JSON TOP")
    lpf, netlist, top = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    database = json.loads(IODB.read_text())
    package = database["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites, types, frequencies = parse_lpf(lpf)
    ports = top_ports(netlist, top)

    failures = []
    checks = 0
    used = {}
    for port in ports:
        checks += 1
        if port not in sites or port not in types:
            failures.append(f"{port}: no site or no I/O type")
            continue
        site = sites[port]
        if site not in package:
            failures.append(f"{port}: site {site} not in {PACKAGE}")
            continue
        if site in used:
            failures.append(f"{port}: site {site} also used by {used[site]}")
        used[site] = port
        location = package[site]
        pio = meta[(location["row"], location["col"], location["pio"])]
        bank = pio["bank"]
        if bank not in BANK_VOLTAGE:
            failures.append(f"{port}: bank {bank} is not in the bank plan")
        elif IO_VOLTAGE.get(types[port]) != BANK_VOLTAGE[bank]:
            failures.append(f"{port}: {types[port]} in bank {bank} at {BANK_VOLTAGE[bank]} V")
        groups = [banks for pattern, banks in GROUP_BANK if pattern.match(port)]
        if not groups:
            failures.append(f"{port}: no bank group")
        elif bank not in groups[0]:
            failures.append(f"{port}: bank {bank}, plan says {sorted(groups[0])}")
        function = pio.get("function", "")
        if port in CLOCK_FUNCTION and CLOCK_FUNCTION[port] not in function:
            failures.append(f"{port}: site {site} is {function or 'plain I/O'}, wants {CLOCK_FUNCTION[port]}")
    for clock, mhz in CLOCK_FREQUENCY.items():
        checks += 1
        if frequencies.get(clock) != mhz:
            failures.append(f"{clock}: constrained at {frequencies.get(clock)} MHz, clock plan says {mhz}")
    for clock in sorted(set(frequencies) - set(CLOCK_FREQUENCY)):
        checks += 1
        failures.append(f"{clock}: frequency constraint not in the clock plan")
    for name in sorted(set(sites) | set(types)):
        checks += 1
        if name not in ports:
            failures.append(f"{name}: constrained but not a port of {top}")

    for failure in failures:
        print("FAIL", failure)
    print(f"pins: {len(ports)} ports, {len(used)} sites")
    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
