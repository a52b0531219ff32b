# Run records

We keep one folder under `runs/` for every full-size run that decided something, and failed runs are kept as well. A folder is named after the make target or script and the short commit it ran on (for example `seeds-1a2b3c4` or `netlist_smoke-1a2b3c4`). A run on a tree with uncommitted changes is not recorded.

## Contents

| File | Content |
| --- | --- |
| `record.md` | the record itself, laid out as below |
| `figures.txt` | the summaries that the flow prints, copied unchanged |
| `placed.png` | the placement picture from `flow/picture.py`, only for place-and-route runs |

`figures.txt` holds only the closing tables and lines of the tools and scripts: the `flow/timing_report.py` table of every seed, `ooc_summary.txt` from `flow/ooc_all.sh`, the crossing table of `flow/cdc_report.py`, the utilization lines of `flow/check_synth.py` and the closing line of each test script. Logs, netlists, routed JSON, SVG files and bitstreams stay in `build/` and are never committed. Every file is text except the picture, which must stay under 200 KB.

## Record layout

`record.md` starts with the facts of the run:

- the command, exactly as typed, from a clean checkout;
- the commit (`git rev-parse HEAD`);
- the tool versions (`yosys -V`, `nextpnr-ecp5 --version`, `verilator --version`, `iverilog -V`, `python3 --version`);
- the seeds, and the wall time of each stage.

A table of figures follows, with the target beside each one. For place and route that is the Fmax of every clock per seed, with hold, and LUT, FF and EBR use. For the crossing check it is the worst routed delay of every bounded crossing against its limit. For the netlist smoke test and the four-state run it is the closing line and the run time.

The rest is a few short paragraphs. They say what the run showed, the cause of any miss, and the fix that followed, with the few report lines that show it. Where a fix was made, a before-and-after table gives the figures of the run before and of the run after, and the record of the run after names the folder of the run before. The record ends with whatever failed or was not checked, with the reason for each.
