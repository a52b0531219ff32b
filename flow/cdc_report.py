#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# CLOCK DOMAINS
# Clock net names as nextpnr reports them, first match wins, with the period in ns.
DOMAINS = [
    ("rx_a", r"rgmii_a_rxc|clk_rx_a", 8.0),
    ("rx_b", r"rgmii_b_rxc|clk_rx_b", 8.0),
    ("rx_p", r"rgmii_p_rxc|clk_rx_p", 8.0),
    ("rx", r"clk_rx", 8.0),
    ("tx", r"clk_tx", 8.0),
    ("core", r"clk_core", 1000 / 75),
    ("ctrl", r"clk_25m|clk_ctrl", 40.0),
    ("wr", r"clk_wr", 8.0),
    ("rd", r"clk_rd", 8.0),
    ("mon", r"clk_mon", 8.0),
]

# CROSSINGS
# A crossing is (label, kind, capture register, launch domain or None), the register given as
# a pattern on the capturing cell's name below the instance. Kinds "gray" and "data" are
# bounded to one period of the faster clock; "level" and "count" are listed and reported.
# nextpnr does not time a LUT RAM from its write clock to its read data, so such a crossing
# is of kind "lutram", its pattern names the RAM cells, and it can only be shown present.
# A pair (instance, module) brings in the crossings of that module under the instance.
BRIDGES = [("bridge_rx_a", "rx_a"), ("bridge_rx_b", "rx_b"), ("bridge_tx", "tx"), ("core.bridge", "core")]

MODULES = {
    "gray_fifo": [
        ("write pointer", "gray", r"u_wr_to_rd\.meta", None),
        ("read pointer", "gray", r"u_rd_to_wr\.meta", None),
    ],
    "frame_fifo": [
        ("u_words", "gray_fifo"),
        ("frames started", "gray", r"u_started\.meta", None),
        ("frames finished", "gray", r"u_finished\.meta", None),
    ],
    # The request FIFOs of ports A and B leave their frame counts open, so synthesis removes
    # the counters and their synchronizers.
    "frame_fifo_no_counts": [
        ("u_words", "gray_fifo"),
    ],
    "port_buffer": [
        ("u_words", "gray_fifo"),
        ("u_status", "gray_fifo"),
    ],
    "feed_port": [
        ("u_buffer", "port_buffer"),
        ("receive link up", "level", r"u_rx_up\.meta", None),
    ],
    "clock_monitor": [
        ("gate", "level", r"gate_sync", None),
        ("edge count", "level", r"edge_meta", None),
        ("window count", "count", r"sampled", None),
    ],
    "fh_ctrl": [
        *[(f"monitor_{clock}", "clock_monitor") for clock in ("rx_a", "rx_b", "rx_p", "tx", "core")],
    ],
    "fh_top": [
        ("port_a", "feed_port"),
        ("port_b", "feed_port"),
        ("fifo_p", "frame_fifo"),
        ("fifo_a", "frame_fifo_no_counts"),
        ("fifo_b", "frame_fifo_no_counts"),
        ("control", "fh_ctrl"),
        ("control link status", "level", r"control\.link_meta", None),
        ("control domain in reset", "level", r"control\.reset_meta", None),
        ("control gap toggle", "level", r"control\.regs\.gap_sync", None),
        ("control double-bit error toggle", "level", r"control\.regs\.dbe_sync", None),
        ("port A clock good", "level", r"port_a\.u_clock_good\.meta", None),
        ("port B clock good", "level", r"port_b\.u_clock_good\.meta", None),
        *[(f"reset request {domain}", "level", rf"reset_{domain}\.u_request\.meta", None)
          for domain in ("rx_a", "rx_b", "core", "tx", "tx_p", "tx_a", "tx_b")],
        ("transmit reset to core", "level", r"tx_reset_to_core\.meta", None),
        *[crossing for bridge, domain in BRIDGES for crossing in (
            (f"request to {bridge}", "level", rf"{re.escape(bridge)}\.req_meta", None),
            (f"request fields to {bridge}", "data", rf"{re.escape(bridge)}\.(rg_write|rg_addr|rg_wdata|ack_tag)", None),
            (f"acknowledge from {bridge}", "level", r"control\.hub\.ack_meta", domain),
            (f"answer fields from {bridge}", "data", r"control\.hub\.", domain),
        )],
    ],
}
BOUNDED = {"gray", "data"}


def expand(module, path=""):
    for entry in MODULES.get(module, []):
        if len(entry) == 2:
            yield from expand(entry[1], f"{path}.{entry[0]}" if path else entry[0])
        else:
            label, kind, register, launch = entry
            prefix = re.escape(f"{path}.") if path else ""
            yield f"{path} {label}".strip(), kind, re.compile(prefix + register), launch


