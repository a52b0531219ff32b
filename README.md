# Market-data feed handler

Production image of the market-data card on an LFE5U-85F (grade 7, CABGA554). The card takes one exchange feed twice, on RGMII ports A and B, as UDP datagrams of WebSocket frames, parses its JSON into 512 two-sided books of 24 levels held in SECDED-protected block RAM, and publishes the top five levels of each changed book on RGMII port P. A microcontroller reaches the registers over SPI.

| Document | Contents |
|---|---|
| `doc/spec.rst` | every rule and number the card follows, with the budgets |
| `doc/interface.rst` | pins, SPI protocol, register map, frame layouts, outcomes where requests meet |
| `doc/microarchitecture.rst` | internal streams between the units and the reset convention |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | stimulus and observation files, checks and tolerances |
| `doc/physical.rst` | pin and bank plan, clock and reset plan, external interface timing budgets, floorplan |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the card, top level `fh_top` |
| `sim/` | behavioural models of the ECP5 PLL, DDR I/O cells, block RAM and multipliers, for simulation only |
| `constraints/` | pin, I/O standard and clock constraints |
| `flow/` | synthesis, place and route, pin, timing and clock-crossing checks |
| `tests/model/` | Python reference model, case generator and checker |
| `tests/cases/` | generated stimulus cases (regenerate with `python3 -m fhmodel.cases` in `tests/model`) |
| `tests/unit/` | unit testbenches, one folder per unit |
| `tests/top/` | top-level testbench that replays a case at the pins |
| `model/` | Murphi models of the arbitration and the book-side pipeline |
| `runs/` | records of the full-size runs that decided something |

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: lint, model tests, unit testbenches, top-level cases, synthesis, packing, the pin check, the receive delay check and the planted faults |
| `make lint` | Verilator `-Wall` on the whole design |
| `make unit` | every unit testbench |
| `make top CASES="basic_traffic dense_update"` | top-level cases against the model |
| `make synth pack pins` | Yosys `synth_ecp5 -nowidelut`, nextpnr packing, pin and bank check |
| `make pnr SEED=1` | full place and route of one seed with the block RAM sites and regions of `flow/floorplan_regions.py` and the placement check, and the bitstream (`PLACER`, `ROUTER`, `THREADS` and `NEXTPNR_EXTRA` change the nextpnr options of `flow/pnr.sh`) |
| `make seeds` | four seeds side by side and the timing summary |
| `make paths SEED=1` | the twenty worst core paths and five of every other clock of a run, placed or routed, from nextpnr's SDF (`flow/worst_paths.py`) |
| `python3 flow/congestion_placed.py build/pnr/seed1` | wire demand per block of the die and per unit, from a placed or routed design |
| `python3 flow/floorplan_plan.py build/synth/fh_top.json --write` | derives the bands and every placement region from the packed counts and writes `flow/floorplan_table.py` and `doc/floorplan_table.rst` |
| `make ooc` | each unit alone, out of context |
| `make crossings picture` | clock-crossing bounds and the placement picture of a routed seed |
| `make four-state netlist-smoke` | the four-state Icarus run and the smoke test on the synthesized netlist |
| `make rx-delay` | routes the three receive captures on the card's pins and reads every data input's delay from the configuration and the bitstream |
| `make latency` | the latency cases with a probe that prints every step of the slowest message |
| `make coverage rates` | line coverage of the RTL over every case, and the five full-length rate runs |
| `make model` | the Murphi models (rumur, about ten minutes for the six runs) |
| `make release` | all of the above from a clean checkout |

A test that fails today stays in and is listed, with its reason, in `tests/known_misses.txt`; the runners still run it and report it, and fail on any failure that is not listed.

CI runs `bash .ci/run`, which installs the Debian packages it needs and calls `make -j test`, with synthesis started first so that the simulations run beside it. Yosys, nextpnr-ecp5, ecppack and Verilator are expected on the machine image, because Debian's Yosys lacks `read_slang`. The `build/` folder holds every output and is never committed.

## Status

Each figure names the commit or run it comes from. The RTL was last changed in f5bce88, which only restates two lane start states and the book side's group pick in forms Icarus compiles; the full-size runs used the netlist of b3ce1c3.

