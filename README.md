# Market-data feed handler

Production image of the market-data card on an LFE5U-85F (grade 7, CABGA554). The card takes one exchange feed twice, on RGMII ports A and B, as UDP datagrams of WebSocket frames, parses its JSON into 512 two-sided books of 24 levels held in SECDED-protected block RAM, and publishes the top five levels of each changed book on RGMII port P. A microcontroller reaches the registers over SPI.

| Document | Contents |
|---|---|
| `doc/spec.rst` | every rule and number the card follows, with the budgets |
| `doc/interface.rst` | pins, SPI protocol, register map, frame layouts, outcomes where requests meet |
| `doc/microarchitecture.rst` | internal streams between the units and the reset convention |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | stimulus and observation files, checks and tolerances |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the card, top level `fh_top` |
| `sim/` | behavioural models of the ECP5 PLL and DDR I/O cells, for simulation only |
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
| `make test` | the CI test command: lint, model tests, unit testbenches, top-level cases, synthesis, packing and the pin check |
| `make lint` | Verilator `-Wall` on the whole design |
| `make unit` | every unit testbench |
| `make top CASES="basic_traffic dense_update"` | top-level cases against the model |
| `make synth pack pins` | Yosys `synth_ecp5 -nowidelut`, nextpnr packing, pin and bank check |
| `make pnr SEED=1` | full place and route of one seed, with the bitstream |
| `make seeds` | four seeds side by side and the timing summary |
| `make ooc` | each unit alone, out of context |
| `make crossings picture` | clock-crossing bounds and the placement picture of a routed seed |
| `make four-state netlist-smoke` | the four-state Icarus run and the smoke test on the synthesized netlist |
| `make model` | the Murphi models (rumur, about two minutes each) |
| `make release` | all of the above from a clean checkout |

A test that fails today stays in and is listed, with its reason, in `tests/known_misses.txt`; the runners still run it and report it, and fail on any failure that is not listed. The list is empty at present.

CI runs `bash .ci/run`, which installs the Debian packages it needs and calls `make test`. Yosys, nextpnr-ecp5, ecppack and Verilator are expected on the machine image, because Debian's Yosys lacks `read_slang`. The `build/` folder holds every output and is never committed.

## Status

Figures below come from commit 57d5174 (place and route, synthesis, out-of-context runs) and from the CI run of commit 24d5dbf (tests), unless a line names another run. HEAD differs from 57d5174 in the book side's control paths, which were not yet placed and routed at full size.

| Item | State | Figure | Where from |
|---|---|---|---|
| Whole function at full size | built | 512 symbols, 24 levels, 50 EBRs per book side, four lanes with eight converters | RTL |
| Top-level testbench against the model | all 27 cases pass | commits, publications, merged counts, counters and latency compared | `make top` |
| Latency, worst 256-byte message (symbol last, dense levels) | met | 1,814 ns against 2,000 ns | case `symbol_last_worst` |
| Latency, 35-level dense update | met | 1,710 ns | case `dense_update` |
| Book side rates | met | 1.91 cycles per SET in a row, 3.99 cycles per single-level message | `tests/unit/book_side` |
| Unit testbenches | all pass | arbiter, book side, book smoke, feed, lane, merge, publisher | `make unit` |
| Reference model tests | pass | 190 tests | `make model-tests` |
| Murphi models | pass | arbitration 1.9 M states, book side 1.5 M states | `make model` |
| Planted faults | all caught | 5 live rows of `tests/mutants/table.txt` | `make mutants` |
| Synthesis and packing | fits | 68,081 logic cells (81.4 %), 40,238 FF, 166 of 208 EBR, 55 I/O | `make synth pack` |
| Pins and banks | pass | 55 pins, banks 7, 6, 3 at 2.5 V and 0 at 3.3 V | `make pins` |
| Place and route, four seeds | fits, timing missed | placement legal on all seeds; estimated after placement `clk_core` 28.5 to 33.3 MHz (75), `clk_tx` 42.8 to 63.4 MHz (125), receive clocks 62 to 105 MHz (125) | `runs/pnr-57d5174` |
| Units out of context | book side missed, `frame_fifo` 0.2 MHz short, the rest met | arbiter 103.4, lane 108.6, merge 107.4, publisher 102.2, book side 49.3 (62.6 estimated at 24d5dbf) MHz against 100; 125 MHz units 167 to 258 against 167, `frame_fifo` 166.8 | `runs/ooc-57d5174` |
| CI time | above the 20-minute aim | 1,725 s (29 minutes), about 20 of them synthesis | `.ci/run` on 24d5dbf |

