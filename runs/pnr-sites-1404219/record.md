# The card with three ended frames and one lane for frame E, routed with its block RAM sites only

- Netlist: `make synth` on 1404219 (64,913 packed logic cells, 77.6 %); b5968e4 adds only a simulation check and has the same netlist
- Command, for seeds 1 to 4: `FLOORPLAN_MODE=sites UNIT_MAP=units.txt nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router1 --seed N --json fh_top.json --lpf constraints/fh_top.lpf --pre-place flow/floorplan.py --report report.json --detailed-timing-report --write routed.json --sdf timing.sdf --textcfg fh_top.config --placed-svg placed.svg -l pnr.log -q`, as in `runs/pnr-sites-624477d`
- Then `flow/timing_report.py`, `flow/worst_paths.py`, `flow/cdc_report.py report.json --top fh_top` and `flow/check_rx_delay.py fh_top.config` on every seed, `flow/picture.py` and `ecppack --compress` on seed 2
- Tools: Yosys 0.69+post, nextpnr-0.11.1, router1, beside simulations, out-of-context runs, the model runs and a CI run on the shared 15-core machine
- Wall time: placement 191 to 284 s, router1 3,853, 1,409, 1,099 and 2,988 s on seeds 1 to 4
- Four seeds of 7cee9f0 (the same netlist without the lane clash fix) were started first and stopped while routing, after 1,650 to 2,800 s with 29,000 to 134,000 arcs left, once 1404219 was ready; they gave no figures

These are routed figures of the card without its committed floorplan, which does not place (`runs/seeds-2834612`).

| Clock, MHz routed | Target | 624477d, seeds 1, 3, 4 | 1404219, seeds 1 to 4 |
|---|---|---|---|
| `clk_core` | 75 | 72.63, 72.44, 74.56 | 72.48, 75.27 (met), 68.89, 70.88 |
| `clk_tx` | 125 | 122.49, 92.71, 113.66 | 121.37, 102.49, 122.25, 113.87 |
| `rgmii_a_rxc` | 125 | 132.78, 127.13, 150.69 | 128.62, 130.31, 120.92 (-0.270 ns), 134.77 |
| `rgmii_b_rxc` | 125 | 122.19 (-0.184 ns), 138.39, 136.17 | 146.16, 143.64, 126.87, 139.78 |
| `rgmii_p_rxc` | 125 | 193.72, 275.03, 332.67 | 304.32, 298.95, 333.33, 298.42 |
| hold violations | 0 | 0 | 0 |

Seed 2 meets the core clock by 48 ps, for the first time since d120cdf, and misses only the transmit clock. The core clock's worst paths are the same kinds as on 624477d and none of them passes through the arbiter: the merge's lane pointer into the lanes' ready and stall logic on seeds 1 and 3 (10 LUT levels, 11.3 and 12.0 ns of routing into lane 2), and the ask side's forward flag into its head compare and queue on seeds 2 and 4 (10 to 11 levels). The transmit clock fails inside a port as before, from a MAC's state or its FIFO's block RAM into the MAC's word counter or cut flag (3 to 4 levels, 7.1 to 8.7 ns of routing). None of these paths changed in this RTL; the spread between seeds is that of the placement.

Clock crossings (`flow/cdc_report.py`): 60 of 64 pass on every seed, none unlisted (470 crossing paths). Of the four listed answer-field crossings, those of `bridge_rx_a` and `core.bridge` are not found under their names, and those of `bridge_rx_b` and `bridge_tx` take 8.50 to 9.18 ns against one 125 MHz period (8.59 to 9.00 ns on 624477d).

Receive delays: 39 taps on all 15 RXD and RX_CTL inputs and none on the three RXC inputs, 18 of 18 on every seed. `ecppack --compress` packs seed 2 into a 1,814,630-byte bitstream, which is not committed. `placed.png` is that seed's placement.

Not checked: a routed card with the committed regions, the receive and transmit pad timing, and the netlist simulated after place and route.