| Item | State | Figure | Where from |
|---|---|---|---|
| Whole function at full size | built | 512 symbols, 24 levels, 50 EBRs per book side in 25 slices, four lanes with eight converters | RTL |
| Top-level testbench against the model | 47 of 49 cases pass, the other 2 are known misses | commits, publications, merged counts, counters, register reads, latency, `irq_n`, PHY reset pins and MDIO frames compared | `make top`, b3ce1c3 |
| Latency, worst message (254 bytes, symbol last, fourth-probe name, single-bit error in word 1 of its own row, colliding scrub) | met, 82 ns to spare | 1,918 ns at the pins, against 2,000 | `make latency`, b3ce1c3 |
| Latency, same message with no error and a first-probe name | met | 1,782 ns | case `symbol_last_worst`, b3ce1c3 |
| Book side correction | met | every word, data or check bit: the next op leaves the head 8 cycles after the OPEN (at most 8); a clean row 2 | `tests/unit/book_side`, b3ce1c3 |
| Book side rates | met | 2.00 cycles per SET in a row, 4.00 cycles per single-level message on one symbol and on different symbols | `tests/unit/book_smoke`, b3ce1c3 |
| Merge rate, single-level messages | met against the stated rate | 7 core cycles, 10 with fourth-probe names | `tests/unit/merge`, 7a6dfe5 |
| Rate runs at full size | all five passed before the book side and lane changes, not run since | 249.7 MB/s on both ports, 5.79 million levels a second, 4.001 cycles a level on one side, 752,858 publications a second, 512-symbol gap recovered | `runs/rates-244a6bc` |
| Line coverage of the RTL by the top-level testbench | met before the book side and lane changes, not run since | 96.9 % against 90 % | `runs/coverage-19787ed` |
| Netlist smoke test | pass | 376 checks of `basic_traffic` on the synthesized netlist | `make netlist-smoke`, b3ce1c3 |
| Four-state run on the RTL (Icarus) | pass | 56 checks in each of three start orders (receive clocks first, together, oscillator first) | `make four-state`, f5bce88 |
| Unit testbenches | all pass | arbiter, book side, book smoke, ctrl, EBR model, feed, lane, lane registers, MDIO, merge, publisher | `make unit`, 2f450a7; book side and book smoke again on b3ce1c3 |
| Reference model tests | pass | 288 tests | `make model-tests`, 90dccbc |
| Murphi models | 5 of 6 runs pass (`book_side_reports` is a known miss), 22 of 22 planted model faults caught | arbitration 1.91 M states; the sliced book side in five runs, 0.54 M, 0.39 M, 3.50 M and 2.32 M states without error, and an error after 0.55 M states | `make model`, `make -C model faults`, 11fb09d (model of the RTL of 5b69255) |
| Planted faults | all 15 live rows caught | 20 rows: 16 from RTL of every unit with a check (book side included), 3 pins, 1 Makefile device setting; m002, m010, m016 and m017 lost their lines, m018 is equivalent | `make mutants` in CI on 3f0c442 |
| Synthesis and packing | fits | 56,242 LUT4, 3,953 CCU2C, 785 DPR16X4, 40,460 FF; packed 70,555 logic cells (84.4 %), 173 of 208 EBR, 55 I/O | `make synth pack`, b3ce1c3 |
| Logic against the customer's estimate | above it | 65,718 LUT positions against about 49,400 (per unit below) | `flow/unit_cells.py`, b3ce1c3 |
| Pins and banks | pass | 55 pins, banks 7, 6, 3 at 2.5 V and 0 at 3.3 V | `make pins`, b3ce1c3 |
| RGMII receive input delay | set and read back | every RXD and RX_CTL input through a DELAYG in SCLK_CENTERED mode, 39 taps in the routed configuration and the bitstream of the three receive captures; not yet read from a routed card, since none exists | `make rx-delay`, 90dccbc |
| Book side out of context (aim 100 MHz, 115 preferred) | missed | routes to completion in 291 s at 73.8 MHz (53.3 at 5cccf6b; no routed figure before the slices) | `runs/ooc-b3ce1c3`, `runs/ooc-5cccf6b` |
| Other core units out of context (aim 100 MHz) | met | lane 106.4, 113.1 and 116.7 on seeds 1 to 3 (2f450a7); arbiter 120.7, publisher 118.9 and merge 115.3 to 118.2 before the latest changes to the arbiter's register copy and the publisher's requeue (6b1dea8, 7a6dfe5), not run since | lane as in 2f450a7's message, `runs/ooc-6b1dea8` |
| Units out of context, 125 MHz (aim 167 MHz) | met | `port_buffer` receive side 203.0, 217.3 and 222.6 on seeds 1 to 3 (2f450a7); `frame_fifo` 201.5, `eth_tx_mac` 212.9, `eth_rx_mac` 231.9, `feed_filter` 201.5 (6b1dea8) | `runs/ooc-6b1dea8` |
| Place and route, full card | placed, not routed; the placement check fails | with one region per slice, the static placer places every seed and the heap placer none; the check fails on band fill of 75 to 100 % and 15 to 56 cells of slice 0 outside; after placement `clk_core` 35.9 to 38.4 MHz (75), `clk_tx` 78.9 to 96.8 (125), receive clocks A and B 113.4 to 135.2 (125); seed 1 with router1 had 39,241 of about 320,000 arcs left after 4,838 s, still falling but slowing, router2 diverged after its eighth iteration | `runs/pnr-78a8341` |
| Clock crossings on the routed card, bitstream, receive delays on the card | not run | no routed card | |
| External interface timing budgets | written | RGMII receive budget with the delay setting and every assumed figure marked | `doc/physical.rst` |
| CI | passes, within the 20-minute aim | 1,134 s on a clean clone with an empty `HOME`, on a machine also running four full-size place-and-route runs (1,033 s on 3f0c442) | `bash .ci/run` on f5bce88 |

