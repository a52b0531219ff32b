#!/usr/bin/env python3
"""Summarize nextpnr reports of full place-and-route runs against the clock targets."""
import json
import sys
from pathlib import Path

# CLOCK TARGETS (MHz), keyed by the net names nextpnr reports
TARGETS = {
    "clk_core": 75.0,
    "clk_tx": 125.0,
    "clk_25m": 25.0,
    "rgmii_a_rxc": 125.0,
    "rgmii_b_rxc": 125.0,
    "rgmii_p_rxc": 125.0,
}
COMMITTED_SEED = "seed1"


def clock_target(name):
    for key, target in TARGETS.items():
        if key in name:
            return target
    return None


def main():
    reports = [Path(p) for p in sys.argv[1:]]
    if not reports:
        raise SystemExit("timing_report: no report given")
    met_runs = {}
    failures = 0
    for report in reports:
        run = report.parent.name
        if not report.exists():
            print(f"{run}: no report")
            met_runs[run] = False
            failures += 1
            continue
        data = json.loads(report.read_text())
        fmax = data.get("fmax", {})
        if not fmax:
            print(f"{run}: report has no fmax section")
            met_runs[run] = False
            failures += 1
            continue
        all_met = True
        seen = set()
        for clock, figures in sorted(fmax.items()):
            target = clock_target(clock)
            achieved = figures["achieved"]
            if target is None:
                print(f"{run}: {clock} has no target")
                all_met = False
                continue
            seen.add(next(k for k in TARGETS if k in clock))
            verdict = "met" if achieved >= target else "MISSED"
            all_met &= achieved >= target
            print(f"{run}: {clock:40s} {achieved:7.2f} MHz against {target:6.1f} MHz  {verdict}")
        for missing in sorted(set(TARGETS) - seen):
            print(f"{run}: {missing} not reported")
            all_met = False
        met_runs[run] = all_met
    others = [run for run in met_runs if run != COMMITTED_SEED]
    release = met_runs.get(COMMITTED_SEED, False) and any(met_runs[r] for r in others)
    print(f"committed seed {'meets' if met_runs.get(COMMITTED_SEED) else 'misses'} every clock; "
          f"{sum(met_runs[r] for r in others)} of {len(others)} other seeds meet every clock")
    passed = sum(met_runs.values())
    print(f"{passed} passed, {len(met_runs) - passed} failed")
    sys.exit(0 if release and failures == 0 else 1)


if __name__ == "__main__":
    main()
