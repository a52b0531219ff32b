# Reference model

The Python package `fhmodel` holds every rule of the card once. It reads a case's `stim.txt`, works out what the card must do, and compares that with the testbench's `obs.txt`. It needs only the standard library, and pytest for its own tests.

| Module | Contents |
|---|---|
| `wire` | Ethernet, IPv4 and UDP frames, FCS, IPv4 checksum, WebSocket frames, CRC-16 symbol hash |
| `numbers` | decimal conversion to mantissa and fraction digits, reject causes, scaling |
| `message` | one parse lane: JSON rules, key roles, levels, END status |
| `book` | one book side with its floor |
| `config` | the host configuration as SPI writes |
| `card` | the whole card: feed ports, arbiter, deframer, merge, books, records, counters, the PHY reset pins and the PHY models on the management buses |
| `interrupts` | `IRQ_STATUS` from its four sources, `IRQ_ENABLE` and `irq_n`, with the windows in which the card may set a bit |
| `venue`, `cases`, `review_cases`, `register_cases`, `interface_cases` | the case generator, with the cases of the review of the changed architecture, the register and control reset cases, and the cases of the status pins, management buses, transmit requeue and book sweep in their own modules |
| `observe` | the observation file of an ideal card, used to test the checker |
| `check` | the checker |

## Use

```
cd tests/model
python3 -m fhmodel.cases                      # rewrite every short case in tests/cases
python3 -m fhmodel.cases long_rate            # long rate case, written to build/model/cases
python3 -m fhmodel.check ../cases/NAME OBS    # compare an observation file with the model
python3 -m pytest -q                          # unit tests
```

The checker prints one line per failure and closes with `N passed, M failed`. It exits non-zero on a failure, a missing file or a line it cannot parse. Every case file starts with a comment naming the command that wrote it, and a unit test fails when a committed case differs from what the generator now writes.

## Cases

| Case | Contents |
|---|---|
| `basic_traffic` | venue-style updates on four symbols with drifting skew, pings, a heartbeat and an unknown symbol |
| `message_styles` | quoted and bare numbers, positional and object levels, symbol last, container objects, extra keys, escapes |
| `fragments` | fragmented and masked messages, a ping inside a message, 16- and 64-bit lengths, binary opcode, orphan, new message over an open one |
| `feed_errors` | FCS on one copy, gaps on one feed and on both, RSV, bad length, reserved and bad control opcodes, filtered frames |
| `corrupted_sequence` | a corrupted sequence number with a bad FCS on the leading and on the lagging copy |
| `number_rejects` | every reject cause of a number, each followed by a snapshot |
| `message_rejects` | JSON, bad level, symbol twice, long symbol, other type, nesting at and above 32 |
| `end_after_scrub` | one bid then ten asks, with quiet time for scrubs between messages |
| `short_behind_long` | a 100-byte update right behind a 1,100-byte snapshot, then an update a few microseconds behind a snapshot in five frames |
| `btc_scales` | price scale 2 with quantity scale 8, and the range limits |
| `saturated_publish` | five symbols changing faster than the publish port, so records merge |
| `heartbeat_unknown` | heartbeat, unknown and disabled symbols between updates, then the disabled symbol enabled, with the stale map read before and after |
| `reset_rx_a`, `reset_rx_b`, `reset_core`, `reset_tx` | one domain reset in mid-traffic, a read of the domain that times out while it is held, and a read of another of its registers in the first transaction after the release; a receive frame in the first receive cycle after the release, messages waiting in the port buffers at the core release, and a publication pending at the `tx` release |
| `clock_stop` | receive clock of port A stops mid-frame and returns |
| `reject_mid_message` | the eighth of ten bid levels is finer than the scale |
| `pulled_cable` | link A down with its clock running, then a gap on B |
| `fragment_gap` | a gap inside a fragmented message, an orphan, and a snapshot across a gap |
| `dense_update` | 35 bid levels in a 256-byte update |
| `symbol_last_worst` | 39 six-byte levels with the symbol key last, 254 bytes |
| `truncation_deletes` | a full side, the floor, refusals, deletes to a short side |
| `consecutive_sides` | bid-only and ask-only messages back to back for one symbol |
| `ecc_errors` | a double-bit and a single-bit error injected into the book |
| `long_messages` | a snapshot of 1,100 bid levels in eight frames with an update behind it, and a message whose symbol comes after 1,030 levels |
| `arb_corrupt_new_message` | a copy of frame E with a bad FCS whose header reads as a new text message, on the leading and on the lagging port, while a fragmented message is open |
| `down_port_buffer` | A's good copy of frame E waits behind B's failing copy while A's link drops |
| `worst_latency_scan_0` to `_2` | the 254-byte symbol-last update on a fourth-probe name with a single-bit error in its row, in 108 variants one byte time apart across a scrub period |
| `abort_after_correction` | a single-bit error read by the OPEN of a rejected message, then by two good ones |
| `book_forward_xyx` | X, Y and X single-level messages held back by a long message on the other side |
| `scrub_after_commit` | commits stepped across the scrub of their row, the scrub walk started by core resets |
| `scrub_report_messages` | two messages on Y between a scrub's double-bit report for Y and its scrub-clear unit |
| `delete_best_of_two` | deletes of the best of two levels on each side |
| `reset_ctrl` | three control resets in mid-traffic, one followed by an ignored write 400 ns after the edge and two by a served access 1 us after it, with MDIO reads before and after |
| `symbol_table_board_reset` | slot 9 written with its valid bit clear as the last symbol-table access, then a board reset, and word 4 of slots never written since read back |
| `clock_count_rx_b` | `CLOCK_COUNT` of `rx_b` read twice at each of ten receive clock frequencies from 2.5 to 62.5 MHz, with `IRQ_STATUS` after the first change and after the return to 125 MHz |
| `registers_unmapped` | addresses that no block owns, unlisted offsets of the feed, transmit and arbiter windows, and writes to read-only registers |
| `registers_unused_offsets` | unlisted offsets of the control, lane, merge, publisher, book side and table windows |
| `interrupts` | every `IRQ_STATUS` source with `irq_n` enabled and masked, a clear, a core reset after one gap, and the PHY reset pins alone and together |
| `mdio_transfers` | reads and writes on both management buses with the oscillator 100 ppm fast, an absent PHY, a PHY held in reset, and a write on each bus cut short by a control reset |
| `abort_double_error` | a double-bit error found at the OPEN of a rejected message and of one with a JSON error, on each side |
| `requeue_flags` | snapshot, rejected and corrected publications in the frame FIFO or on the wire at a `tx` reset, in seven rounds |
| `sweep_messages` | a snapshot whose last byte comes at the start, the middle and the end of the book sweep after a core reset |
| `long_rate` | 4,000 updates at line rate for the rate tests, kept out of CI |

