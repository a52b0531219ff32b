Design review
=============

Each row is a fault that a concrete case showed in the plan, with its fix and the test or run that covers it. Rows DR-1 to DR-18 come from the first review of the plan, and L-1 to L-4 are changes taken without a worked case. Rows R2-1 to R2-6 come from the second review, CR-1 to CR-7 from the review of the changed architecture (working row, merge applying levels on a good frame, stale marks in the publisher, synchronous domain resets), PR-1 to PR-8 from the review of the book side's physical structure, and BP-1 to BP-7 from the review of the cell budget and the partition. No requirement was eased.

A case under ``tests/cases`` runs in the top-level testbench against the reference model, a unit test under ``tests/unit`` checks one unit through its internal streams, and the Murphi models under ``model`` run with ``make model``, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 30 14

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1. END could publish another symbol's levels
     - A message for X with one bid and ten asks lets a scrub of Y run on the idle bid side, and the bid forward register then gives X's record Y's bids.
     - serious
     - Each side builds the message's levels in a working row that scrubs never touch, and COMMIT sends that row.
     - tests/cases/end_after_scrub, tests/unit/book_side, model/book_side.m
   * - DR-2. A short update waited behind a long message
     - A 100-byte update for BTC right after a 1,100-byte snapshot for ETH left 4.9 to 6.3 us after its last byte, because a one-byte lane finished ETH 6 us late.
     - serious
     - Lanes take two bytes per core cycle (150 MB/s), faster than the wire.
     - tests/cases/short_behind_long
   * - DR-3. One scale per symbol could not hold common books
     - BTC at "43000.12" with quantity "0.00012" needs scale 5, which puts the price at 4,300,012,000, above 2^32-1, so every BTC message was rejected.
     - serious
     - Each symbol has its own price scale and quantity scale.
     - tests/cases/btc_scales, tests/unit/merge
   * - DR-4. The transmit FIFO defeated merging
     - With port P saturated and five symbols changing every microsecond, about 13 finished frames queued, some of them older states of one symbol, all about 17 us late.
     - serious
     - The builder starts a frame only while no complete frame waits in the frame FIFO.
     - tests/cases/saturated_publish, tests/unit/publisher
   * - DR-5. A message with no known symbol stopped the merge
     - A heartbeat such as {"event":"heartbeat"} never became releasable, and every later message waited behind it until the port buffers overflowed.
     - serious
     - Such a message is counted by its end status and retired in order.
     - tests/cases/heartbeat_unknown, tests/cases/message_rejects, tests/unit/merge
   * - DR-6. A one-sided reset broke the dual-clock FIFOs
     - Port A's clock stopped mid-frame and the rx_a reset rewound the write pointer, so the core read old bytes as a header and port A stayed dead.
     - serious
     - FIFO pointers clear only at power-on and step by one, an interrupted frame is closed with an aborted status, E is relearned only from a good frame, and cut publish frames are queued again.
     - tests/cases/clock_stop, tests/cases/reset_rx_a, tests/cases/reset_rx_b, tests/cases/reset_core, tests/cases/reset_tx, tests/unit/feed, tests/unit/arbiter
   * - DR-7. A rejected number left its message partly applied
     - The eighth of ten bid prices had more fraction digits than the scale, after the first seven had already reached the book.
     - serious
     - The open message is built in a working row and reaches book RAM only at the COMMIT of a good message, as R2-4 states.
     - tests/cases/reject_mid_message, tests/cases/number_rejects
   * - DR-8. The snapshot request went out on a dead link
     - With A's cable pulled the PHY kept RXC at 25 MHz, A never went down, and every request after a gap on B went through A.
     - serious
     - A port is up only when its clock has the right frequency and the PHY's in-band status reports a 1000 Mb/s full-duplex link. Requests alternate between the ports that are up.
     - tests/cases/pulled_cable
   * - DR-9. Gaps acted ahead of the messages still in the lanes
     - A snapshot for X taken before gap G2 was still in a lane when G2 was declared, and on being applied it cleared the mark that G2 should have left.
     - serious
     - The open message is abandoned at a gap, a gap marker enters message order, stale marks are set and cleared in message order, and orphan continuation frames are dropped and counted.
     - tests/cases/fragment_gap, tests/unit/arbiter, model/arbiter.m
   * - DR-10. A dense update overran the book side
     - A 256-byte update with 35 bid levels took about 2,150 ns at one level every four cycles.
     - serious
     - Operations within one open row issue two cycles apart.
     - tests/cases/dense_update, tests/unit/book_side
   * - DR-11. A symbol key after the levels broke 2 us
     - With the symbol last and one-byte lanes, ten levels waited for the message end and took 2,299 ns.
     - serious
     - With DR-2 and DR-10 the worst 256-byte message, 40 levels with the symbol last, meets the 2 us target (Feed handler specification, Latency).
     - tests/cases/symbol_last_worst
   * - DR-12. A pop and a message end raced
     - The builder cleared X's pending state while a message end for X was being written, and X was not queued again.
     - minor
     - Message ends and builds share one pipeline, and a record write after a build queues the symbol again.
     - tests/unit/publisher, tests/cases/saturated_publish
   * - DR-13. Idle was not defined
     - A 256-byte message followed at once by a 60-byte message gave the second more than 2 us, because the first publication held the port.
     - minor
     - Idle is defined and the arithmetic recorded (Feed handler specification, Idle publish port).
     - tests/cases/consecutive_sides, tests/cases/saturated_publish
   * - DR-14. A double-bit error found by a scrub was never published
     - Y was cleared and marked stale, but its record kept the old bids and nothing was published.
     - minor
     - A scrub that finds a double-bit error reports the symbol, and the merge runs a scrub-clear unit that publishes the cleared side.
     - tests/cases/ecc_errors, tests/unit/book_side, tests/unit/merge, model/book_side.m
   * - DR-15. The book side's LUTs were underestimated
     - The Hsiao matrix has 216 ones per word, and decode, correction, encode, compares and muxes come to about 11,800 LUTs per side.
     - minor
     - The budget is 12,400 per side with the floor word, and the stall-and-retry fallback is named.
     - out-of-context run of the book side, full synthesis
   * - DR-16. The EBR count left out the transmit FIFOs
     - The publish FIFO was missing from the EBR total.
     - minor
     - All FIFOs are counted, 169 of 208 with the floor words.
     - full synthesis (stat)
   * - DR-17. The snapshot size limit assumed a quiet feed
     - A long snapshot arriving with traffic behind it could overflow the port buffers while a slow lane parsed it.
     - minor
     - With lanes faster than the wire the port buffers no longer fill. Levels stream into the working row once the symbol and type are known, and only a message that fills the 1,024-level output buffer before then is abandoned.
     - tests/cases/long_messages, tests/cases/short_behind_long
   * - DR-18. The first latency step was mis-added and the measured byte undefined
     - The budget's first step did not match its parts, and the end point could be read as the preamble or the address.
     - minor
     - The budget is recomputed and measured to the first destination-address byte.
     - tests/cases/symbol_last_worst
   * - L-1. A late register acknowledge could answer the wrong access
     - No worked case.
     - minor
     - Every register handshake carries a transaction tag, and an acknowledge with an older tag is ignored.
     - tests/cases/reset_rx_a, tests/cases/reset_rx_b, tests/cases/reset_core, tests/cases/reset_tx
   * - L-2. A symbol enabled during traffic had no defined book
     - No worked case.
     - minor
     - Enabling a symbol clears both sides and marks it stale in message order.
     - tests/cases/heartbeat_unknown, tests/unit/merge
   * - L-3. A message could fill the output buffer before its symbol was known
     - No worked case.
     - minor
     - Such a message is abandoned rather than held.
     - tests/cases/long_messages
   * - L-4. A scrub report window holds one message, not two
     - The case written for the window asked for two messages of the symbol between a scrub's double-bit report and its scrub-clear unit, which the merge's order cannot give.
     - minor
     - The merge takes a report at its next return to idle, before any message, and issues nothing between the take and the scrub-clear unit, so at most one message falls in the window at any feed rate (specification, Book RAM errors). The case asks for that one.
     - tests/cases/scrub_report_messages
   * - R2-1. One corrupted sequence number discarded the feed
     - A frame whose sequence number was corrupted upward and whose FCS failed sat at a head above E, and the arbiter jumped E to it and dropped every frame below.
     - serious
     - A head counts toward a gap only after its status shows a good FCS, and a head with a bad status is dropped whatever its sequence.
     - tests/cases/corrupted_sequence, tests/cases/arb_corrupt_new_message, tests/unit/arbiter, model/arbiter.m
   * - R2-2. An update behind a large snapshot missed 2 us
     - An update arriving just behind a large snapshot, with the publish port idle, waited for all the snapshot's levels to be applied after the snapshot ended.
     - serious
     - Levels are applied to the working row as their frames pass the FCS, and book RAM is written at COMMIT.
     - tests/cases/short_behind_long
   * - R2-3. Deletes after dropped levels gave a wrong top five
     - After levels were dropped from a full side, later deletes moved levels up into the top five that were no longer the true ones, and the symbol was not stale.
     - serious
     - Each side keeps a floor word, sets at or beyond the floor are refused, a side with a floor and fewer than five levels marks the symbol stale, and a snapshot resets the floor.
     - tests/cases/truncation_deletes, tests/unit/book_side
   * - R2-4. A rejected number left earlier levels in book RAM
     - The scaler rejected a number after earlier levels of the message had already changed book RAM.
     - serious
     - The message is applied to a working row, RAM is written only at COMMIT, and a reject aborts the row.
     - tests/cases/reject_mid_message, tests/unit/book_side, model/book_side.m
   * - R2-5. Side results reached the publisher out of message order
     - A bid result of one message and an ask result of the next arrived in the wrong order, and one record got the wrong pair of sides.
     - serious
     - The merge sends one token per message in order, and the publisher takes each side's results in commit order.
     - tests/cases/consecutive_sides, tests/unit/publisher
   * - R2-6. Asynchronous domain resets could corrupt FIFO pointers
     - A domain reset asserted asynchronously could catch a Gray pointer or a synchronizer mid-change and leave the two sides of a FIFO disagreeing.
     - serious
     - Domain resets are asserted and released synchronously, and only the power-on reset is asynchronous.
     - tests/cases/reset_rx_a, tests/cases/reset_rx_b, tests/cases/reset_core, tests/cases/reset_tx, tests/cases/clock_stop, tests/unit/feed
   * - CR-1. The book loop could not close at 75 MHz as built
     - The update stage ran from ``update_equal`` through a 24-input OR into the insert, replace and delete decisions and the neighbour mux, and ``row_zero`` and ``take_any`` drove the enables of 1,800 row bits, so the side reached 49.3 MHz alone against a need of about 111 MHz.
     - serious
     - The side issues a SET every two cycles through registered compare, select and update stages, the compare flags corrected for the op in the update stage, with per-word selects in two copies and every block RAM output registered. The side is floorplanned against its own block RAM row. It estimates 80.0 MHz alone after placement; 115 MHz routed alone is not yet shown (README, known issues).
     - tests/unit/book_side, tests/unit/book_smoke, runs/ooc records
   * - CR-2. The latency budget did not close with the measured unit delays
     - A fourth-probe name and a scrub colliding with the OPEN added about 93 ns to a table that already summed to 2,152 ns with the lane's and merge's measured cycles.
     - serious
     - The worst case now uses a fourth-probe name, a colliding scrub and a single-bit error in the message's own row, and the table is rebuilt from the RTL's cycle counts.
     - tests/cases/worst_latency_scan_0 to _2 (1,998 ns at worst), doc/spec.rst Latency
   * - CR-3. A scrub or a single-bit error held the OPEN past 2 us
     - A scrub of Y with a single-bit error started just before the OPEN of X delayed it by 30 cycles (2,214 ns), and an error in X's own row took a 27-step rotation (2,174 ns).
     - serious
     - An op reaching the head abandons a scrub that has not written back, which is retried later, and the first bad word is corrected by a shared decoder at nine read taps in 4 to 7 cycles.
     - tests/cases/worst_latency_scan_0 to _2, tests/unit/book_side
   * - CR-4. The arbiter declared a gap over a good frame in a down port's buffer
     - E = 1000, B's copy of 1000 fails its FCS, A's good copy arrives whole and A's link then drops: A's frame was no longer usable, a gap was declared on B's 1001 and every symbol turned stale.
     - serious
     - A down port's buffer is read whatever its link state, a transfer whose status is good is never aborted, and a down port counts toward a gap only once its reader has been idle with nothing readable for 8 cycles.
     - tests/cases/down_port_buffer, tests/unit/arbiter, model/arbiter.m
   * - CR-5. A reset of the control domain alone could not happen
     - The control reset came only from power-on, and had it been asserted it would have requested every other domain's reset.
     - minor
     - ``CONTROL`` bit 4 resets the SPI target, register hub and MDIO master alone; clock monitors, reset requests and configuration are cleared only at power-on.
     - tests/cases/reset_ctrl, tests/unit/ctrl, tests/four_state
   * - CR-6. The merge rate claim was the book side's
     - A single-level message takes 7 core cycles through the merge (10 with a fourth-probe name), not 4.
     - minor
     - The specification states the merge's own rate against the wire's message rate (1.3 million a second per port sustained, one frame per datagram).
     - tests/unit/merge
   * - CR-7. An error found at an OPEN whose message aborts was counted again
     - The corrected row was never written back, so CORRECTED or DOUBLE_ERRORS and the interrupt repeated at every later OPEN of the symbol.
     - minor
     - A row corrected at an OPEN is written back to book RAM in the next cycle, before any SET changes the working row.
     - tests/cases/abort_after_correction, tests/unit/book_side
   * - PR-1. The book bands did not fit where the plan put them
     - Each block RAM row has 11 logic rows on either side before the next DSP or block RAM row, about 10,800 LUT sites, against about 11,500 cells of a side, and the 35 rows between two bands on one side only hold about 32,500 sites against 42,600 cells of the other units.
     - serious
     - Each band straddles its block RAM row, every slice is held to the columns of its own pair, the lanes and merge use the rest of each band, and the placement check fails on a slice cell outside its region, a block RAM off its site or a region filled above 80 %.
     - flow/floorplan.py, flow/floorplan_check.py, doc/physical.rst Floorplan
   * - PR-2. The correction path had no cycle count and could break 2 us
     - A syndrome chain registered at every slice would take the floor word about 18 cycles to correct, and the worst message would come to about 2,092 ns.
     - serious
     - The chain is registered once per group of six slices, carries the first pending word with its syndrome, and runs from the staging. A corrected word releases the head at most 8 cycles after the load in every position, and the worst latency case puts its error in word 1, the slowest.
     - tests/unit/book_side, tests/cases/worst_latency_scan_0 to _2, doc/microarchitecture.rst Errors and scrubs
   * - PR-3. Correction inside every slice cost about 1,700 cells per side
     - A 72-bit XOR in each of the 25 slices adds a LUT per row bit and takes the card from 81 % to about 85 %.
     - serious
     - Only the nine taps XOR a mask, and a word beside a tap is swapped onto it through the neighbour paths and back. The nine-tap read multiplexer and the 25-step injection rotation are gone.
     - tests/unit/book_side, tests/unit/book_smoke, flow/unit_cells.py
   * - PR-4. The side's out-of-context figure is not the card's
     - The units that route at 105 to 121 MHz alone estimate 40 to 54 MHz in the card, so a figure of the side alone cannot close the core clock.
     - serious
     - The side alone must route at 100 MHz or better with the card's sites and regions, and only the routed card is taken for the core clock.
     - runs records of the side out of context and of the full card
   * - PR-5. The plan's book side operations were out of date
     - An END op and a scrub result sent to the publisher unasked would have paired every later bid publication with the wrong message.
     - serious
     - A result comes only from COMMIT in message order, and a scrub's double-bit error is reported to the merge, which runs OPEN, COMMIT and a scrub-clear token. A double-bit error at an OPEN whose message aborts is reported the same way.
     - tests/cases/scrub_report_messages, tests/cases/abort_double_error, tests/unit/book_side
   * - PR-6. Feed B's port buffer was planned in the block RAM row at 70
     - The buffer would sit 17 to 23 rows from its pins in a receive domain with 2.0 ns of slack.
     - minor
     - Both port buffers are placed at the left end of the block RAM row at 46, beside their banks.
     - flow/floorplan.py
   * - PR-7. The list of signals crossing slices was short
     - The RAM addresses and enables, the used flags and the floor flag crossed slices without being listed.
     - minor
     - The microarchitecture note lists every signal that crosses slices, with its copies.
     - doc/microarchitecture.rst Slices
   * - PR-8. One enable copy per group would drive about 430 flops
     - A group copy of a stage enable reaches six slices of 72 bits.
     - minor
     - The stage, prefetch-clear and load enables are registered again inside every slice, one copy per half word.
     - rtl/book_slice.sv
   * - BP-1. The named savings did not reach the budget
     - The card had to lose about 5,400 of 70,555 packed cells to reach 78 %, and most of the items named for it saved no packed logic cell: a block RAM output register and the prefetch flop are flops, and the lanes' key tables were counted as two cells per DPR16X4 instead of six.
     - serious
     - The budget counts nextpnr's packed logic cells with a DPR16X4 as six. The lanes match keys by hash lookup in block RAM, the merge counters and the port status FIFOs moved to block RAM, the scalers use block multipliers, and the arbiter and merge were accounted by function. Every saving was measured by a trial synthesis of its unit.
     - flow/unit_cells.py --pack, the README unit table
   * - BP-2. At 78 % the band partition broke the 80 % limit outside the bands
     - With each whole side inside its band at 75 %, the other units would fill the remaining rows to 81 to 85 %.
     - serious
     - A band holds only its side's slices, and the side's control sits outside it. The regions are derived from the packed counts by a generator, and the placement check fails on any cell of another unit inside a band.
     - flow/floorplan_plan.py, doc/floorplan_table.rst, tests/unit/floorplan_check
   * - BP-3. The control's columns in each band were over 90 % full
     - The control region in the middle columns of a band also held slices 8 to 16, about 6,100 LUTs on 6,664 sites.
     - serious
     - Each side's control has its own region in the rows next to its band, and the check limits every region to 80 % and each band to 75 %.
     - flow/floorplan_check.py, tests/unit/floorplan_check
   * - BP-4. A decision taken a cycle ahead missed a host injection arm
     - An arm written at the end of the cycle that decides the stage turned a COMMIT into an injected commit while the next symbol was staged, and the fix engine wrote both rows' words at one address.
     - serious
     - Every input of an early decision is taken a cycle earlier. An arm acts one cycle after its write sets the armed flag, two cycles after the write cycle, so the decisions have always seen it, and the prefetch valid and scrub load and abandon flags move with the decision.
     - tests/unit/book_side (arm in each cycle around a COMMIT), model/book_side.m
   * - BP-5. A corrupted first frame could lose the good copy
     - After a core reset, a first frame with a corrupted sequence and a bad FCS made the other port's good copy a duplicate, and the frame was lost on both ports with nothing counted.
     - minor
     - While E is provisional the other port's frames are held at their head, and a failed first frame leaves E unknown again.
     - tests/cases/start_corrupt_sequence, tests/cases/start_held_copies, tests/unit/arbiter, model/arbiter.m
   * - BP-6. The report store waited at the OPEN
     - The OPEN has left the head before its syndromes are known, and a report is needed only if the message aborts.
     - minor
     - An ABORT that needs a report waits at the head while the store is full, and every report is kept until its symbol's scrub-clear unit opens.
     - tests/unit/book_side, tests/cases/abort_reports_two, tests/cases/abort_reports_three, model/book_side.m
   * - BP-7. A block RAM output register needs the 36-bit shape
     - A 72-bit word needs the 512 by 36 pseudo-dual-port shape for its output register, and the register would start the syndrome path at the block RAM's pins.
     - minor
     - The item was dropped from the budget, and the read stage stays in fabric flops.
     - flow/unit_cells.py
