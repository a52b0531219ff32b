# Three ended frames, one lane for frame E, and the ended control frame's lane

- Commands: `make top` (all cases), `make latency`, `make unit`, `tests/unit/arbiter/run.sh`, `make -C model` and `make -C model faults`, `flow/ooc.sh arbiter 100` (heap and static placers, seeds 1 to 4), each on the tree named in its row
- Commits: fd6ccba (before), 0ceb326 (three ended frames, the ended-frame check for message frames only), c8c5657 (one lane for frame E, gap marker in the dropped start's lane, merge stays for it), 7cee9f0 (deframer clear on its control flags only), 1404219 (no frame taken ahead past the open message's lane), b5968e4 (simulation check for it)
- Tools: Verilator 5.046, Python 3.11.7, Yosys 0.69+post, nextpnr-0.11.1, rumur
- Cases written from the specification on fd6ccba: `ended_messages_sweep`, `ended_pings_sweep`, `ended_three_messages_sweep`, `continuation_header_sweep` and `ended_control_wrap`; arbiter unit cases `case_three_ended`, `case_control_behind_failed_start` and, on 7cee9f0, `case_ahead_skips_open_message`; a merge unit case for a gap marker behind an abandon in the same lane

On fd6ccba at most two frames waited ended, and frames ahead used at most the two lanes past the two that frame E could fill. A 254-byte update behind a ping that only the lagging port delivers and two updates of a name missing from the symbol table, or behind three frames of which two ended ahead, waited in port A's buffer and was parsed at two bytes a cycle once the ping had come in order, 2,206 to 3,774 ns. The simulation check that an ended frame comes in order over a free lane read the stale lane field of an ended control frame and stopped `ended_control_wrap`, whose pong ended ahead behind a message start that failed on the leading port.

The queue of ended frames now holds three entries, and the head compares reach E + 4. Frame E needed a second lane only for the gap marker behind a dropped message start; that marker now follows the start's abandon in the same lane, behind the cause `AB_GAP_HERE`, and the merge stays on a lane after such an end item. A frame at E + 1 therefore goes one lane on, two while a message is open (a start that went out ahead with a message open leaves an empty unit when it fails), and three lanes past frame E's one can hold frames ahead. The check of an ended frame's lane looks at message frames only.

| Case, worst message | fd6ccba | 1404219 |
|---|---|---|
| `ended_messages_sweep` (two unknown names), 7 rounds | 2,206 to 3,710 ns, all fail | 1,990 ns, all pass |
| `ended_pings_sweep` (three pings; ping, unknown name, ping), 14 rounds | 2,262 to 3,774 ns, all fail | 1,961 ns, all pass |
| `ended_three_messages_sweep`, 7 rounds | 2,422 to 3,913 ns | 2,214 to 3,702 ns, all fail, listed |
| `continuation_header_sweep`, 7 rounds | 2,254 to 3,758 ns | the same, listed |
| `continuation_lag_sweep`, 12 of 18 rounds | 2,134 to 3,457 ns | the same, listed |
| `ended_control_wrap` | stops on the lane check | 257 passed |
| `lagging_port_sweep`, `behind_ahead_sweep`, `fragment_ahead_sweep`, `ended_frames_mix` | 1,838, 1,868, 1,838, 1,920 ns | 1,830, 1,853, 1,822, 1,854 ns |
| `symbol_last_worst`, `worst_latency_scan_0` | 1,798, 1,934 ns | the same |
| top cases | 68 of 69, one listed | 71 of 74, three listed |

The 10 ns left in `ended_messages_sweep` come from the round whose ping ends at the message's own last byte: the two ended updates come in order on consecutive cycles, and the merge looks up and retires both before it opens the message.

The three listed cases are not mended. A continuation whose start only the lagging port delivers needs that start's parse state; a cut-through message of this size already takes 1.8 to 1.9 us, so no parse rate short of about 30 bytes a cycle would meet the target when the start ends close to the continuation. On the leading port that continuation waits at its header and holds the message behind it in the buffer. Four message frames behind the missing one need four lanes past frame E's one, and the merge's fixed round-robin over four lanes gives three.

The arbitration model with three ended frames and control frames (run `arbiter_control`) found that a frame at E + 1 taken two lanes past `next_lane` could skip the lane of a message held open across a control frame at E, once empty units had moved `next_lane` on; the fill then sent an empty unit into the open message's lane. The rule was older than this work. 1404219 refuses the take whenever the open message's lane lies from `next_lane` up to the wished lane, and b5968e4 adds a simulation check. `case_ahead_skips_open_message` follows the model's trace: it fails on 7cee9f0 (811 of 822, and with the check, a stop on it) and passes on 1404219 (822 of 822).

Arbiter out of context against 100 MHz:

| Tree | heap, seeds 1 to 4 | static, seeds 1 to 4 |
|---|---|---|
| fd6ccba (same arbiter as b214fcf), run again here | 89.96, 93.87, 92.97, 94.26 | 93.3, 93.4, 93.1, 91.0 (b214fcf) |
| 0ceb326 | 88.64, 91.46, 91.79, 91.36 | |
| c8c5657 | 85.68, 93.72, 88.83, 85.97 | 87.40, 89.73, 85.14, 94.24 |
| 7cee9f0 | 88.23, 88.68, 84.58, 94.29 | 86.38, 91.99, 89.81, 94.74 |
| 1404219 | 87.63, 89.77, 88.75, 87.65 | 91.87, 92.97, 92.50, 89.35 |

The rerun of fd6ccba gives its recorded figures to the hundredth, so the runs are repeatable. The worst paths on 1404219 are the frame ahead's state and port into `ahead_blocks`, the gap decision and the in-order take, and from there into an engine's state or lane load (11 LUT levels, 1.1 to 1.7 ns per long net), and the ended count through the take wish into an ended push. The frame-ahead resolution now looks at three ended frames and the take at a distance compare, and the heap placer lost 2 to 6 MHz on every seed; the static placer is within 2 MHz of fd6ccba on three seeds. Taking the deframer clear off 150 flops (7cee9f0) moved the static figures up by 1 to 3 MHz on average and did not change the kind of path. The card's 75 MHz is met out of context on every seed; the 100 MHz aim and the fd6ccba figures are missed.

Not checked here: a unit case with a frame behind three ended message frames (which must be refused), and the rates and latency on the routed netlist.