## What is compared

- Commits are compared per side, in order, on the low 64 bits of each of the 25 words. The SECDED check bits are ignored, because the Hsiao matrix belongs to the book side.
- The model keeps every change of every record with the flags that change set. A publication must equal one of these records, with the snapshot, corrected and rejected flags ORed over the changes it merges, and its merged count must equal the number of changes since the previous publication of that symbol, less one. The last change of every symbol must be published before the case ends.
- A publication must also have a good FCS and IPv4 checksum, the configured addresses, ports and TTL, DF set, a zero UDP checksum, and a frame counter and IPv4 identification one above the previous publication.
- A snapshot request must carry a stale map the model had within the 50 us before it, the last gap range and a counter one above the previous request (1 after power-on and after a core reset). It must go out on a port that is up, alternating when both are and starting with A. A request must follow within 50 us every moment at which the map turns non-empty, and another within the request interval plus 50 us while it stays non-empty.
- Every `reg` read answer is compared with the model's register, status and data, in file order. The `reg ... write` lines, which the testbench writes for writes that did not complete, must be exactly the writes that the model expects to fail, in order.
- The transmit counters are compared with the frames the testbench saw on each port, and the control resets with the `reset ctrl` lines. `STATUS` is not modelled, so after a control reset it must read as at the last read before it.
- `IRQ_STATUS` reads and the `irq_n` pin are compared with the interrupt model outside the windows of its events and writes, the PHY reset pins with the `CONTROL` writes, and each management frame with the command that started it and the PHY model's registers. MDC timing, the control resets' effect on the buses and the testbench's own assertions are checked from their lines.
- Every domain reset that the case requests over SPI must show as a `reset` line, and no publish or request frame may start while `tx` is held. Receive frames are cut or lost against the reset times the testbench saw.
- Latency is checked for every applied message of up to 256 bytes, a fragmented one from its last frame, whose publication carries no merged change and finds the port idle as the specification defines it. It runs from the later of the last WebSocket byte of the first good copy and that of every frame accepted ahead of it, or from the end of the book sweep for a message that came during it, to the publication's first destination-address byte.

## Rules and tolerances

The model follows the specification, which also states the points first settled here (Feed handler specification, JSON messages, Numbers, Message application, Stale marks, Snapshot requests, Book RAM errors, Publication and Resets). Where the card may do one of several things, the checker accepts each outcome and prints the one it took. The verification note lists these tolerances (Verification, Tolerances).

Cases keep timing out of the result: skew stays below the gap time-out, resets and enable writes fall in quiet windows, and a core reset meets only a ping on one port, so the message stream is the same wherever the reset lands. The cases that aim at a scrub place their messages from the core reset release, which the SPI schedule puts 352 ns after the testbench sees it, and from the scrub walk, which then reaches index k after 512 + 64k core cycles. The model assumes the testbench's SPI timing (SCK at 5 MHz, 23 us per transaction, 400 ns between transactions unless a `spigap` line asks for more) to place writes among frames. A case that starts a transaction 18 to 23 `ctrl` cycles after a control reset's edge, where the card may serve or ignore it, is refused with an error.
