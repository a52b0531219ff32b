# Reference model

The Python package `fhmodel` holds every rule of the card once. It reads a case's `stim.txt`, works out what the card must do, and compares that with the testbench's `obs.txt`. It needs only the standard library, and pytest for its own tests.

| Module | Contents |
|---|---|
| `wire` | Ethernet, IPv4 and UDP frames, FCS, IPv4 checksum, WebSocket frames, CRC-16 symbol hash |
| `numbers` | decimal conversion to mantissa and fraction digits, reject causes, scaling |
| `message` | one parse lane: JSON rules, key roles, levels, END status |
| `book` | one book side with its floor |
| `config` | the host configuration as SPI writes |
| `card` | the whole card: feed ports, arbiter, deframer, merge, books, records, counters |
| `venue`, `cases` | the case generator |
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
| `short_behind_long` | a 100-byte update right behind a 1,100-byte snapshot |
| `btc_scales` | price scale 2 with quantity scale 8, and the range limits |
| `saturated_publish` | five symbols changing faster than the publish port, so records merge |
| `heartbeat_unknown` | heartbeat, unknown and disabled symbols between updates |
| `reset_rx_a`, `reset_rx_b`, `reset_core`, `reset_tx` | one domain reset in mid-traffic, with a read right after it ends |
| `clock_stop` | receive clock of port A stops mid-frame and returns |
| `reject_mid_message` | the eighth of ten bid levels is finer than the scale |
| `pulled_cable` | link A down with its clock running, then a gap on B |
| `fragment_gap` | a gap inside a fragmented message, an orphan, and a snapshot across a gap |
| `dense_update` | 35 bid levels in a 256-byte update |
| `symbol_last_worst` | 39 six-byte levels with the symbol key last, 254 bytes |
| `truncation_deletes` | a full side, the floor, refusals, deletes to a short side |
| `consecutive_sides` | bid-only and ask-only messages back to back for one symbol |
| `ecc_errors` | a double-bit and a single-bit error injected into the book |
| `long_rate` | 4,000 updates at line rate for the rate tests, kept out of CI |

## What is compared

- Commits are compared per side, in order, on the low 64 bits of each of the 25 words. The SECDED check bits are ignored, because the Hsiao matrix belongs to the book side.
- The model keeps every change of every record with the flags that change set. A publication must equal one of these records, with the snapshot, corrected and rejected flags ORed over the changes it merges, and its merged count must equal the number of changes since the previous publication of that symbol, less one. The last change of every symbol must be published before the case ends.
- A publication must also have a good FCS and IPv4 checksum, the configured addresses, ports and TTL, DF set, a zero UDP checksum, and a frame counter and IPv4 identification one above the previous publication.
- A snapshot request must carry a stale map the model had within the 50 us before it, the last gap range, a counter one above the previous request, and go out on a port that is up, alternating when both are. A request must follow within 50 us every moment at which an enabled symbol becomes stale while none was.
- Every `reg` read answer is compared with the model's register, in file order. A `reg ... write` line, which the testbench writes for a write that did not complete, must match a status the model expects.
- Latency is checked for every applied single-frame message of up to 256 bytes whose publication carries no merged change and finds the port idle as the specification defines it. It runs from the last WebSocket byte of the first good copy to the publication's first destination-address byte.

## Rules settled in the model

These are decisions the documents leave open. The specification should take them over.

- In a number, the first byte that cannot continue it names the reject: `-` is a sign reject, `e` or `E` an exponent reject, and any other byte, a second point or a point with no digit before or after it is malformed. Only a well-formed number can then be finer or out of range. So `-1e5` is a sign reject and `1.2.3e` is malformed.
- The END status is the first error in byte order, and the lane emits no level after it. A rejected number in a level that comes before that error is what the merge counts.
- A symbol value that is not a string, or is an empty string, is a long-symbol reject.
- A type value that is not a string is an other type. The first type key settles the type, and later ones are skipped.
- A bids or asks value that is not an array and a level that is not an array or object are bad levels. A price or quantity that is an array or object is a malformed number.
- A bare value is a run of digits, `.`, `+`, `-`, `e` and `E`, or one of `true`, `false` and `null`. Anything else is a JSON error. `true`, `false` and `null` as a price or quantity are malformed.
- A container key whose value is not an object has its value skipped.
- An other-type message issues no operation and has no effect. An unknown or disabled symbol is counted before the type is looked at.
- An update with no level is applied. It touches no side but sets the record's sequence, so it is published.
- An abandoned message carries the sequence number of the frame that caused the abandon (the next sequence for a gap).
- Side counters (`SETS`, `DELETES`, `DROPPED`, `REFUSED`) and `LEVELS_APPLIED` count operations issued to the working row, including those of a message that is later rejected.
- Only a change of the enable bit from 0 to 1 is an enable. It commits an empty row on both sides, so two commits are seen.
- Power-on is a core reset, so all 512 stale marks are set until a snapshot clears them. After a core reset every record is empty and stale with sequence zero, and merged counts start again.
- Scrub-clear, enable and gap changes keep the record's sequence.

## Tolerances

Where the design may do one of several things, the checker accepts each of them and prints which outcome it took.

- A double-bit error can be found by the next OPEN or by a scrub, and the injection itself can land on a scrub write of any row, since a scrub comes every 64 core cycles. The checker tries the OPEN, a scrub of the intended row and a scrub of any row that shows an empty commit, at every unit position after the injection, and keeps the run with the fewest failures. A written error that nobody reads again is also accepted.
- A single-bit error may be corrected by a scrub instead of the OPEN, so the corrected flag and the `CORRECTED` counter may each be lower by one per injection.
- A commit that takes an injection may show the word with or without the mask.
- Within 5 us before and 150 us after a `tx` reset, a publication or request may be cut (bad FCS), a publication may repeat its record, and merged counts and the frame counter are not compared. Around a core reset, a publication may belong to either side of the reset, and a frame in transfer when the reset comes may be lost or taken whole after it, so `ACCEPTED`, `CONTROL_FRAMES` and `DUPLICATES` may read one higher.

Cases keep timing out of the result: skew stays below the gap time-out, resets and enable writes fall in quiet windows, and a core reset meets only a ping on one port, so the message stream is the same wherever the reset lands. The model assumes the testbench's SPI timing (SCK at 5 MHz, 23 us per transaction) to place writes among frames.
