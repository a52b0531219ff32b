#!/usr/bin/env python3
"""List the worst setup paths of every clock of a nextpnr run, with their units and delay split."""
import argparse
import json
import re
import sys
from collections import defaultdict
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_report import TARGETS, clock_key  # noqa: E402
from unit_cells import unit_of  # noqa: E402

CORE_CLOCK = "clk_core"
CLOCK_PIN = re.compile(r"(CLK[A-D]?\d*|WCK)$")   # CLK, CLKA, SCLK, WCK but not a PLL's CLKI


class RunError(Exception):
    pass


# SDF
# nextpnr writes every net arc as an INTERCONNECT of the top cell and every cell arc as an
# IOPATH or a SETUPHOLD, in ps. Each of them is a rise and a fall triple, and the timing
# analysis takes the largest of the six figures, so this does too.
TRIPLE = r"\((-?[0-9.eE+-]+):(-?[0-9.eE+-]+):(-?[0-9.eE+-]+)\)"
INTERCONNECT = re.compile(rf"\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
IOPATH = re.compile(rf"\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
SETUPHOLD = re.compile(rf"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {TRIPLE} {TRIPLE}\)$")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(r"\(INSTANCE ?(\S*)\)$")
FRAME = re.compile(r'(\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)|\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)'
                   r"|\(DIVIDER /\)|\)+)$")
ESCAPE = re.compile(r"\\(.)")


@lru_cache(maxsize=None)
def unescape(name):
    if "\\" not in name:
        return name
    return ESCAPE.sub(r"\1", name) if "\\\\" in name else name.replace("\\", "")


def pin(text):
    cell, _, port = text.rpartition("/")
    if not cell:
        raise ValueError(text)
    return unescape(cell), port


def worst(groups):
    return max(map(float, groups)) / 1000.0


def read_sdf(path):
    cell_types, arcs, nets, checks = {}, [], [], {}
    cell = None
    timescale = False
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            text = line.strip()
            try:
                if text.startswith("(INTERCONNECT"):
                    m = INTERCONNECT.match(text)
                    nets.append((pin(m.group(1)), pin(m.group(2)), worst(m.groups()[2:])))
                elif text.startswith("(IOPATH"):
                    m = IOPATH.match(text)
                    arcs.append((cell, m.group(1), m.group(2), worst(m.groups()[2:])))
                elif text.startswith("(SETUPHOLD"):
                    m = SETUPHOLD.match(text)
                    setup = worst(m.groups()[3:6])
                    clocks = checks.setdefault((cell, m.group(1)), {})
                    clock = (m.group(2), m.group(3))
                    clocks[clock] = max(clocks.get(clock, setup), setup)
                elif text.startswith("(CELLTYPE"):
                    cell_type = CELLTYPE.match(text).group(1)
                elif text.startswith("(INSTANCE"):
                    cell = unescape(INSTANCE.match(text).group(1))
                    if cell:
                        cell_types[cell] = cell_type
                elif text == "(TIMESCALE 1ps)":
                    timescale = True
                elif not FRAME.match(text):
                    raise ValueError(text)
            except (AttributeError, ValueError, UnboundLocalError):
                raise RunError(f"{path}:{number}: line not understood: {text[:120]}") from None
    if not timescale:
        raise RunError(f"{path}: no TIMESCALE 1ps line")
    if not cell_types or not nets:
        raise RunError(f"{path}: no cells or no net arcs")
    return cell_types, arcs, nets, checks


# DESIGN
# The written design gives what the SDF leaves out: the name of the net on each pin, which
# names the clock domain and the register bus, and the clock inversion of flops.
def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise RunError(f"{path}: not valid JSON ({error})") from None


def read_design(path, cell_types):
    design = read_json(path)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1 or "cells" not in modules[0] or "netnames" not in modules[0]:
        raise RunError(f"{path}: expected one module with cells and netnames")
    module = modules[0]
    bit_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bit_names.setdefault(bit, name)
    cells = module["cells"]
    missing = set(cell_types) ^ set(cells)
    if missing:
        raise RunError(f"{path}: {len(missing)} cells differ from the SDF, e.g. {sorted(missing)[0]}")

    def net_of(cell, port):
        bits = cells[cell]["connections"].get(port, [])
        return bit_names.get(bits[0]) if bits else None
    return cells, net_of


# TIMING GRAPH
# Arrival times are propagated per launch domain, a clock net and its edge, as nextpnr does:
# the largest arrival wins, and the net delay to the launching clock pin is added at the start
# and that to the capturing clock pin taken off at the end. Both are 0 on a global clock. Pad
# inputs launch at time 0 in nextpnr's unclocked domain, which is timed for the checks only.
ASYNC = "<async>"


class Graph:
    def __init__(self, arcs, nets, checks, cells, net_of):
        self.ids, self.names = {}, []
        self.fanout = defaultdict(list)
        self.launch = defaultdict(list)
        self.edge_assumed = 0
        clock_pins = {(cell, clock) for (cell, _), clocks in checks.items() for _, clock in clocks}
        edges = {(cell, clock): edge for (cell, _), clocks in checks.items() for edge, clock in clocks}
        self.clock_delay = {}
        for driver, sink, delay in nets:
            if sink in clock_pins or CLOCK_PIN.search(sink[1]):
                self.clock_delay[sink] = delay
                continue
            node = self.node(*driver)
            self.fanout[node].append((self.node(*sink), delay, "routing"))
            if driver[1] == "O" and node not in self.launch and cells[driver[0]]["type"] == "TRELLIS_IO":
                self.launch[node].append((ASYNC, 0.0, None))
        self.clock_to_q = 0
        for cell, source, sink, delay in arcs:
            if (cell, source) in clock_pins or CLOCK_PIN.search(source):
                clock = net_of(cell, source)
                if clock is None:
                    continue
                edge = edges.get((cell, source))
                if edge is None:
                    inverted = cells[cell].get("parameters", {}).get("CLKMUX") == "INV"
                    edge = "negedge" if inverted else "posedge"
                    self.edge_assumed += 1
                start = delay + self.clock_delay.get((cell, source), 0.0)
                self.launch[self.node(cell, sink)].append((f"{edge} {clock}", start, self.node(cell, source)))
                self.clock_to_q += 1
            else:
                self.fanout[self.node(cell, source)].append((self.node(cell, sink), delay, "logic"))
        self.endpoints = defaultdict(dict)
        for (cell, port), clocks in checks.items():
            for (edge, clock), setup in clocks.items():
                if net_of(cell, clock):
                    capture = f"{edge} {net_of(cell, clock)}"
                    clock_delay = self.clock_delay.get((cell, clock), 0.0)
                    self.endpoints[self.node(cell, port)][capture] = (setup, clock_delay)
        self.arcs, self.net_arcs = len(arcs), len(nets)

    def node(self, cell, port):
        key = (cell, port)
        node = self.ids.get(key)
        if node is None:
            node = self.ids[key] = len(self.names)
            self.names.append(key)
        return node

    def propagate(self):
        count = len(self.names)
        indegree = [0] * count
        for targets in self.fanout.values():
            for target, _, _ in targets:
                indegree[target] += 1
        arrival = [None] * count
        for node, launches in self.launch.items():
            arrival[node] = {domain: (delay, clock, "clk-to-q") for domain, delay, clock in launches}
        ready = [node for node in range(count) if indegree[node] == 0]
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            here = arrival[node]
            for target, delay, kind in self.fanout.get(node, ()):
                if here:
                    there = arrival[target]
                    if there is None:
                        there = arrival[target] = {}
                    for domain, (time, _, _) in here.items():
                        old = there.get(domain)
                        if old is None or time + delay > old[0]:
                            there[domain] = (time + delay, node, kind)
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        if done != count:
            raise RunError(f"combinational loop: {count - done} pins never reached a sorted order")
        self.arrival = arrival

    def launch_clock(self, node, domain):
        while True:
            _, previous, kind = self.arrival[node][domain]
            if kind == "clk-to-q":
                return 0.0 if previous is None else self.clock_delay.get(self.names[previous], 0.0)
            node = previous

    def trace(self, node, domain):
        steps = []
        while True:
            time, previous, kind = self.arrival[node][domain]
            if kind == "clk-to-q":
                steps.append((kind, previous, node, time))
                break
            steps.append((kind, previous, node, time - self.arrival[previous][domain][0]))
            node = previous
        return steps[::-1]


def split_domain(domain):
    edge, _, clock = domain.partition(" ")
    return edge, clock


# BUSES
# Bits of one register bus are reported once, at their worst bit. Synthesis names a flop after
# its register with a bit count behind "_TRELLIS_FF_Q", which is dropped. Any other endpoint's
# bus is its cell and its pin, both without their closing digits, so that the four LUT RAM
# cells of one RAM (DPRAM_COMB0 to 3) and the bits of a block RAM address share one.
FLOP_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
DIGITS = re.compile(r"\d+$")


def bus_of(cells, cell, port):
    if cells[cell]["type"] == "TRELLIS_FF":
        return FLOP_SUFFIX.sub("", cell), cell
    return f"{DIGITS.sub('', cell)}.{DIGITS.sub('', port)}", (cell, port)


# PATH ROWS
def path_row(graph, node, launch, capture, period, prefix):
    setup, capture_clock = graph.endpoints[node][capture]
    steps = graph.trace(node, launch)
    _, clock_pin, start, _ = steps[0]
    launch_clock = graph.clock_delay.get(graph.names[clock_pin], 0.0) if clock_pin is not None else 0.0
    logic = setup - launch_clock + sum(delay for kind, _, _, delay in steps if kind != "routing")
    routing = sum(delay for kind, _, _, delay in steps if kind == "routing")
    skew = launch_clock - capture_clock if split_domain(launch)[1] == split_domain(capture)[1] else 0.0
    end_cell, end_port = graph.names[node]
    start_cell = graph.names[start][0]
    return {
        "delay": logic + routing + skew, "logic": logic, "routing": routing, "skew": skew,
        "levels": sum(kind == "logic" for kind, _, _, _ in steps),
        "slack": None if period is None else period - logic - routing - skew,
        "start": start_cell, "end": f"{end_cell}.{end_port}",
        "start_unit": unit_of(prefix + start_cell), "end_unit": unit_of(prefix + end_cell),
    }


# Launch, capture, delay, endpoint and arrival of every timed endpoint. Between two clocks
# the delay leaves both clock net delays out, as nextpnr does for clocks it does not relate.
def endpoint_delays(graph):
    for node, captures in graph.endpoints.items():
        for launch, (time, _, _) in (graph.arrival[node] or {}).items():
            for capture, (setup, capture_clock) in captures.items():
                if split_domain(launch)[1] == split_domain(capture)[1]:
                    yield launch, capture, time + setup - capture_clock, node, time
                else:
                    yield launch, capture, time + setup - graph.launch_clock(node, launch), node, time


# NEXTPNR'S OWN FIGURES
FMAX_LINE = re.compile(r"Info: Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")


# The last block of Fmax lines, which after --no-route is the placer's
def log_fmax(log_text):
    blocks, current = [], {}
    for line in log_text.splitlines():
        m = FMAX_LINE.search(line)
        if m:
            current[m.group(1)] = (float(m.group(2)), float(m.group(3)))
        elif current:
            blocks.append(current)
            current = {}
    if current:
        blocks.append(current)
    return blocks[-1] if blocks else {}


def read_report(path, routed):
    report = read_json(path)
    if not routed:
        return report
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise RunError(f"{path}: no {section} section (is --detailed-timing-report set?)")
    if not report["fmax"] or not report["critical_paths"]:
        raise RunError(f"{path}: empty fmax or critical_paths section")
    return report


# The graph's delay for one segment of nextpnr's path, None when it has no such arc
def segment_delay(graph, segment):
    source = graph.ids.get((segment["from"]["cell"], segment["from"]["port"]))
    target = graph.ids.get((segment["to"]["cell"], segment["to"]["port"]))
    kind = segment["type"]
    if kind == "clk-to-q":
        return max((start - graph.clock_delay.get(graph.names[pin], 0.0)
                    for _, start, pin in graph.launch.get(target, ()) if pin is not None), default=None)
    if kind == "setup":
        return max((setup for setup, _ in graph.endpoints.get(target, {}).values()), default=None)
    if kind == "source":
        return 0.0
    if kind == "clk-skew":
        launch_pin = (segment["from"]["cell"], segment["from"]["port"])
        capture_pin = (segment["to"]["cell"], segment["to"]["port"])
        if launch_pin not in graph.clock_delay or capture_pin not in graph.clock_delay:
            return None
        return graph.clock_delay[launch_pin] - graph.clock_delay[capture_pin]
    wanted = "routing" if kind == "routing" else "logic"
    return max((delay for node, delay, k in graph.fanout.get(source, ()) if node == target and k == wanted),
               default=None)


def check_critical_paths(graph, by_pair, report, tolerance, out):
    failures = 0
    for path in report["critical_paths"]:
        launch, capture = path["from"], path["to"]
        segments = path["path"]
        theirs = sum(segment["delay"] for segment in segments)
        if capture == ASYNC:
            out(f"  {launch} -> {capture}: nextpnr {theirs:.3f} ns, ends at a pad, not compared")
            continue
        start = segments[0]["from"]["cell"]
        end = (segments[-1]["to"]["cell"], segments[-1]["to"]["port"])
        ours = [segment_delay(graph, segment) for segment in segments]
        unmatched = sum(delay is None for delay in ours)
        differ = sum(delay is not None and abs(delay - segment["delay"]) > 0.002
                     for delay, segment in zip(ours, segments))
        pair = by_pair.get((launch, capture))
        if not pair:
            out(f"  {launch} -> {capture}: nextpnr {theirs:.3f} ns, no path of this pair in the graph  FAIL")
            failures += 1
            continue
        top_delay, top_node = max(pair)
        end_node = graph.ids.get(end)
        at_end = next((delay for delay, node in pair if node == end_node), None)
        traced = graph.trace(end_node, launch)[0] if at_end is not None else None
        same_end = graph.names[top_node] == end or (at_end is not None and abs(at_end - top_delay) <= 0.001)
        same_start = traced is not None and graph.names[traced[2]][0] == start
        close = abs(top_delay - theirs) <= tolerance * theirs
        verdict = "agrees" if close and same_end and same_start and not unmatched and not differ else "FAIL"
        failures += verdict == "FAIL"
        how = "same end" if graph.names[top_node] == end else ("tie at equal delay" if same_end else "other end")
        out(f"  {launch} -> {capture}: nextpnr {theirs:.3f} ns, here {top_delay:.3f} ns "
            f"({100 * (top_delay - theirs) / theirs:+.2f} %), {how}, {'same' if same_start else 'other'} start, "
            f"{len(segments) - unmatched - differ} of {len(segments)} segments equal  {verdict}")
    return failures


# The report names the launch clock of a net's first entry only, so the arrivals at one pin
# and capture clock are compared as a sorted list, whatever their launch clocks.
def check_endpoints(graph, report, out):
    ours, theirs = defaultdict(list), defaultdict(list)
    for _, capture, _, node, arrival in endpoint_delays(graph):
        ours[(graph.names[node], capture)].append(arrival)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if endpoint["event"] != ASYNC:
                theirs[((endpoint["cell"], endpoint["port"]), endpoint["event"])].append(endpoint["delay"][1])
    wrong = [(key, [], sorted(delays)) for key, delays in ours.items() if key not in theirs]
    for key, delays in theirs.items():
        mine = sorted(ours.get(key, []))
        delays.sort()
        if len(mine) != len(delays) or any(abs(a - b) > 0.002 + 0.001 * b for a, b in zip(mine, delays)):
            wrong.append((key, delays, mine))
    compared = sum(len(delays) for delays in theirs.values())
    out(f"  endpoint arrivals: {compared} at {len(theirs)} pins compared with the detailed report, "
        f"{len(wrong)} pins differ")
    for ((cell, port), capture), delays, mine in wrong[:5]:
        listed = ", ".join(f"{delay:.3f}" for delay in mine) or "none"
        given = ", ".join(f"{delay:.3f}" for delay in delays) or "none"
        out(f"    {cell}.{port} to {capture}: nextpnr {given}, here {listed} ns")
    if compared == 0:
        out("  endpoint arrivals: the detailed report lists no clocked endpoint")
        return 1
    return len(wrong)


# MAIN
def fmax_of(rows_by_pair):
    fmax = {}
    for (launch, capture), delay in rows_by_pair.items():
        launch_edge, clock = split_domain(launch)
        capture_edge, _ = split_domain(capture)
        value = (1000.0 if launch_edge == capture_edge else 500.0) / delay
        fmax[clock] = min(fmax.get(clock, value), value)
    return fmax


def print_rows(out, title, rows, with_slack=True):
    out(title)
    if not rows:
        out("  none")
        return
    out(f"  {'#':>2} {'slack':>8} {'delay':>7} {'logic':>7} {'route':>7} {'clock':>6} {'lvl':>3} {'bits':>4}  path")
    for rank, row in enumerate(rows, 1):
        slack = f"{row['slack']:8.3f}" if with_slack and row["slack"] is not None else f"{'-':>8}"
        out(f"  {rank:2d} {slack} {row['delay']:7.3f} {row['logic']:7.3f} {row['routing']:7.3f} {row['skew']:6.3f} "
            f"{row['levels']:3d} {row['bits']:4d}  from {row['start']} ({row['start_unit']})")
        out(f"  {'':>53}to   {row['end']} ({row['end_unit']})")


def main():
    try:
        report_paths()
    except RunError as error:
        raise SystemExit(f"worst_paths: {error}") from None
    except (KeyError, TypeError, IndexError, ValueError) as error:
        raise SystemExit(f"worst_paths: report or design not as expected ({type(error).__name__}: {error})") from None


def report_paths():
    parser = argparse.ArgumentParser(description="worst setup paths of every clock of a nextpnr run")
    parser.add_argument("run", help="run folder with routed.json, timing.sdf, report.json and pnr.log")
    parser.add_argument("--core", type=int, default=20, help="paths listed for clk_core")
    parser.add_argument("--others", type=int, default=5, help="paths listed for every other clock")
    parser.add_argument("--crossings", type=int, default=3, help="paths listed per pair of clocks")
    parser.add_argument("--target", type=float, help="one target in MHz for every clock (out-of-context runs)")
    parser.add_argument("--instance", default="", help="instance path of an out-of-context unit, for its unit name")
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed difference from nextpnr's worst path")
    args = parser.parse_args()
    out = print

    run = Path(args.run)
    files = {name: run / name for name in ("routed.json", "timing.sdf", "report.json", "pnr.log")}
    for path in files.values():
        if not path.is_file() or path.stat().st_size == 0:
            raise RunError(f"missing or empty {path}")
    log_text = files["pnr.log"].read_text(errors="replace")
    routed = "Info: Routing complete." in log_text
    cell_types, arcs, nets, checks = read_sdf(files["timing.sdf"])
    cells, net_of = read_design(files["routed.json"], cell_types)
    report = read_report(files["report.json"], routed)
    graph = Graph(arcs, nets, checks, cells, net_of)
    graph.propagate()

    # PERIODS AND ENDPOINTS
    def period_of(clock):
        if args.target:
            return 1000.0 / args.target, f"{args.target:g} MHz given"
        key = clock_key(clock)
        return (1000.0 / TARGETS[key], f"{TARGETS[key]:g} MHz ({key})") if key else (None, "no target")

    same, crossing, by_pair = defaultdict(list), defaultdict(list), defaultdict(list)
    for launch, capture, delay, node, _ in endpoint_delays(graph):
        by_pair[(launch, capture)].append((delay, node))
        if launch == ASYNC:
            continue
        launch_edge, launch_clock = split_domain(launch)
        capture_edge, capture_clock = split_domain(capture)
        entry = (launch, capture, delay, node)
        if launch_clock == capture_clock:
            period, _ = period_of(launch_clock)
            factor = 1.0 if launch_edge == capture_edge else 0.5
            key = -delay if period is None else period * factor - delay
            same[launch_clock].append((key, entry, None if period is None else period * factor))
        else:
            crossing[(launch_clock, capture_clock)].append((-delay, entry, None))

    def rows_for(entries, count):
        best, bits = {}, defaultdict(set)
        for key, entry, period in entries:
            name, bit = bus_of(cells, *graph.names[entry[3]])
            bits[name].add(bit)
            if name not in best or key < best[name][0]:
                best[name] = (key, entry, period)
        chosen = sorted(best.values(), key=lambda item: (item[0], graph.names[item[1][3]]))[:count]
        rows = []
        for _, (launch, capture, _, node), period in chosen:
            row = path_row(graph, node, launch, capture, period, args.instance)
            row["bits"] = len(bits[bus_of(cells, *graph.names[node])[0]])
            rows.append(row)
        return rows

    out(f"worst_paths: {run}, {'routed' if routed else 'placed only, routing delays are estimates'}")
    out(f"graph: {len(cell_types)} cells, {graph.arcs} cell arcs ({graph.clock_to_q} clock-to-out), "
        f"{graph.net_arcs} net arcs, {len(graph.endpoints)} timed endpoints")
    out("delays: every cell, net, setup and clock net figure is nextpnr's own, read from its SDF "
        "(clock: launching minus capturing clock net delay)")
    if graph.edge_assumed:
        out(f"assumed: {graph.edge_assumed} clock-to-out arcs have no setup check on their clock pin, "
            "their edge is taken from CLKMUX (rising unless INV)")
    else:
        out("assumed: none")
    out("a bus is listed once, at its worst bit (bits: flops or pins of that bus in the list); "
        "levels count every LUT and carry half passed")

    clocks = sorted(same, key=lambda clock: (clock_key(clock) != CORE_CLOCK, clock))
    for clock in clocks:
        count = args.core if clock_key(clock) == CORE_CLOCK else args.others
        period, source = period_of(clock)
        target = f"{period:.3f} ns, {source}" if period else source
        rows = rows_for(same[clock], count)
        out("")
        print_rows(out, f"{clock}: {len(rows)} worst endpoint buses, period {target}", rows)
    for launch_clock, capture_clock in sorted(crossing):
        rows = rows_for(crossing[(launch_clock, capture_clock)], args.crossings)
        out("")
        print_rows(out, f"crossing {launch_clock} -> {capture_clock}: {len(rows)} longest, no limit set",
                   rows, with_slack=False)

    # AGREEMENT WITH NEXTPNR
    out("")
    out(f"agreement with nextpnr (tolerance {100 * args.tolerance:g} %):")
    failures = 0
    ours_fmax = fmax_of({pair: max(entries)[0] for pair, entries in by_pair.items()
                         if pair[0] != ASYNC and split_domain(pair[0])[1] == split_domain(pair[1])[1]})
    if routed:
        theirs_fmax = {clock: figures["achieved"] for clock, figures in report["fmax"].items()}
        failures += check_critical_paths(graph, by_pair, report, args.tolerance, out)
        failures += check_endpoints(graph, report, out)
    else:
        theirs_fmax = {clock: figures[0] for clock, figures in log_fmax(log_text).items()}
        out("  nextpnr writes no critical path before routing, so only Fmax is compared, with the log's "
            "figures after placement")
    if not theirs_fmax:
        out("  nextpnr gives no Fmax for this run  FAIL")
        failures += 1
    for clock in sorted(set(theirs_fmax) | set(ours_fmax)):
        theirs, mine = theirs_fmax.get(clock), ours_fmax.get(clock)
        if theirs is None or mine is None:
            shown = [f"{value:.2f} MHz" if value else "none" for value in (theirs, mine)]
            out(f"  Fmax {clock}: nextpnr {shown[0]}, here {shown[1]}  FAIL")
            failures += 1
            continue
        ok = abs(mine - theirs) <= args.tolerance * theirs
        failures += not ok
        out(f"  Fmax {clock}: nextpnr {theirs:.2f} MHz, here {mine:.2f} MHz  {'agrees' if ok else 'FAIL'}")
    if failures:
        raise RunError(f"{failures} disagreements with nextpnr")
    out("worst_paths: agrees with nextpnr")


if __name__ == "__main__":
    main()
