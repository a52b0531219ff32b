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
| `FLOORPLAN_MODE=sites make pnr` | diagnostic placements: `sites` keeps only the block RAM sites, `bands` also holds the book bands' cells, `loose` also holds carry chains and LUT RAM; such a run stops at the placement check, which it fails |
| `make paths SEED=1` | the twenty worst core paths and five of every other clock of a run, placed or routed, from nextpnr's SDF (`flow/worst_paths.py`) |
| `python3 flow/congestion_placed.py build/pnr/seed1` | wire demand per block of the die and per unit, from a placed or routed design |
| `python3 flow/floorplan_plan.py build/synth/fh_top.json --write` | derives the bands and every placement region from the packed counts and writes `flow/floorplan_table.py` and `doc/floorplan_table.rst` |
| `make ooc` | each unit alone, out of context |
| `make crossings picture` | clock-crossing bounds and the placement picture of a routed seed |
| `make four-state netlist-smoke` | the four-state Icarus run and the smoke test on the synthesized netlist |
| `make rx-delay` | routes the three receive captures on the card's pins and reads every data input's delay from the configuration and the bitstream |
| `make latency` | the latency cases with a probe that prints every step of the slowest message |
| `make coverage rates` | line coverage of the RTL over every case, and the five full-length rate runs |
| `make model` | the Murphi models (rumur, about sixteen minutes for the eleven runs) |
| `make release` | all of the above from a clean checkout |

A test that fails today stays in and is listed, with its reason, in `tests/known_misses.txt`; the runners still run it and report it, and fail on any failure that is not listed.

CI runs `bash .ci/run`, which installs the Debian packages it needs and calls `make -j test`, with synthesis started first so that the simulations run beside it. Yosys, nextpnr-ecp5, ecppack and Verilator are expected on the machine image, because Debian's Yosys lacks `read_slang`. The `build/` folder holds every output and is never committed.

## Status

Each figure names the commit or run it comes from. The RTL was last changed in b5968e4, which adds a simulation check to 1404219, so its netlist is that of 1404219; every figure marked 1404219 comes from one of the two. Since 624477d: up to three frames wait ended; frame E fills one lane unless a message is open, so a frame at E + 1 goes one lane on and three frames ahead fit in the other lanes; a gap behind a dropped message start puts its marker into that start's lane behind an abandon with the cause `AB_GAP_HERE`, and the merge stays on the lane for it; no frame is taken ahead past the open message's lane, which a control frame at E leaves open; the check of an ended frame's lane applies to message frames only; and a deframer's clear reaches only its control flags. Since 2742eea: a frame ahead that ends good, or a control frame ahead with a good status, hands over its lane units at once and waits ended for E while its engine takes the port's next frame ahead, a continuation behind an ended message start goes into its lane, empty units for idle lanes go to the merge as flags, E + 1 and the loads of E are registered, each transmit port's reset has registered copies beside its FIFO and MAC, the requester's map has an enable per word, and the checker times fragmented messages from their last frame. Rows that name an older commit were not run again on this RTL.