## Known issues

Each item is open and stays listed until a run shows it closed.

- Timing is not met at full size. After placement (`runs/pnr-57d5174`) `clk_core` estimates 28.5 to 33.3 MHz against 75, `clk_tx` 42.8 to 63.4 MHz against 125 and the receive clocks 62 to 105 MHz against 125. The core clock is held by the book side, whose control decodes drive the enables of the 1,800-bit working row and prefetch register (49.3 MHz out of context at 57d5174, 62.6 MHz estimated at 24d5dbf, against 100). The 125 MHz domains meet 167 MHz alone, so their misses come from a placement that spreads every domain over the die: no floorplan constraint is applied yet.
- Routing at full size did not finish in the session: router1 had about half of its arcs left after 40 minutes, and router2 stalled at about 61,000 overused wires, which shows congestion at 81.4 % of the logic cells. No routed Fmax, hold figure, crossing bound or bitstream of the full card exists yet. The book side alone also routed slowly out of context (3,468 arcs left after 46 minutes), so its wide row selects are congested in themselves.
- The logic estimate is above the customer's figure of about 49,400 LUTs: the card packs to 68,081 logic cells. The specification records the arithmetic (book sides and lanes account for the difference).
- Several units are above their plan budgets: the arbiter (about 4,400 LUTs against 2,800, mostly the snapshot requester's 512-bit map), the merge (about 4,400 against 3,000) and each lane (about 6,400 against 6,500 with converters, at its limit).
- `frame_fifo` reaches 166.8 MHz on its transmit side out of context against the 167 MHz aim (125 MHz clock), because Yosys does not infer the block RAM's output register; at 125 MHz there are about 2 ns of slack.
- The publisher closes out of context at 102 MHz, a 2 % margin over the 100 MHz aim.
- The lane takes about 29 core cycles from a frame's end to its head symbol, against 3 in the specification's latency table, and the merge 9 cycles to its first SET against 5. The measured worst latency (1,814 ns) still meets 2 us, but the table is an allocation, not a measurement.
- The netlist smoke test (`flow/netlist_smoke.sh`) fails against the model (22 passed, 16 failed on `basic_traffic`, on a netlist of the tree just before 57d5174): the synthesized netlist accepted no frame. The cause is not found; the Yosys simulation models of the dual-clock memories and the flop initial values of the clock monitors are the suspects.
- Icarus cannot compile the RTL (keyed struct patterns in the lane, `inside` in the merge, a part-select of a function result in `reg_hub.sv`, a packed array parameter in `secded72.sv`), so the four-state run uses the Yosys-elaborated design. It passes when the receive clocks start after the control clock, and shows unknown receive resets when they start together, because the clock monitor's receive side samples its gate before the control domain is reset.
- `flow/cdc_report.py` has been run on out-of-context units only, not yet on a routed `fh_top`.
- A `tx` reset can send a frame twice: `frames_unsent` counts frames the transmit MAC still finishes after the reset, and the publisher requeues their symbols. A requeued symbol loses its event flags (snapshot, rejected, corrected).
- Two key-table entries with the same name give the OR of their roles, and a second key-table write during the 16 cycles of the first is lost; SPI rates make the second impossible.
- The "access in the first cycle after a reset" is checked at that exact cycle in the unit testbenches; at top level it is the first SPI transaction after the release, about 23 us later.
- MDIO has no test.
- The Murphi counterexamples of the book side (an X, Y, X sequence inside the write latency, a scrub right after a commit, two messages between a scrub's double-bit report and the clear, a delete of the best of two levels) are covered by the random book side testbench but not yet as directed cases.
- Planted faults are drawn only from units with fast unit testbenches (arbiter, publisher, merge, lane, feed) and from the constraints.
- CI takes about 29 minutes against the 20-minute aim, because whole-design synthesis takes about 20 minutes.