def domain_of(event):
    clock = event.split(" ", 1)[-1]
    for name, pattern, period in DOMAINS:
        if re.search(pattern, clock):
            return name, period
    return None, None


def main():
    parser = argparse.ArgumentParser(description="List and bound the clock crossings of a routed design.")
    parser.add_argument("report", type=Path, help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--top", required=True, choices=sorted(MODULES))
    parser.add_argument("--limit", type=float, help="bound in ns for every bounded crossing instead of the faster period")
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"cdc_report: no report {args.report}")
        print("0 passed, 1 failed")
        return 1
    nets = json.loads(args.report.read_text()).get("detailed_net_timings")
    if not nets:
        print(f"cdc_report: {args.report} has no detailed net timings (run nextpnr with --detailed-timing-report)")
        print("0 passed, 1 failed")
        return 1

    # CROSSING ENDPOINTS
    # Each capturing pin carries its arrival from the launching edge as a (min, max) pair, with
    # clock-to-out, logic and routing included, so the max is the routed delay of the path.
    failures = []
    unknown_clocks = set()
    paths = []
    for net in nets:
        for sink in net["endpoints"]:
            if net["event"] == sink["event"] or "<async>" in (net["event"], sink["event"]):
                continue
            launch, launch_period = domain_of(net["event"])
            capture, capture_period = domain_of(sink["event"])
            for event, domain in ((net["event"], launch), (sink["event"], capture)):
                if domain is None:
                    unknown_clocks.add(event)
            if launch is None or capture is None or launch == capture:
                continue
            paths.append({
                "cell": sink["cell"], "port": sink["port"], "net": net["net"],
                "launch": launch, "capture": capture,
                "period": min(launch_period, capture_period), "delay": max(sink["delay"]),
            })
    for event in sorted(unknown_clocks):
        failures.append(f"clock {event} is not in the domain table")

    # LISTED CROSSINGS
    crossings = list(expand(args.top))
    matched = defaultdict(list)
    unlisted = []
    for path in paths:
        for index, (_, _, register, launch) in enumerate(crossings):
            if register.match(path["cell"]) and launch in (None, path["launch"]):
                matched[index].append(path)
                break
        else:
            unlisted.append(path)

    print(f"{'crossing':46s} {'kind':6s} {'domains':12s} {'paths':>5s} {'worst ns':>8s} {'limit ns':>8s}  result")
    drivers = {net["driver"] for net in nets}
    for index, (label, kind, register, _) in enumerate(crossings):
        found = matched[index]
        if kind == "lutram":
            present = any(register.match(driver) for driver in drivers)
            print(f"{label:46s} {kind:6s} {'-':12s} {0:5d} {'-':>8s} {'-':>8s}  "
                  f"{'present, not timed' if present else 'not found'}")
            if not present:
                failures.append(f"{label}: listed but not found in the routed design")
            continue
        if not found:
            print(f"{label:46s} {kind:6s} {'-':12s} {0:5d} {'-':>8s} {'-':>8s}  not found")
            failures.append(f"{label}: listed but not found in the routed design")
            continue
        worst = max(found, key=lambda p: p["delay"])
        pairs = sorted({f"{p['launch']}>{p['capture']}" for p in found})
        limit = args.limit if args.limit is not None else min(p["period"] for p in found)
        if kind in BOUNDED:
            result = "met" if worst["delay"] <= limit else "EXCEEDED"
            if worst["delay"] > limit:
                failures.append(f"{label}: {worst['delay']:.2f} ns into {worst['cell']}.{worst['port']} "
                                f"exceeds {limit:.2f} ns")
            limit_text = f"{limit:8.2f}"
        else:
            result, limit_text = "reported", f"{'-':>8s}"
        print(f"{label:46s} {kind:6s} {','.join(pairs):12s} {len(found):5d} {worst['delay']:8.2f} {limit_text}  {result}")

    # UNLISTED CROSSINGS
    # Grouped by the capturing register, the cell name without nextpnr's packing suffix.
    groups = defaultdict(list)
    for path in unlisted:
        register = re.sub(r"_TRELLIS_FF_Q(_\d+)?$|\$.*$", "", path["cell"])
        groups[(register, path["launch"], path["capture"])].append(path)
    for (register, launch, capture), found in sorted(groups.items()):
        worst = max(p["delay"] for p in found)
        failures.append(f"unlisted crossing {launch}>{capture} into {register} ({len(found)} paths, worst {worst:.2f} ns)")

    for failure in failures:
        print("FAIL", failure)
    # Every listed crossing, every unknown clock and the unlisted set count as one check each.
    checks = len(crossings) + len(unknown_clocks) + 1
    failed = len(failures) - len(groups) + (1 if groups else 0)
    print(f"cdc_report: {len(paths)} crossing paths, {len(unlisted)} of them unlisted")
    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