| Item | State | Figure | Where from |
|---|---|---|---|
| Whole function at full size | built | 512 symbols, 24 levels, 50 EBRs per book side in 25 slices, four lanes with eight converters and hash key tables, two arbiter transfer engines with three ended frames | RTL of 1404219 |
| Top-level testbench against the model | 71 of 74 cases pass, three listed misses | commits, publications, merged counts, counters, register reads, latency, `irq_n`, PHY reset pins and MDIO frames compared; `continuation_lag_sweep`, `continuation_header_sweep` and `ended_three_messages_sweep` listed (known issues) | `make top`, 1404219 |
| Latency, worst message (254 bytes, symbol last, fourth-probe name, single-bit error in the word that takes longest, colliding scrub) | met, 66 ns to spare | 1,934 ns at the pins, against 2,000 (`worst_latency_scan_0`, seq 1062) | `make latency`, 624477d; the checker gives the same on 1404219 |
| Latency, the same message with no error and a first-probe name | met | 1,798 ns | case `symbol_last_worst`, 1404219 |
| Latency, the 254-byte message first after configuration and first after a core reset | met | 1,806 ns | case `first_message_latency`, 1404219 |
| Latency, the 254-byte message behind a ping that only the lagging port has, lag swept across the message | met, 170 ns to spare | at most 1,830 ns from the later of its own last byte and the ping's (1,838 ns on 624477d) | case `lagging_port_sweep`, 1404219 |
| Latency, the 254-byte message two frames behind that ping (a ping, an unknown name or a disabled symbol in between), in two frames behind it, and behind two frames that ended ahead | met | at most 1,853, 1,822 and 1,854 ns (1,868, 1,838 and 1,920 on 624477d) | cases `behind_ahead_sweep`, `fragment_ahead_sweep`, `ended_frames_mix`, 1404219 |
| Latency, the 254-byte message behind that ping and two updates of an unknown name, three pings, or a ping, an unknown name and a ping | met, 10 ns to spare | at most 1,990 ns and 1,961 ns (2,206 to 3,774 ns on fd6ccba) | cases `ended_messages_sweep`, `ended_pings_sweep`, 1404219 |
| Latency, the 254-byte message in two frames whose start frame only the lagging port delivers | missed, listed | 2,134 to 3,457 ns in 12 of 18 rounds; the six rounds with the start frame on both ports pass | case `continuation_lag_sweep`, 1404219 |
| Latency, the 254-byte message behind a continuation whose start only the lagging port delivers, and behind three updates after that ping | missed, listed | 2,254 to 3,758 ns and 2,214 to 3,702 ns in every round | cases `continuation_header_sweep`, `ended_three_messages_sweep`, 1404219 |
| Latency, the 254-byte message whose copy on the leading port fails, in mid-traffic and first after a reset | met | 1,812 ns (`failed_copy_midtraffic`), 1,795 ns (`start_bad_fcs`), 1,854 ns (`start_corrupt_sequence`) | 1404219 |
| Book side correction | met | every word, data or check bit, and an aborted OPEN: the next op leaves the head 8 cycles after the OPEN (at most 8); a clean row 2 | `tests/unit/book_side`, 1fb9ff3, and in `make unit` on 1404219 |
| Book side rates | met | 2.00 cycles per SET in a row, 4.00 cycles per single-level message on one symbol and on different symbols | `tests/unit/book_smoke`, 1fb9ff3 |
| Merge rate, single-level messages | met against the stated rate | 7 core cycles, 10 with fourth-probe names | `tests/unit/merge`, 1fb9ff3, and in `make unit` on 1404219 |
| Rate runs at full size | all five pass | 249.7 MB/s on both ports, 5.79 million levels a second with every other copy taken ahead, 4.001 cycles a level on one side, 752,858 publications a second, 512-symbol gap recovered, the same figures as on 624477d | `runs/rates-1404219` |
| Line coverage of the RTL by the top-level testbench | met | 96.1 % against 90 %; the arbiter 92.5 %, its double-fault rules reached by unit cases | `runs/coverage-1404219` |
| Netlist smoke test | pass | 380 checks of `basic_traffic` on the synthesized netlist | `make netlist-smoke`, 1404219 |
| Four-state run on the RTL (Icarus) | pass | 56 checks in each of three start orders (receive clocks first, together, oscillator first) | `make four-state`, 1404219 |
| Unit testbenches | all pass | arbiter (822 checks, with a case for each counterexample of the arbitration model, each rule of the ended frames, three ended frames, a control frame behind a failed start and a frame ahead that would skip the open message's lane), book side, book smoke, ctrl, EBR model, feed, floorplan check, lane, lane registers, MDIO, merge (4,701 checks, with a gap marker behind an abandon in the same lane), publisher | `make unit`, 1404219 |
| Reference model tests | pass | 372 tests | `make model-tests`, 1404219 |
| Murphi models | all 11 runs pass, 53 of 53 planted model faults caught | arbitration in six runs, 5.87 M states (4 frames, 2 faults), 3.20 M (3 frames, 3 faults), with ended frames 1.15 M (3 frames, 2 faults, E final) and 0.78 M (4 frames, 1 fault, E final), with three ended frames and control frames 1.46 M (5 frames, 1 fault) and 51.7 M (5 frames, 2 faults, liveness not proved); the book side in five runs, 0.53 M, 0.39 M, 3.89 M, 2.31 M and 2.77 M states. The run with control frames found the fault that 1404219 mends | `make -C model THREADS=4` and `make -C model faults THREADS=4`, 5b72057 |
| Planted faults | 10 of 11 live RTL rows caught, 1 listed miss | RTL of every unit with a check; `m021` survives the arbiter unit test (listed); the four netlist rows (pins, the Makefile's device) run in CI | `make mutants-rtl`, 1404219 |
| Synthesis and packing | fits the budget of 78 % (65,200 cells) by 287 cells, misses the aim of 75 % (62,700) by 2,213 | 54,256 LUT4, 3,709 CCU2C, 233 DPR16X4, 40,713 FF, 6 MULT18X18D; packed 64,913 logic cells (77.6 %), 192 of 208 EBR, 55 I/O; 64,962 on 624477d | `make synth pack`, 1404219 |
| Logic against the customer's estimate | above it | 64,910 packed cells estimated per unit against about 49,400 (per unit below) | `flow/unit_cells.py --pack`, 1404219 |
| Pins and banks | pass | 55 pins, banks 7, 6, 3 at 2.5 V and 0 at 3.3 V | `make pins`, 2834612 |
| RGMII receive input delay | set and read back on the receive captures | every RXD and RX_CTL input through a DELAYG in SCLK_CENTERED mode, 39 taps in the routed configuration and the bitstream of the three receive captures; not read from a routed card, since none exists | `make rx-delay`, 2834612 |
| Book side out of context (aim 100 MHz, 115 preferred) | missed | 78.4 and 82.4 MHz on seeds 1 and 2 with the card's sites and eleven-column slice regions, 83.4 and 80.7 MHz with the control's LUTs moved out of the slices | `runs/ooc-f0519ec` |
| Arbiter out of context (aim 100 MHz) | missed, and below the figures of 624477d | 87.63, 89.77, 88.75 and 87.65 MHz on seeds 1 to 4 with the heap placer, 91.87, 92.97, 92.50 and 89.35 with the static placer (624477d: 90.0, 93.9, 93.0, 94.3 and 93.3, 93.4, 93.1, 91.0; 102.9 before the second engine) | `runs/frames-ahead-1404219` |
| Other core units out of context (aim 100 MHz) | met | lane 114.3, merge 113.4 (115.7 and 115.3 with its empty skip, 9a1154a), publisher 115.6 | `runs/ooc-f0519ec` |
| Units out of context, 125 MHz (aim 167 MHz) | met | `eth_rx_mac` 231.9, `feed_filter` 201.5 (`runs/ooc-f0519ec`); with the transmit and FIFO changes of 42310c1, `eth_tx_mac` 226.1 and 198.3, `frame_fifo` 179.7 and 172.0 on its core clock and 224.5 and 245.5 on `clk_tx`, `port_buffer` 224.4 and 217.3 on the core clock and 205.5 and 197.8 on its receive clock, static placer, seeds 1 and 2; `snapshot_requester` alone 141.0 and 137.9 against 100 | `runs/pnr-sites-b214fcf` |
| Place and route, full card at the new budget | not placed, so not routed | with the committed floorplan the static placer's strict legalisation failed after 78, 94 and 116 minutes on seeds 3, 1 and 4 (`Unable to find legal placement for all cells`) and was still running after three hours on seed 2; the heap and annealing placers and eight looser variants stalled as well, while the netlist with only its block RAM sites placed in 15 minutes | `runs/seeds-2834612` |
| Full card routed with block RAM sites only (no regions), 1404219, seeds 1 to 4 | routed; not the committed floorplan; `clk_tx` missed on every seed, `clk_core` met on seed 2 only | `clk_core` 72.48, 75.27 (met, +0.048 ns), 68.89 and 70.88 MHz (75), `clk_tx` 121.37, 102.49, 122.25 and 113.87 (125), `rgmii_a_rxc` 128.62, 130.31, 120.92 (-0.270 ns) and 134.77, `rgmii_b_rxc` 146.16, 143.64, 126.87 and 139.78, `rgmii_p_rxc` 298 to 333, `clk_25m` met; no hold violation; router1 in 3,853, 1,409, 1,099 and 2,988 s. On 624477d, seeds 1, 3 and 4: `clk_core` 72.63, 72.44 and 74.56, `clk_tx` 122.49, 92.71 and 113.66; on b214fcf `clk_core` 63.58 to 73.39, `clk_tx` 105.85 to 125.00 | `runs/pnr-sites-1404219`, `runs/pnr-sites-624477d` |
| The same, on the RTL of 863437b, seeds 1 and 2 | routed; core and transmit clocks missed | `clk_core` 63.27 and 60.53 MHz, `clk_tx` 96.93 and 99.88, receive and control clocks met; no hold violation | `runs/pnr-sites-fa34990` |
| Clock crossings on the routed cards of 1404219 | 60 of 64 pass on every seed | the four listed answer-field crossings fail: those from `bridge_rx_a` and `core.bridge` are not found in the routed design, those from `bridge_rx_b` and `bridge_tx` take 8.50 to 9.18 ns against one 125 MHz period (8.59 to 9.00 ns on 624477d) | `flow/cdc_report.py`, `runs/pnr-sites-1404219` |
| Receive delays on those routed cards, bitstream | pass, packed | 39 taps on every RXD and RX_CTL input of every routed seed; `ecppack` packs 1404219 seed 2 (bitstream not committed) | `runs/pnr-sites-1404219` |
| Routed figures with the committed floorplan, four seeds | not run | the committed floorplan does not place | `runs/seeds-2834612` |
| External interface timing budgets | written | RGMII receive budget with the delay setting and every assumed figure marked | Feed handler physical design, External interface timing |
| CI | passes, within the 20-minute aim | 280 s on a clean clone with an empty `HOME` (579e5a8), 354 s on de55e0f | `bash .ci/run` |

Packed logic cells per unit, from `flow/unit_cells.py build/synth/fh_top.json --pack build/synth/pack.log` (a DPR16X4 counts as six cells), with the first frame ahead (d120cdf), with the ended frames (624477d) and now (1404219). The estimate column is the customer's LUT estimate; the plan allows 12,000 for each book side and 6,500 for each lane. Two runs of the same RTL can differ by about 150 cells in one feed port, as A and B do here.

| Unit | d120cdf | 624477d | 1404219 | FF | EBR | Customer's estimate | Reason for what remains above the plan |
|---|---|---|---|---|---|---|---|
| Feed port A, B | 2,061, 1,878 | 2,015, 1,917 | 1,913, 1,874 | 1,385, 1,390 | 7 each | 2,400 | |
| Arbiter, gap detector, deframers, snapshot requester | 4,985 | 5,552 | 5,662 | 2,678 | 0 | 2,800 | the second transfer engine with its deframer and the record emitter (about 1,300 cells), the ended frames and E + 1 register (about 550), the requester's copy of the stale map (about 540) and the frame word multiplexer; the estimate leaves out the requester's frame builder |
| Lanes 0 to 3, with two converters each | 5,213, 5,224, 5,205, 5,291 | 5,263, 5,262, 5,235, 5,264 | 5,198, 5,247, 5,223, 5,214 | 2,892 | 6 each | 5,200 | within the plan's 6,500; the header slots of the output buffer stay in 37 DPR16X4 for the asynchronous read on the latency path |
| Lane registers and key tables | 1,172 | 1,163 | 1,165 | 772 | 20 | | the hash key tables and their writer, not in the estimate |
| Merge and symbol table | 3,452 | 3,466 | 3,503 | 1,920 | 10 | 3,000 | the lane select (about 660 cells), the symbol table's probe logic and the idle-lane flags |
| Bid side, ask side | 12,359, 12,073 | 12,364, 12,154 | 12,393, 12,281 | 8,428 each | 50 each | 6,500 | within 3 % of the plan's 12,000: the working row, prefetch and read stage of 1,800 bits each, the per-slice select copies, the early decisions and the 7-entry report store |
| Publisher and transmit MAC | 4,109 | 4,138 | 3,961 | 2,735 | 24 | 3,500 | the record store's read and frame word logic |
| Registers, monitors, MDIO | 939 | 942 | 1,089 | 938 | 0 | 1,500 | |
| Top-level glue | 178 | 224 | 187 | 471 | 0 | | per-unit reset copies and the per-port transmit reset synchronizers with their registered copies |
| Total | 64,139 (nextpnr 64,142) | 64,959 (nextpnr 64,962) | 64,910 (nextpnr 64,913) | 40,713 | 192 | 49,400 | |

## Known issues

Each item is open and stays listed until a run shows it closed.

- The card has not been placed with its committed floorplan, so no routed figure of the partition exists, and the four seeds, the crossings, bitstream and receive delays of a floorplanned card are open. With the committed floorplan (book bands of 14 and 13 logic rows held by their own slices, every other unit in a region of its own) nextpnr 0.11.1's static placer spends 80 minutes or more in strict legalisation and then stops with "Unable to find legal placement for all cells" (seeds 1, 3 and 4; seed 2 was still legalising after three hours), and the heap and annealing placers stall too. The netlist places in 15 minutes with only its block RAM sites fixed, and the book side alone places with the card's band, sites and slice regions, so the stall comes from the band cells' region constraints together with the rest of the card: nextpnr's solver does not see regions, and its legaliser cannot bring the band's cells back into their regions. Holding only the bands' cells, even with the tall bands of the baseline, did not legalise either, so the netlist after the cell budget work is also involved; that was not separated further (`runs/seeds-2834612`). The next step is to fix the bands' cells on the sites of a placement of the book sides alone before the card is placed.
- Routed without regions on 1404219 (seeds 1 to 4), the card meets the core clock on seed 2 only (75.27 MHz, +0.048 ns) and misses it on the others (72.48, 68.89 and 70.88 MHz against 75; 72.44 to 74.56 on 624477d), and misses the transmit clock on every seed (121.37, 102.49, 122.25 and 113.87 MHz against 125; 92.71 to 122.49 on 624477d); port A's receive clock misses by 0.27 ns on seed 3; no hold check fails (`runs/pnr-sites-1404219`). The core clock's worst paths are the merge's lane pointer into the lanes' ready and stall logic (10 LUT levels, 11.3 to 12.0 ns of routing between the merge and lane 2) and the ask side's forward flag into its head compare and queue; none passes through the arbiter, and none changed in this RTL. A registered ready for the lanes, or the committed floorplan's regions that keep the lanes beside the merge, would be the next step. The transmit clock fails inside a port, from a MAC's state register or its FIFO's block RAM into the MAC's word counter or cut flag (3 to 4 LUT levels, 7.1 to 8.7 ns of routing), because nothing keeps a MAC, its FIFO and its counters together without the floorplan's regions. None is yet a target missed after three attempts on the committed floorplan.
- On those routed cards the four listed answer-field crossings fail: the ones from `bridge_rx_a` and `core.bridge` are not found under their names, and the ones from `bridge_rx_b` and `bridge_tx` reach the hub's capture registers in 8.50 to 9.18 ns against one 125 MHz period (`runs/pnr-sites-1404219`); their capture registers were not traced further, and the bound was not changed.
- On the netlist of 1fb9ff3 placed with its block RAM sites only, wire demand peaked at 9,353 per 8-by-8 block at columns 64 to 71, rows 40 to 47, where the merge, lanes 0 and 2 and the publisher meet, above the baseline's 7,600; the book sides' block RAM rows carry 6,500 to 7,300 per block, almost all of it their own nets (`runs/seeds-2834612`).
- The book side alone misses its 100 MHz aim out of context: 78.4 to 83.4 MHz routed with the card's sites and regions on two seeds (`runs/ooc-f0519ec`), against 73.8 MHz before the early decisions (`runs/ooc-b3ce1c3`). This is the third well-founded attempt (slices pinned to their block RAMs, decisions a cycle ahead, wider slice regions with the control's LUTs kept in the control), so the target stays listed with its best figure. The worst paths are the price compare for the group copies of `op_same` (8 LUT levels from the head price to the copies at the right end of the band) and the stage, load and prefetch clear decisions into the group copies across the die. They meet the card's 75 MHz with 1 to 2 ns to spare, but 100 MHz needs another register stage in those decisions, which the two-cycle row op and four-cycle message rates do not leave room for without a new pipeline plan.
- The cell budget of 78 % (65,200 cells) is met by 287 cells, but its aim of 75 % (62,700) is missed by 2,213: 64,913 packed logic cells (77.6 %) on 1404219, against 64,962 on 624477d, 64,142 on d120cdf and 62,945 before the arbiter's second transfer engine. The arbiter is 97 % above its share of the plan (the second engine with its deframer and record emitter, the ended frames, the snapshot requester's copy of the stale map and the frame word multiplexer) and the merge 19 % (lane select, symbol table probes, idle-lane flags); neither was reduced further. Synthesis of the same RTL varied by about 150 cells in one feed port between runs, so the 287 cells are not a firm margin. The committed floorplan table was derived from the 1fb9ff3 netlist and was not derived again.
- The arbiter misses its 100 MHz aim out of context, and with the third ended frame and the new lane rule it fell below its figures of 624477d: 87.63 to 89.77 MHz with the heap placer and 89.35 to 92.97 with the static placer on 1404219, against 90.0 to 94.3 and 91.0 to 93.4 (`runs/frames-ahead-1404219`, where fd6ccba was run again and gave its recorded figures). The worst paths are the frame ahead's state and port through `ahead_blocks` into the gap decision and the in-order take, and from there into an engine's state or lane load, 11 LUT levels, and the ended count through the take wish into an ended push. Taking the deframer's clear off its data flops (7cee9f0) gained 1 to 3 MHz with the static placer and did not change the kind of path. Six earlier attempts since the second engine moved the worst path between decisions of the same depth; a further register stage in them costs latency on the paths that the frames ahead exist to shorten. It meets the card's 75 MHz out of context on every seed.
- The latency of a message behind a frame that only the lagging port has is met with 10 to 178 ns to spare: at most 1,830 ns in `lagging_port_sweep`, 1,822 ns in `fragment_ahead_sweep`, 1,853 ns in `behind_ahead_sweep`, 1,961 ns in `ended_pings_sweep` and 1,990 ns in `ended_messages_sweep`, where two updates of an unknown name have ended ahead and the merge looks up and retires both before it opens the message. When the frame ahead has not ended before the late frame's status, the promotion and the frame end's record cost up to 10 core cycles in the arbiter against 7 for a message cut through, and the merge's lookup up to 8 against 3.
- Some frames still take the buffered path, in which the lane parses a frame at two bytes a cycle only after the frame before it has come in order, so a message of up to 256 bytes can exceed 2 us. Three of these are listed misses:
  - A continuation frame whose start frame only the lagging port delivers can be parsed only after that start, because the lane needs the start's parse state (`continuation_lag_sweep`, 2,134 to 3,457 ns in 12 of 18 rounds). Even a cut-through message of this size takes 1.8 to 1.9 us, so when the start ends close to the continuation, no parse rate short of about 30 bytes a cycle would meet the target; it would take a lane that parses a message's frames out of order from an unknown state.
  - On the leading port such a continuation waits at its header, and the message behind it waits in the buffer (`continuation_header_sweep`, 2,254 to 3,758 ns). Taking the message past it would need the port buffer to read past a frame it keeps, or a store for the continuation; neither was built.
  - Four message frames behind the missing frame need four lanes past the one that frame E may fill, and the card has three (`ended_three_messages_sweep`, 2,214 to 3,702 ns). The merge visits the four lanes in a fixed round-robin order, so a fifth lane or a merge that follows an order queue would be needed.
  
  Not covered by a case: a frame behind a frame ahead that is the other copy of a frame in transfer, behind three ended frames, or behind frames ahead that use every lane past those that frame E may fill; a message start whose lane would hold the open message; and a message start that arrives in order while a message is open and waits for its own status. The last two need a text or binary frame while a message is open, which RFC 6455 does not allow within one message.
