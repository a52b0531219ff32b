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
| `make model` | the Murphi models (rumur, about two minutes each) |
| `make release` | all of the above from a clean checkout |

CI runs `bash .ci/run`, which installs the Debian packages it needs and calls `make test`. Yosys, nextpnr-ecp5, ecppack and Verilator are expected on the machine image, because Debian's Yosys lacks `read_slang`. The `build/` folder holds every output and is never committed.

## Status

STATUS

## Known issues

KNOWN
