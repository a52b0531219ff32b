# Line coverage with three ended frames and one lane for frame E

- Command: `make coverage` (`flow/coverage.sh build/coverage`)
- Commit: 1404219 (7cee9f0 gave the same totals)
- Tools: Verilator 5.046 (`--coverage-line`), verilator_coverage 5.046, Python 3.11.7
- Follows `runs/coverage-624477d`

| Figure | Bar | 624477d | 1404219 |
|---|---|---|---|
| lines of `rtl/` covered | 90 % | 96.1 % (4,516 of 4,700, 36 excluded) | 96.1 % (4,523 of 4,707, 36 excluded) |
| cases | all pass or listed | 68 of 69, one listed | 71 of 74, `continuation_lag_sweep`, `continuation_header_sweep` and `ended_three_messages_sweep` listed |
| files below 90 % | | `port_buffer` 89.3, `spi_target` 87.3, `scaler` 52.0 | the same |

The arbiter stays at 92.5 % (703 of 760 lines). The five new cases reach a third ended frame, three pings ended ahead, a frame ahead one lane on, and an ended control frame coming in order behind a failed message start, which the simulation check on an ended frame's lane stopped on before. The new branch for a gap behind a dropped start, whose marker now follows in the same lane, is run by the time-out round of `ended_frames_mix`, whose failed frame k is a message start, and by three arbiter unit cases. The deframer and the lane output are at 100 %, the merge at 96.2 %.

Not covered, as before: receive preamble errors, transmit underflow and the SPI target's answer to a bad command. The sim-only check added in b5968e4 does not count as a line.