- A lane's `MESSAGES` count is not predicted by the model any more: frames ahead and empty units move units between lanes by arrival timing that the model does not follow, so the checker only asks the read to answer.
- A host access to the symbol table during its power-on clear (the first 1,024 core cycles) is held until the clear ends, but the core bridge times out after 64 cycles; the access is then carried out after the host has been told it failed, and its late answer may meet the next access. Not mended.
- After a board reset with the receive clocks running, the receive domains left reset 9.16 us after `board_rst_n` rose in `symbol_table_board_reset`, and 8.06 us after an off-frequency clock returned in `clock_count_rx_b`, because the first monitor window still holds edges from before; the physical design note gives 5.1 to 7.7 us for power-on. The model allows 10 us.
- After a board reset the checker takes the publish and request addresses from the configuration at the end of the run, so a case with traffic before a board reset would be checked against the wrong addresses; `symbol_table_board_reset` has none.
- Not every LUT RAM of 16 words by 32 bits or more moved to block RAM. Each that stays is read asynchronously: the arbiter's counter RAM (16 by 32, 8 DPR16X4, read, incremented and written back in one cycle), the lanes' output header slots (37 DPR16X4 per lane, on the latency path), the merge's two op queues (19 DPR16X4 each, read at the queue head) and the book sides' op queue values (16 each, read into the next head). Each would need a prefetch stage or an extra cycle that was neither designed nor measured. 16 of the 208 block RAMs are free.
- The placement floorplan as derived (bands of 14 and 13 logic rows, every other unit in a region of its own) could not be placed by nextpnr (above), so the fill limits of 75 % per band and 80 % per region are met only on paper, in `doc/floorplan_table.rst`.
- Planted fault `m021` (a down port's drain counted down instead of up) survives the arbiter unit test: no case has a word still crossing from the receive side when its port goes down, so a gap declared too early against such a word is not seen. It is listed in `tests/known_misses.txt`.
- The latency margin is small: the worst message takes 1,934 ns at the pins against 2,000. A single-bit error in any word releases the head exactly 8 cycles after the OPEN, the limit the latency table carries, with nothing to spare.
- RGMII receive timing rests on figures that no tool here reports: the clock's injection delay to the IDDRX1F is unknown, the 25 ps per delay tap is assumed, and the 39 taps that nextpnr writes for SCLK_CENTERED were not compared with Lattice's own tools (Feed handler physical design, External interface timing).
- `scrub_report_messages` asks for one message between a scrub's double-bit report and its scrub-clear unit, not two, because the merge takes a pending report whenever it returns to idle (design review L-4). The book side unit testbench and the Murphi model reach the window of two.
- A `tx` reset can send a frame twice: `frames_unsent` counts frames the transmit MAC still finishes after the reset, and the publisher requeues their symbols with their event flags, which can then appear twice.
- A write to `MDIO_CMD` while a transfer is busy is ignored, and the host must write again once busy clears. MDC is 480 ns, above the 400 ns minimum for an oscillator up to 20 % fast; the oscillator's tolerance is not given in the specification and ±100 ppm is assumed (Feed handler physical design, External interface timing).
- Two key-table entries with the same name both match and give the OR of their roles, so the host must keep names distinct.
- A copy of frame E can be taken ahead in the cycle after its other copy has committed in order, because the wish to take a frame ahead is registered a cycle before the take; it is then cancelled as a duplicate and leaves two empty units, which cost the merge a cycle each but change no order (seen in an arbiter unit case, not measured on latency).
- No case sends an empty unit for a lane that is busy, has just taken a word or holds an open unit, so the guards of the idle-lane flag against those states are not shown to matter: removing any one of them in a copy of the arbiter left the unit testbench passing. The arbiter unit testbench holds every lane busy except in one case, so its other cases send every empty unit through the lanes.
- The checker holds fewer messages to 2 us than the specification: its test that the publish port is idle compares earlier publications with the message's own last byte, not with the later time it is timed from.
- When a failed message start has another copy of its frame on the other port, the model does not follow whether that copy was taken ahead (an empty unit) or not (a dropped start that a later gap abandons), so it accepts either count of `ABANDONED` there.
- Each transmit port now leaves reset one `clk_tx` edge later than before, on the fourth edge after the request falls, because of the registered copies of its reset beside its FIFO and MAC (Feed handler physical design, Resets).
- Yosys died once of a stack overflow in a worker thread during `opt_clean` (SIGSEGV, make's Error 139) in a clean-clone CI run of 1471b37; a second run of the same tree and a synthesis alone passed. The synthesis, out-of-context and netlist smoke scripts now raise the stack limit to 512 MB, which the worker threads inherit, but the crash was not reproduced, so the fix is not shown to be the cure.
- The Murphi arbitration model runs with two faults and two items per lane FIFO on four frames, or three and three on three frames, because three faults on four frames did not finish its liveness proof in ten minutes; cases that need three faults and a fourth frame are not explored. The ended frames are checked in runs of their own, which start with E final (two more, with a control frame between the frames of a snapshot, reach three ended frames; the larger of them does not prove liveness): two faults on three frames, and one fault on four frames, since two faults on four frames took 231 s of the 300 s limit on a loaded machine; a message start taken behind ended frames is covered only with the single fault that delays frame 0. The model leaves out the counters, the idle-lane flags, the buffered path behind the frames ahead and the arbiter's cycle timing (the registered wish to take ahead, the gap and the loads of E a cycle after their decisions, the promotion in a ping's commit cycle), and two of its rules (the empty abandon that closes a dropped start in a fill, and an empty unit for a failed copy whose other copy failed ahead) cover each other there, so neither has a planted fault of its own (Feed handler specification, Arbitration model).
- The Murphi book side model is cut down to a queue of 4 (the RTL holds 8), four words standing for levels 0, 1, 23 and the floor, a store of 2 reports (the RTL holds 7, and its sizing is not modelled), quantity 1 in its pipeline runs and one error event per run (two in `book_side_fixes` and `book_side_reports`). Its liveness proof was replaced by a bounded wait. A second OPEN of a symbol marked as its scrub-clear unit stops the model with "a scrub-clear unit opens with no report held", where the RTL frees nothing and goes on; no run reaches that case, because the runs with errors have queues of one or two ops (Feed handler specification, Model checking).
- `make -C model` ran `book_side_errors` and `book_side_reports` for 107 and 68 s on four threads for b214fcf, and for 160 to 250 s on earlier loaded runs, against a default limit of 300 s; on two threads on a loaded machine both ran past it, so earlier figures used `LIMIT=600`.
- In runs of `ended_control_wrap` that were edited to zero lead between the ports, and not kept, the card counted a copy that failed while both copies arrived together under `BAD_HEADS` where the model counted it under `DUPLICATES`. The specification gives `BAD_HEADS` for a copy ahead that fails, so the model may be the one at fault; no committed case reaches it, and it was not traced further.
- The merge unit testbench's rate check with fourth-probe names gives 10.52 cycles a message against its bound of 10 when run with seed 3; the default seed 1 passes, and the committed testbench and RTL of 624477d give the same figure, so it is older than this change.
- A lane that gives up a message because its output buffer filled before the symbol was known keeps that state through a frame drop. An abandon still carries its cause, so the merge stays on the lane for a gap marker behind it, but the unit then ends as a full-buffer reject rather than an abandoned message. It needs a first frame of more than about a thousand levels, which no case sends.
- After the lane change the arbiter unit testbench sends one idle-lane flag in `case_idle_lane_skip` instead of two, so no unit case has two such flags in a row.