Cells per unit against the customer's estimate (LUT positions: a LUT4 one, a carry cell or a LUT RAM two), from `flow/unit_cells.py build/synth/fh_top.json` at b3ce1c3:

| Unit | LUT positions | FF | EBR | Estimate, LUTs | Reason for the excess |
|---|---|---|---|---|---|
| Feed port A, B (each) | 1,830, 1,842 | 1,377, 1,411 | 6 | 2,400 | |
| Arbiter, gap detector, deframer, snapshot requester | 4,213 | 2,389 | 0 | 2,800 | not analysed unit by unit; the estimate has the arbiter without the snapshot requester's frame builder |
| Lane with two converters (each of four) | 5,939 to 5,999 | 3,071 to 3,072 | 6 | 5,200 | two bytes a cycle in every stage and the stall registered once per stage; not analysed further |
| Lane registers | 690 | 614 | 4 | | key table, not in the estimate |
| Merge and symbol table | 4,664 | 1,807 | 9 | 3,000 | not analysed unit by unit; the merge holds the scalers' range bits and its own counters beside the table |
| Bid side, ask side | 11,963, 11,775 | 8,280, 8,279 | 50 | 6,500 | the working row, prefetch and read stage of 1,800 bits each, three-stage row ops with per-word select copies, group copies of every broadcast, the tap XORs and the counters |
| Publisher and transmit MAC | 3,790 | 2,688 | 24 | 3,500 | |
| Registers, monitors, MDIO | 999 | 903 | 0 | 1,500 | |
| Total | 65,718 | 40,460 | 173 | 49,400 | |

## Known issues

Each item is open and stays listed until a run shows it closed.

