# Rate runs with three ended frames and one lane for frame E

- Command: `make rates` (`tests/rates/run.sh build/rates`)
- Commits: 7cee9f0, and 1404219 (no frame taken ahead past the open message's lane), with the same figures
- Tools: Verilator 5.046, Python 3.11.7
- Run beside four full-size place-and-route runs, the arbiter's out-of-context runs and the model runs
- Follows `runs/rates-624477d`

Every run is checked in full by `fhmodel.check`.

| Run | Target | 624477d | 7cee9f0 and 1404219 | Checker |
|---|---|---|---|---|
| `both_ports` | 250 MB/s of first copies on both ports, no drop | 249.7 MB/s, no overflow, 0.62 us | 249.7 MB/s, no overflow, last commit 0.62 us after the last FCS | 38,523 passed, 0 failed |
| `densest_feed` | about 5.7 million level updates a second | 5.79 million, 2.26 us | 5.79 million, 2.26 us | 4,683 passed, 0 failed |
| `one_side` | a level every four core cycles on one symbol and side | 4.001 cycles a level, 2.17 within a message, worst 6.94 us | the same | 1,760 passed, 0 failed |
| `saturated` | publish port saturated, merged counts checked | 752,858 publications a second, 4,026 carrying 2,070 merged changes | the same | 18,406 passed, 0 failed |
| `gap_recovery` | gap on both feeds with 512 symbols, requests until every mark clears | first request 10.8 us after the gap, marks cleared 2,347.4 us after it | the same | 11,344 passed, 0 failed |

The frame at E + 1 now goes one lane on instead of two, and a frame ahead can end as a third ended frame. In `both_ports` almost every frame is taken ahead while the one before it is in transfer, and `gap_recovery` declares one gap over a dropped start, whose marker now follows in the start's lane; neither changes a figure. Simulation wall times were 86 to 142 s per run on the loaded machine, against 19 to 126 s before.

Not checked here: the rates on the routed netlist.