- The full card has not been routed. With one placement region per book side slice the static placer places the card, but the placement check fails: the slice regions are 75 to 100 % full because the lanes and merge share the bands (the card fills 84.4 % of the die's logic cells), and 15 to 56 cells of slice 0 stay outside their region where the band meets the result region and the publisher. The heap placer finds no legal site for slice or control flops on any seed, because nextpnr's regions do not keep other cells out. Router1 on seed 1 had 39,241 arcs left after 80 minutes and was still falling, but slowing, the furthest any run of the card has gone; router2 diverged on two seeds and router1 stalled on seed 4. No routed Fmax, hold figure, crossing bound, bitstream or routed check of the receive delays exists for the card (`runs/pnr-78a8341`).
- Every clock but the control clock and the publish receive clock misses at full size after placement, and no routed figure exists: `clk_core` 35.9 to 38.4 MHz against 75, `clk_tx` 78.9 to 96.8 against 125, receive clocks A and B 113.4 to 135.2 against 125 (`runs/pnr-78a8341`). The core clock is unmeasured on a routed card, so it is not yet a target missed after three attempts. Its placement estimate fell from 43 to 49 MHz with band regions (`runs/pnr-5cccf6b`) when the lanes and merge moved into the bands around the slices.
- The wire demand has moved: its peak fell from 10,000 to 14,000 per 8-by-8 block to 7,900, and the book sides' own wire from 253,000 and 219,000 tiles of half perimeter to 164,000 and 170,000, but the most loaded blocks are now the publisher's area (columns 80 to 111, rows 40 to 47) and the two block RAM rows of the book sides (`runs/pnr-78a8341`).
- The full-size runs used the netlist of b3ce1c3. The restatement in f5bce88 synthesizes to 56,387 LUT4 and 3,958 CCU2C against 56,242 and 3,953, and has not been placed.
- The book side alone misses its 100 MHz aim out of context: 73.8 MHz routed with the card's sites and regions (`runs/ooc-b3ce1c3`). The control decides the load, the staging and the prefetch clear in the same cycle in which they must reach all 25 slices across the width of the die; the worst path ends in slice 23's prefetch clear flop after a 4.76 ns net from slice 0's region. Deciding them a cycle ahead and sending them through the group registers moves the staging and the clear one cycle later, and the four-cycle message rate must then be shown again; it was not done in this session.
- Because the card fills 84.4 % of the die's logic cells, no layout keeps every area under 80 %; the placement check holds that limit only inside the book side regions. The ask side's band can only reach 11 rows below its block RAM row at 82, so its slice regions are 28 rows high against the bid side's 33.
- 132 group copies of the book side are packed with their next-state LUT in the control region, so one copy of each such signal sits in the control instead of beside its group (`doc/physical.rst`, Floorplan).
- Synthesis merges part of the per-unit register address copies again after flip-flop mapping: bits 2 and 3 of the address for the lane registers and both book sides are taken from the publisher's copy (247 and 133 loads), so that net still spans the die. Three other nets above 64 loads were left as they are: the merge's lane index (448 loads, inside the merge), a transmit reset term shared by MACs A, B and P (97 loads at 125 MHz) and the register hub's channel (80 loads at 25 MHz).
- The logic is above the customer's estimate of about 49,400 LUTs: 65,718 LUT positions and 70,555 packed logic cells (table above). The book sides and the lanes account for most of the difference.
- The latency margin is small: the worst message takes 1,918 ns at the pins against 2,000. A single-bit error in any word releases the head exactly 8 cycles after the OPEN, the limit the latency table carries, with nothing to spare.
- RGMII receive timing rests on figures that no tool here reports: the clock's injection delay to the IDDRX1F is unknown, the 25 ps per delay tap is assumed, and the 39 taps that nextpnr writes for SCLK_CENTERED were not compared with Lattice's own tools. nextpnr sets that value only because `read_slang` writes DELAYG's default `DEL_VALUE` explicitly; `rgmii_rx.sv` passes a string value that nextpnr ignores, so the mode's own table applies (`doc/physical.rst`, External interface timing).
- `scrub_report_messages` places one message, not two, between a scrub's double-bit report and its scrub-clear unit, and its assertion fails. The merge takes a pending report whenever it returns to idle, which it does between any two units; the book side unit testbench and the Murphi model reach the window of two.
- The first message after configuration or a core reset misses 2 us when it is long. E is learned only from a frame whose FCS is known good, so that frame is not sent cut-through and reaches the lane in a burst after its end. A 39-byte first message takes 1,150 ns, but the 254-byte message of `symbol_last_worst` sent first took 3,518 ns (`doc/spec.rst`, Latency). In `sweep_messages` a message that ends 0.36 us before the end of the book sweep is published 2,290 ns after it, and the case is a known miss.
- The Murphi run `book_side_reports` fails: with double-bit errors found at the OPENs of two aborted messages of different symbols, the second report replaces the first, already taken by the merge, before the first symbol's scrub-clear unit opens, so OPENs of the first symbol in that window load without the double-bit flag. A third such report while both are out holds the ABORT at the head. No testbench case reaches it yet (`doc/spec.rst`, Model checking).
- A `tx` reset can send a frame twice: `frames_unsent` counts frames the transmit MAC still finishes after the reset, and the publisher requeues their symbols, now with their event flags, which can then appear twice.
- A write to `MDIO_CMD` while a transfer is busy is ignored, and the host must write again once busy clears; the bus changes only between transfers. MDC is 480 ns, above the 400 ns minimum for an oscillator up to 20 % fast; the oscillator's tolerance is not given in the specification and ±100 ppm is assumed (`doc/physical.rst`).
- Two key-table entries with the same name give the OR of their roles, and a second key-table write during the 16 cycles of the first is lost; SPI rates make the second impossible.
- The Murphi book side model is cut down to a queue of 4 (the RTL holds 8), four words standing for levels 0, 1, 23 and the floor, quantity 1 in its pipeline runs and one error event per run (two errors struck at once in `book_side_fixes`, two double-bit errors in `book_side_reports`), and its liveness proof was dropped for a bounded-wait rule (`doc/spec.rst`, Model checking).
- The rate runs and line coverage were last run before the sliced book side and the lane changes (`runs/rates-244a6bc`, `runs/coverage-19787ed`); `flow/coverage_exclusions.txt` names lines that have since moved.
