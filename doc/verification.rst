Verification
============

The top-level testbench replays a stimulus file at the pins of ``fh_top`` and writes what it sees to an observation file. The Python reference model reads the same stimulus, computes what the card must do, and the checker compares the two. The testbench itself holds no expected values, so every rule lives once, in the model.

Unit testbenches sit beside their units under ``tests/unit`` and check a unit against the same rules through its internal streams.

Stimulus file
-------------

A case is a folder under ``tests/cases`` holding ``stim.txt``, written by the case generator. Each line is one command, and ``#`` starts a comment. Times are in picoseconds from the release of ``board_rst_n``. Bytes are written as two hex digits each, without separators.

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``period <a|b|p|osc> <ps>``
     - clock period of receive clock A, B, P or the 25 MHz oscillator (defaults 8000, 8000, 8000, 40000)
   * - ``spi <t> w <addr> <data>``
     - SPI write of ``data`` (hex) to word address ``addr`` (hex), started at t or 400 ns after ``spi_cs_n`` rose at the end of the previous SPI transaction, whichever is later
   * - ``spi <t> r <addr>``
     - SPI read, logged as a ``reg`` line
   * - ``spigap <ps>``
     - the next ``spi`` line waits ``ps`` instead of 400 ns after the previous transaction
   * - ``spibytes <n>``
     - the next ``spi`` line raises ``spi_cs_n`` after ``n`` of its 14 bytes, so a write with at least 7 bytes is issued and nothing is logged for it
   * - ``scrubwindow <bid|ask> <sym> <n>``
     - the case aims at ``n`` messages of symbol ``sym`` reaching that side between a scrub's double-bit report of the row and its scrub-clear unit, which the testbench asserts
   * - ``frame <a|b> <t> <bytes>``
     - Ethernet frame from the destination MAC through the FCS; the testbench sends seven preamble bytes and the SFD first, starts no earlier than t, and keeps at least 12 idle byte times after the previous frame on that port
   * - ``link <a|b|p> <t> <up|down>``
     - in-band status between frames from t on (link up at 1000 Mb/s full duplex, or link down)
   * - ``clock <a|b> <t> <run|stop>``
     - receive clock stops (held low) or runs again from t
   * - ``clock <a|b> <t> <ps>``
     - receive clock period from t on
   * - ``board <t> <ps>``
     - ``board_rst_n`` held low from t for ``ps``
   * - ``hold <a|b> <t>``
     - from t the port starts no frame until its receive reset has been asserted and released, and its next frame then starts in the first receive cycle after the release
   * - ``end <t>``
     - the simulation stops at t

Observation file
----------------

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``sent <a|b> <index> <t> <period>``
     - frame ``index`` (its order among the stimulus frame lines, from 0) put its first destination-address byte on the pins at t, and each later byte followed one period after the one before
   * - ``pub <t> <bytes>``
     - frame seen on port P, destination MAC through FCS, t the time of its first destination-address byte
   * - ``req <a|b> <t> <bytes>``
     - frame seen on the transmit pins of feed port A or B
   * - ``commit <bid|ask> <t> <sym> <w0> ... <w24>``
     - one book commit seen on the monitor outputs, 25 words of 72 bits in hex, level 0 first and the floor word last
   * - ``reg <t> <addr> <status> <data>``
     - answer to an SPI read, t the time at which ``spi_cs_n`` rises
   * - ``reg <t> <addr> <status> write``
     - an SPI write that ended with a status other than done
   * - ``reset <rx_a|rx_b|core|tx|ctrl> <t_held> <t_released>``
     - one reset of a domain after power-on, as the first clock edge with the domain's reset asserted and the first with it released
   * - ``pin <irq_n|phy_a_rst_n|phy_b_rst_n|phy_p_rst_n> <t> <level>``
     - the level of a status or reset pin at the release of ``board_rst_n`` (t = 0) and at each change
   * - ``mdio <a|p> <t_start> <t_end> <st> <op> <phy> <reg> <ta> <data> <edges> <unknown>``
     - one whole management frame on the feed (``a``) or publish (``p``) bus, from the rising MDC edge of its first preamble bit to that of its last bit, with the fields as sampled on rising edges, the MDC edges the other bus saw meanwhile, and whether MDIO was unknown at an edge
   * - ``mdio <a|p> <t_start> <t_reset> cut <bits>``
     - a frame in progress when the control domain was reset, with the bits it had reached
   * - ``mdc <a|p> <edges> <period> <t> <high> <t> <low> <t>``
     - the rising MDC edges of a bus and its shortest period, high time and low time with where each was seen, -1 where none was measured
   * - ``mdcframe <a|p> <period> <t>``
     - the shortest MDC period inside a frame of that bus
   * - ``mdioidle <t_held> <t_released> <mdc_high> <driven>``
     - one control reset, the ``ctrl`` cycles of it with either MDC high, and those of it and the 1 us after it with either MDIO driven by the card (``-`` where the build cannot see the drive)
   * - ``scrub <bid|ask> <sym> <t_report> <t_taken> <t_clear> <messages>``
     - one scrub double-bit report: the side raising ``scrub_dbe_valid``, the merge taking it, its scrub-clear token, and the OPENs of the symbol that reached the side before the merge took it
   * - ``assert <name> <pass|fail|skipped> ...``
     - the outcome of a testbench assertion, ``irq_registered`` in every run and ``scrubwindow`` for each ``scrubwindow`` line of the case

The testbench pulls ``spi_miso`` up, as the host does, so a transaction that the card ignores after a control reset reads 0xFF in the status byte and all ones as data, and an ignored write shows as ``reg <t> <addr> ff write``.

Both management buses are pulled up and carry clause 22 PHY models: PHY A at address 1 and PHY B at address 2 on the feed bus, PHY P at address 3 on the publish bus. A model samples MDIO on the rising MDC edge and drives a read answer 300 ns after the rising edge that ends the bit before, the slowest that clause 22 allows. It starts a frame at any start bit that follows 32 ones, so the preamble of the next frame drops a frame that was cut short. While its reset pin is low it ignores the bus. Register r of the PHY at address n holds n x 0x1000 + 0x0C00 + r after its reset, and a write changes it until the PHY is reset again. A read of an absent PHY, or of one held in reset, returns 0xFFFF.

Two assertions read internal signals, which a netlist flattens, so the netlist build (``TB_NETLIST``) leaves them out and logs them as skipped:

- ``irq_registered``: at every ``ctrl`` edge, ``irq_n`` after the edge equals the inverted OR of ``IRQ_STATUS`` and ``IRQ_ENABLE`` before it, so ``irq_n`` is a register one ``ctrl`` cycle behind them.
- ``scrubwindow``: a scrub report of the named row must have at least the named number of OPENs of the symbol in it, counted as in the ``scrub`` line. The side marks the first OPEN of the symbol after the merge took the report as the scrub-clear unit, so the OPENs that reach it earlier belong to messages.

Book monitor writes are reported only for commits, never for scrubs or the reset sweep. A double-bit error found by a scrub is followed by a scrub-clear unit, whose commit is reported like any other.

Checks
------

- Every commit equals the model's row for that side and symbol after the message that caused it, in the same order on each side.
- Every publish frame has a good FCS and IPv4 checksum, and its record equals the model's record of that symbol after the message whose sequence number it carries, merged count included.
- Every ``reg`` answer that the case names is compared with the model's register, status and data included. Every write that the model expects to end with a status other than done (a time-out, no such address, or ignored after a control reset) must show as a ``reg ... write`` line, in the order of the writes, and no other write may.
- An address that the register map does not list reads as no such address with zero data, and a write to a read-only register completes and changes nothing (Feed handler interface, Register access).
- ``SENT_P``, ``SENT_A`` and ``SENT_B`` must count the frames that the testbench saw end on their port since the last ``tx`` reset, and ``CUT`` the frames of all three ports that a ``tx`` reset cut short, which are those with a bad FCS that end between 100 ns before and 500 ns after the reset is asserted. A frame that ends within 1 us of the read may be counted or not.
- Every control reset shows as a ``reset ctrl`` line, asserted 5 to 7 ``ctrl`` cycles after ``spi_cs_n`` rose at the end of its write and held for 16 cycles, and no other control reset may occur apart from that of a board reset. Because the testbench starts a queued transaction on a 10 ns step, the checker accepts either cycle count when the edge falls within 10 ns of a ``ctrl`` edge.
- ``MDIO_STATUS`` is cleared by a control reset and otherwise follows the transfers that ``MDIO_CMD`` starts. ``STATUS``, which the model does not follow, must read after a control reset exactly as at the last read before it, when no write to it, link or clock event, domain reset, gap or injection came between.
- ``IRQ_STATUS`` is modelled from its four sources: a gap, a double-bit error (at an OPEN whose result or report reaches the merge, or found by a scrub), a clock that stops or moves off frequency, and a change of link up as ``STATUS`` shows it (in-band status, clock good and receive reset, including the three links coming up after power-on). A bit stays set until a write of one clears it, and a core or control reset changes nothing.
- ``irq_n`` must be high while no enabled ``IRQ_STATUS`` bit is set and low while one is, outside the windows below, and the ``irq_registered`` assertion must pass.
- Each PHY reset pin must be the inverse of its ``CONTROL`` bit (8 to 10 for A, B and P): low from power-on, and changing only within 600 ns before to 500 ns after the model's effect time of each write that changes the bit.
- Every whole MDIO frame must carry start 01, the command's opcode, PHY and register, turnaround 10 on a write, the written data or the PHY model's answer, no unknown MDIO at a rising edge and no MDC edge on the other bus during it, and must start after its command. The frames of each bus must be exactly those of the commands that no control reset cut, in order, and a frame may be logged as cut only for a transfer that a control reset cut.
- On each bus the MDC period must be at least 400 ns and the high and low times at least 160 ns (IEEE 802.3 clause 22) at all times, including a bus switch and a control reset, and separately inside frames. Through every control reset MDC must stay low, and MDIO must stay undriven up to 1 us after it.
- A scrub double-bit report that a ``scrubwindow`` line names must pass its assertion.
- Every snapshot request carries the stale map, the last gap range and the next counter value, and goes out on a port that is up, alternating when both are. One must follow within 50 us of the map turning non-empty, and another within the request interval plus 50 us while the map stays non-empty.
- Every domain reset that the case requests over SPI or by a board reset shows as a ``reset`` line (a receive domain may show more, for a clock that stops or runs off frequency), and no publish or request frame starts while ``tx`` is held. The model places receive frames against the observed reset times.
- The latency target is checked for every message of up to 256 bytes, counted over all of its frames, that finds the publish port idle and whose publication merges no earlier change. It runs to the first destination-address byte of its publish frame from the later of the last WebSocket byte of the first good copy of the message's last frame at the feed pins and that of the first good copy of every earlier frame, the message's own earlier frames included, and including when the message waited in a port buffer. A message with a frame behind a gap is not held to the target. For a message whose last byte comes during the 512-cycle book sweep after a core reset it runs from 512 core cycles after the first core edge with the reset released, one cycle before the sweep ends, so the figure includes one cycle (13 ns) of the sweep. A message whose last byte comes while the core is held in reset is not held to the target.

The checker prints ``N passed, M failed`` and exits non-zero on any failure, on a missing file, and on a line it cannot parse.

Tolerances
----------

Where the specification leaves the card a choice, the checker accepts each outcome and notes the one it took.

- A double-bit error that an injection wrote at a COMMIT is found by the next OPEN of that row or by a scrub before it. The checker tries the OPEN and a scrub ahead of every later unit, with the scrub-clear unit up to two messages after the report, and keeps the run with the fewest failures. An error that nothing reads before the case ends leaves no trace, and ``DOUBLE_ERRORS`` of that side is not compared.
- A double-bit error found at the OPEN of a message that aborts is reported to the merge like a scrub's, and its scrub-clear unit follows the message, or one or two units later.
- A single-bit error can be corrected by a scrub instead of the OPEN. The corrected flag may then be clear, and ``CORRECTED`` may read one higher per injection when no OPEN of the row follows. The flag is required where the scrub walk cannot have reached the row between the commit that took the error and the OPEN: the walk restarts at row 0 at a core reset and reaches row k no earlier than 512 + 64 (k - 1) core cycles after the release.
- An error is counted once, at the first OPEN that reads it. When that OPEN belongs to a message that is rejected, the publication of the rejection and the one of the next message on the row may each carry the corrected flag or not.
- A commit that takes an injection may show the word with or without the mask.
- From 5 us before a ``tx`` reset to 150 us after it, a publication or request may be cut (bad FCS), a publication may repeat its record, merged counts and the publish frame counter are not compared, and the request counter may skip by up to two. A repeated record must carry the snapshot, corrected and rejected flags of the publication it repeats, and a publication in the window may carry those of the previous publication of its symbol besides its own, because a symbol queued again keeps the flags of the frame it lost.
- An ``IRQ_STATUS`` bit may be set anywhere in a window around the model's time for its event: 2 us before to 4 us after a gap, 1 us before to 12 us after the unit that finds a double-bit error (from the injection or the unit before for a scrub), up to 2 us after a clock stops, up to 5 us after it moves off frequency, up to 14 us after a link change or a clock that runs again, 1 us before to 2 us after a receive reset is asserted or released, and up to 20 us after power-on for the links coming up. A write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` takes effect within 1 us of the model's effect time. A bit whose event window overlaps a clearing write may read either way until it is cleared again, and ``irq_n`` may change only inside these windows.
- A lane's ``MESSAGES`` count may read any value. Frames taken ahead and the empty units that fill the lanes they skip move units between lanes by arrival timing that the model does not follow (Feed handler specification, Frames ahead), so the read has only to answer. ``ROLLBACKS`` is not compared either.
- In the same window around a core reset, a publication or request may belong to either side of the reset, and where the windows of several resets overlap, to any epoch between them. A feed frame in transfer when the reset comes may be lost or taken whole after it, so ``ACCEPTED``, ``CONTROL_FRAMES`` and ``DUPLICATES`` may read one higher.
- A request may carry any stale map that the model had within the 50 us before it.
- ``CLOCK_COUNT`` may read one count either side of the edges in 64 ``ctrl`` periods rounded down or up, because a gate synchronizer can take its toggle one monitored edge late at either end of the window. It is compared only from 200 ``ctrl`` cycles after a change of the clock or a board reset, and not for a receive clock whose three periods reach 32 ``ctrl`` cycles (below about 2.4 MHz).

Tests of the changed architecture
---------------------------------

These tests cover the findings of the review of the changed architecture, the counterexamples of the book-side model, the domain resets and the MDIO master. Results are from ``make top`` and the unit scripts on the RTL of commit 31e99ea, where each failing test was listed in ``tests/known_misses.txt``. The current results are in the README.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - Test
     - Contents
     - Finding
     - Result on 31e99ea
   * - ``down_port_buffer``
     - B's copy of frame E fails its FCS and is padded so that it ends last, A's good copy arrives whole behind it, and A's link drops before B's copy ends. Frame E must be taken from A's buffer with no gap and no stale symbol.
     - CR-4
     - fails, a gap is declared over the frame and both symbols turn stale
   * - ``worst_latency_scan_0`` to ``_2``
     - The 254-byte update with 39 levels and its symbol key last, on a name found at its fourth probe, with a single-bit error injected into its own row at the commit before it, in word 1 and in every twelfth variant in the floor word (24). 108 variants step the arrival by one byte time (8 ns) across one 64-cycle scrub period, so that in some of them a scrub of another symbol starts in the cycle before the OPEN.
     - CR-2, CR-3
     - fails, 107 of the 108 variants take 2,190 to 2,262 ns against 2,000
   * - ``abort_after_correction``
     - A single-bit error in BTC's bid row is read by the OPEN of a message rejected mid-message, and then by two good messages. ``CORRECTED`` must read 1 after each.
     - CR-7
     - fails, reads 2 after the next message
   * - ``book_forward_xyx``
     - Three rounds of X, Y and X single-level messages held behind a 150-level message on the other side, so that they reach one side at the merge's own rate.
     - book-side model
     - passes
   * - ``scrub_after_commit``
     - A core reset starts the scrub walk at index 0, and 16 variants step a commit of index 4 in 24 ns steps from 12 cycles before its scrub to 11 cycles after, followed by a message that reads the row back.
     - book-side model
     - passes
   * - ``scrub_report_messages``
     - After a core reset, a double-bit error in Y's bid row is found by the scrub walk while the merge applies 150 ask levels of a message on Y, so that the message's bid OPEN and the next message on Y follow the report. The ``scrubwindow`` assertion asks for two messages between the report and the scrub-clear unit.
     - book-side model
     - passed on 80bc082 without reaching the window, see below
   * - ``delete_best_of_two``
     - Deletes of the best of two levels on each side, alone and with a set in the same message, three microseconds apart and back to back.
     - book-side model
     - passes
   * - ``reset_rx_a``, ``reset_rx_b``
     - As before, and the reset port holds its frames from just after the assertion, so that its next frame starts in the first receive cycle after the release. ``WRITTEN`` and ``ABORTED`` of the port are read at the end.
     - 
     - pass
   * - ``reset_core``
     - As before, and three messages arrive while the core is held, to wait in the port buffers for the release.
     - 
     - passes
   * - ``reset_tx``
     - As before, and the last update arrives while ``tx`` is held, so that its publication is pending at the release.
     - 
     - passes
   * - ``tests/unit/merge``, merge rate
     - Single-level messages on alternating symbols with sides that take an op in every cycle, with first-probe and fourth-probe names. The merge must take at most 7 cycles per message with first-probe names and 10 with fourth-probe names, its rate in the specification (Rates).
     - CR-6
     - passes on 1fb9ff3, 7 and 10 cycles per message
   * - ``tests/unit/mdio``
     - Writes and reads against a clause 22 PHY model that answers 300 ns after the rising MDC edge: preamble, start, opcode, addresses, turnaround, data, an absent PHY, a start while busy, a reset mid-frame with a start in the first cycle after it, MDC period and high and low times, MDIO setup and hold. A run with the PHY answering one bit early must fail.
     - 
     - passes

Notes on these tests:

- The worst latency of the scan is 2,262 ns, in the variant whose OPEN meets a scrub that started just before it. The variants without that collision take 2,190 to 2,206 ns, of which the single-bit error in the row accounts for about 360 ns.
- At the merge's rate the second X of ``book_forward_xyx`` opens 11 cycles after the first X's COMMIT, whose write reaches the monitor 2 cycles after it. The case therefore stays outside the write latency at the pins, and the window itself is reached only by the book-side unit testbench.
- ``scrub_report_messages`` did not reach its window on 80bc082: the scrub of Y started one cycle before the first OPEN of Y and was abandoned, so that OPEN found the error and the checker passed the case on its default outcome. It now places the scrub of Y 150 cycles into the message's ask levels, and the ``scrubwindow`` assertion makes the window a check. The scrub walk is fixed by the core reset, but a change in the lane or merge latency moves the message, so the assertion fails if the timing drifts.

Register and control reset tests
--------------------------------

These tests cover the control reset alone (design review CR-5), the answers to addresses outside the register map, and the transmit counters. Results are from ``make top`` on 019b728 with the changes of this section.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - Test
     - Contents
     - Finding
     - Result
   * - ``reset_ctrl``
     - Three control resets (``CONTROL`` written with 0x10) while both feeds carry updates and publications flow. The write 400 ns after the first edge must be ignored with MISO undriven, and the accesses 1 us after the second and third edges (a read of ``REQUEST_INTERVAL`` and a write of ``SCRATCH``) must be served. ``MDIO_STATUS`` holds a finished MDIO read (0xFFFF) before and must read zero after. Control registers, the configuration of every domain, commits, publications and counters must be as without the resets, no other domain may be reset, and a new MDIO read must then complete.
     - CR-5
     - passes, 579 checks
   * - ``registers_unmapped``
     - Reads and writes of addresses that no block owns and of unlisted offsets in the feed port, transmit and arbiter windows, which must end with no such address and zero data. Writes to twelve read-only registers, which must complete and leave them as the model has them.
     - 
     - passes, 132 checks
   * - ``registers_unused_offsets``
     - Reads and writes of unlisted offsets in the control, lane, merge, publisher and book side windows, and of words 5 to 7 of key-table entries and symbol-table slots, which must end with no such address.
     - 
     - passes, 109 checks (``make top`` on d68327e once the units leave unlisted offsets unanswered). It failed 22 of 102 checks before, with the done status on each.
   * - ``basic_traffic``, ``saturated_publish``, ``reset_tx``, ``saturated_tx_reset``
     - As before, and ``SENT_P``, ``SENT_A``, ``SENT_B`` and ``CUT`` are read at the end. ``basic_traffic`` also reads 0x0A00, which no block owns.
     - 
     - pass

Notes on these tests:

- The reads of 0x000C, 0x0516, 0x0520 and 0x0713, which ``registers_control`` and ``registers_core`` made expecting the done status with any data, moved to ``registers_unused_offsets`` once the rule for unlisted offsets was written.
- The first access after a control reset starts 1 us (25 ``ctrl`` cycles) after ``spi_cs_n`` rose, the wait that the specification asks of the host and one cycle past the 24 from which it promises service. The card decides at the falling edge of ``spi_cs_n``, but the access itself reaches the register hub about 5 us later, after the address bytes.
- With 14-byte transactions a control reset cannot cut an MDIO transfer short at top level: a transfer takes 30.72 us, and the reset comes at the end of the following SPI transaction, at least 34 us after the transfer starts. ``mdio_transfers`` stops both transactions after byte 7 (``spibytes 8``), so the reset comes about 15 us into the transfer.
- ``irq_n`` and the PHY reset pins are observed since ``interrupts`` and the pin checks were added, and hold through the resets of ``reset_ctrl``.

Status pins, management buses and later promises
------------------------------------------------

These tests cover the interrupt pin and the PHY reset pins, the MDIO master through the register map, and four rules that the specification gains: the scrub-clear unit after a double-bit error found at an aborted OPEN, the flags of a symbol queued again after a ``tx`` reset, the latency of a message that arrives during the book sweep, and the window between a scrub's report and its scrub-clear unit. Results are from ``make top`` on 80bc082 with the changes of this section, where each failing case was listed in ``tests/known_misses.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Test
     - Contents
     - Result on 80bc082
   * - ``interrupts``
     - A gap with only the double-bit error enabled, then the gap enabled and cleared, a core reset after that one gap, the PHY reset pins alone and together, a double-bit error, link B down and up, and B's receive clock stopped. ``IRQ_STATUS`` is read after each source and ``irq_n`` is compared throughout.
     - passes, 177 checks
   * - ``mdio_transfers``
     - With the oscillator 100 ppm fast (39,996 ps), writes and reads on both buses, a read of an absent PHY, PHY B read while held in reset and after it, and a write on each bus cut short by a control reset, followed by a read of the same register. Traffic runs throughout.
     - fails 6 of 294 checks: the shortest MDC period inside frames is 399.96 ns on each bus, and the bus switch leaves a 40 ns high pulse and a 240 ns period on the publish bus and 120 ns and 320 ns on the feed bus. The frames, the cut transfers and the buses after them are as the model has them.
   * - ``abort_double_error``
     - A double-bit error in BTCUSD's bid row found by the OPEN of a message with a rejected number, and one in ETHUSD's ask row found by a message with a JSON error, each followed by a good message.
     - fails 8 of 116 checks: no scrub-clear commit or publication of the cleared side, ``SCRUB_CLEARS`` reads 0 against 2 and ``IRQ_STATUS`` lacks bit 1
   * - ``requeue_flags``
     - After a core reset, seven rounds of eight ask updates, then an update of symbol 511 that reads a single-bit error, a rejected message and a snapshot, with a ``tx`` reset stepped by 800 ns from round to round across their publications.
     - fails 6 of 353 checks: the corrected flag is lost twice, the rejected flag three times and the snapshot flag once
   * - ``sweep_messages``
     - Three core resets, each with a snapshot whose last byte comes 5 %, 50 % and 95 % of the way through the sweep.
     - fails 1 of 120 checks: the first two are published 477 and 480 ns after the end of the sweep, the third 2,290 ns after it
   * - ``scrub_report_messages``
     - As above, with the ``scrubwindow`` assertion for two messages.
     - fails 1 of 104 checks: one message reaches the side between the report and the scrub-clear unit

Notes on these tests:

- The merge takes a pending scrub report in ``ST_IDLE``, ahead of the next message, and it passes through ``ST_IDLE`` after every unit. Only a message that the merge has already started when the report rises can reach the side before the scrub-clear unit, so ``scrub_report_messages`` cannot reach two with this merge. The book-side model lets the merge take the report after any number of units, which is where the window of two comes from.
- The third snapshot of ``sweep_messages`` took 2,654 ns from its last byte. The latency probe showed 75 core cycles in the arbiter and 71 in the lane after the frame end, against 7 and 9 for a later message, because the arbiter of 80bc082 learned E only from a frame whose status was good, so the first frame after a core reset was not cut through. The two earlier snapshots hide this inside the sweep.
- ``abort_double_error`` and ``requeue_flags`` test rules that the RTL of 80bc082 does not have yet, and ``mdio_transfers`` the slower MDC and the bus switch between transfers. The model's transfer length (``MDIO_CYCLES`` in ``tests/model/fhmodel/card.py``) must follow the new MDC divider, or the ``MDIO_STATUS`` reads close to a transfer's end will differ.
- The corrected flag is certain in ``requeue_flags`` only in the rounds that end before the scrub walk can reach row 511 (442 us after the core reset's release), and optional after that.

Each new check was seen to fail on a bad input and then restored:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - ``IRQ_STATUS`` and ``irq_n`` against the model
     - ``rtl/arbiter.sv`` in a copy, with ``gap_toggle`` cleared by ``rst_core`` again (``tests/mutants/top_cases.sh``)
     - ``interrupts`` fails 5 checks: ``IRQ_STATUS`` reads 1 after the core reset and ``irq_n`` falls during it. ``reset_core`` still passes.
   * - ``irq_registered``
     - ``rtl/ctrl_regs.sv`` in a copy, with ``irq_n`` taken straight from the status and enable bits
     - ``interrupts`` fails, 10 of 48,235 cycles wrong. ``basic_traffic``, which never changes ``irq_n``, passes.
   * - ``scrubwindow``
     - the case of 80bc082 with a ``scrubwindow bid 22 2`` line, and with ``1``
     - both fail with no report (the scrub is abandoned). The retuned case with ``1`` passes.
   * - PHY reset pins, MDIO frames, MDC timing, MDIO through a control reset, repeated flags after a ``tx`` reset, latency after the sweep
     - observation lines changed in ``tests/model/test_interface.py``: a pin change 3 us late, wrong read data, a frame for a cut transfer, a 399.96 ns period, a 40 ns high time, MDC edges on the other bus, MDIO driven after a control reset, a repeat without its snapshot flag, a publication 2.5 us late after the sweep
     - each fails with its own message, and the unchanged observations pass
   * - the latency report's 2 us check
     - ``tests/top/latency_report.py`` on ``sweep_messages``
     - exits 1 with ``over 2000 ns: case sweep_messages, seq 1006``

Book side decisions a cycle ahead and the report store
------------------------------------------------------

The book side control now decides the load, the stage and the prefetch clear a cycle ahead and sends them through the group registers, so a host arm of ``INJECT_WORD`` reaches the COMMITs a cycle later than before (design review BP-4). The side also keeps every double-bit report until the scrub-clear unit of its symbol opens, and an ABORT whose report finds the store full waits at the head. ``tests/unit/book_side`` gains four phases for these rules, and the book-side model follows the new timing and the store.

Unit cases
~~~~~~~~~~

The phases run in every run of ``tests/unit/book_side/run.sh``, on both sides and both seeds. They see the queue head and the RAM write port through the probes that the testbench already had, and nothing else inside the side.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Phase (check)
     - Contents
   * - ``phase_inject_arm`` (``inject_arm``)
     - A row of another symbol is held open, so that no scrub runs. Its COMMIT and three single-level messages on x, y and z then enter back to back, so that y and z follow at the four-cycle rate and each OPEN is staged behind the COMMIT before it. ``INJECT_WORD`` is armed with a single-bit mask in one cycle from 6 cycles before the COMMIT of x leaves the queue head to 6 cycles after it, twice for each offset, in a word that changes from round to round. Exactly one of the three commit writes may carry the mask, in the armed word only, and it must be the first COMMIT that leaves the head at least 2 cycles after the cycle of the register write. Every other word written must be its exact code word, ``INJECT_WORD`` must then read disarmed, and the rows must read back as written, the injected one with the corrected flag. Every offset from -3 to +3 must be reached, and x and y must each take the injection at least once.
   * - ``phase_abort_reports`` (``reports``, ``ecc``)
     - Two, three and then six aborted messages of different symbols back to back, 16 rounds each, with 0 to 2 SETs per message and a double-bit error planted in RAM for every OPEN. In half of the rounds a message on the first symbol follows them. The testbench plays the merge: it takes a shown report when it has no op of its own waiting, 0 to 14 cycles later as if busy with the other side, and sends the scrub-clear unit (OPEN and COMMIT) at once. In half of the rounds it looks for a report between messages, as the merge does, and in the others it issues every message before the first take, as if all were already on their way. Every symbol must be reported exactly once and every unit sent within 4,000 cycles. Every OPEN of a reported symbol up to its unit, the unit included, must commit with the double-bit flag, and the rows must then read back empty with no flag.
   * - ``phase_rate_limits`` (``rate_limit``)
     - The widest spacing between ops leaving the queue head, with the queue never empty. SET and DELETE mixed in 48 rows of 20 row ops must leave every 2 cycles within a row. 256 single-level messages on one symbol, on every symbol in turn and on two symbols alternating must open every 4 cycles, after the first eight messages.
   * - ``phase_fix_behind_commit`` (``fix_behind``)
     - A single-bit error in each of the 25 words of a full row whose OPEN stands right behind another symbol's COMMIT at the four-cycle rate, so that the row is staged in the cycle before its load. The next op must leave the head at most 8 cycles after the OPEN. ``phase_fix_positions`` covers the same limit for an OPEN that meets an empty queue.

In the arm rounds no COMMIT waits at the head, so no row is staged behind a COMMIT before the arm is seen, and the rule of the interface (an arm acts on the first COMMIT two or more cycles after its write with no row staged behind it) reduces to the one checked.

Results of ``tests/unit/book_side/run.sh``, both sides and seeds 1 and 2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - 2d2b3ae
     - 94 failed in each of the four runs. ``inject_arm`` fails 4, because an arm written one cycle before a COMMIT leaves the head goes to that COMMIT, the old timing. ``ecc`` fails 89, because scrub-clear units and messages of a reported symbol commit without the double-bit flag once a second report has replaced the first. ``reports`` fails in the first six-report round issued at once: the third report holds its ABORT at the head until the first is taken, the queue fills, and the merge never returns to idle to take it.
   * - the RTL of this change (sha256 of ``book_side.sv`` 1b0e0b02..., ``book_slice.sv`` 34a6a82c...)
     - 0 failed in all four runs, 1,954,062 checks passed

On the changed side every arm written 2 or more cycles before the COMMIT of x went to x, arms from 1 cycle before it to 2 cycles after it went to y, and later ones to z. Every row with its error behind a COMMIT released the head 8 cycles after its OPEN, whichever word held the error. The single-level messages opened every 4 cycles and the row ops left every 2 cycles in all three patterns. The report rounds sent their last unit within 173 cycles of their first message.

Each new check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - Bad input
     - Result
   * - ``inject_arm``
     - 2d2b3ae, and a copy of it in which an OPEN is staged behind a COMMIT whatever the arm (``head_closes`` without ``!inject_armed``), both run with ``+inject_lead=1`` for the old timing
     - 2d2b3ae passes all 221 checks with the old timing, so it differs from the rule in its timing alone. The copy fails 20: the injected write ORs in the next row (``word0 ef0000083e0000037f`` written, ``050000083e00000009`` expected), and then no commit shows the mask.
   * - ``ecc`` for the units and the messages before them
     - 2d2b3ae
     - 89 failures, such as ``OPEN of the scrub-clear unit: corrected 0/0 dbe 0/1``
   * - ``reports``
     - the changed side in a copy with a store of 2 reports instead of 7
     - the first three-report round in merge order stops with 2 of 3 units sent: the third ABORT waits for a free entry, and the first unit, which would free one, stands behind it. On the changed side itself, ``+perturb=reports``, which expects two reports per symbol, fails 176.
   * - ``rate_limit``, ``fix_behind``, ``inject_arm``
     - ``+perturb=rate_limit`` (limits of 1 and 3 cycles), ``+perturb=fix_behind`` (limit 7) and ``+perturb=arm_lead`` (a lead of 3 cycles) on the changed side
     - 4 of 4, 25 of 25 and 6 of 221 fail, and no other check

The perturb mode of ``run.sh`` has the switches ``arm_lead``, ``reports``, ``rate_limit`` and ``fix_behind`` for these checks.

Book-side model
~~~~~~~~~~~~~~~

``model/book_side.m`` takes the stage, the OPEN and scrub loads and the scrub abandon, with the prefetch clear of each, from registers (``early``) that each edge fills for the next one from the state it leaves, as the group registers carry them in the RTL. The prefetch valid flag and the scrub's busy and loaded flags are part of that state, so each decision already sees the one before it. As the microarchitecture has it (Reads and the prefetch row), a fix that is still active counts as busy for these decisions even in the cycle that releases it. A flush is not known a cycle ahead, so it is still decided in its own cycle, and its prefetch clear reaches the slices a cycle later than before. The only input that can change between the two edges is the host arm, so a COMMIT acts on the arm as the decisions saw it (``inject_seen``), a cycle after the host rule sets it. Every edge also works the decisions out again from its own registers and asserts that they are the ones it acts on.

The pending report and its second register gave way to a store of ``STORE`` reports (2), oldest first. A report enters at its scrub write or ABORT and leaves when the scrub-clear unit of its symbol opens, and the port shows the oldest report not yet taken. An OPEN loads with the double-bit flag whenever its symbol has a report in the store, and an ABORT whose report would find the store full waits at the head. The merge still takes a report after any number of units. A symbol never holds two reports, so with the model's two symbols a store of two never fills when a report comes. The wait is therefore reached only with a store of one (a planted fault below). Because the merge may put off a take for any number of cycles, an ABORT that waits for an entry breaks the head's wait bound, so the model asks of the store that no ABORT ever waits. The sizing of the RTL's store for 512 symbols, a queue of 8 and the merge's credits is not in the model.

The figures of the latest ``make model`` and ``make -C model faults`` are in the specification (Model checking): every run passes and 53 of 53 planted faults are caught. ``book_side`` (537,044 states before these changes) and ``book_side_rows`` (389,492) grew because a fix now holds the decisions for one more cycle and a flush clears the prefetch word a cycle later. ``book_side_errors`` (3,502,882) also gained the arm that the decisions have not yet seen. ``book_side_reports`` now passes, so ``tests/known_misses.txt`` no longer lists it. ``book_side_errors`` and ``book_side_reports`` run for four to five minutes on four threads, close to the default limit of 300 s, and ran past it on two threads on a loaded machine.

The faults added to ``make -C model faults``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Caught by
   * - a new report overwrites the oldest report in the store
     - ``book_side_reports``
     - the invariant that the pending double-bit report matches the reference, after 703,308 states (140 s)
   * - the store holds one report
     - ``book_side_reports``
     - the head op waits too long, after 1,785,997 states (377 s): the ABORT of the second symbol waits for the entry of the first, whose report the merge has not taken
   * - a COMMIT takes the arm in the cycle after its write, while the stage of the OPEN behind it was decided without the arm
     - ``book_side_errors``
     - two sources drive one row word, after 1,335,367 states (250 s)

The faults on the pending report, on the aborted OPEN's report and on staging behind an armed COMMIT were rewritten for the store and for the decisions taken a cycle ahead, and each is still caught.

Fragmented messages and frames ahead
------------------------------------

The checker times a fragmented message from its last frame, so a message whose first frame reaches the card late through the lagging port is held to the target like one in a single frame. These cases put the 254-byte update of ``symbol_last_worst`` behind such a frame. Every round starts with a snapshot of the symbol 12 us after the round before and 20 us ahead of its own frames, so the publish port is idle and the next message of the symbol stays out of the latency probe's window. Results are from ``make top`` on 1404219.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Test
     - Contents
     - Result on 1404219
   * - ``continuation_lag_sweep``
     - The update of FRAG01 in two frames, the first 20 bytes as a text frame without FIN and the other 234 as a continuation with FIN. A's copy of the first frame is lost. B's copy ends 1,312, 816, 416, 168 and 16 ns before A's last WebSocket byte of the continuation and 288 ns after it, and B's continuation follows it at line rate. The sweep is run again with A's copy of the first frame failing its FCS, and a third time with both frames on both ports behind a ping that only B delivers, which ends at the same steps.
     - listed miss: the 12 rounds with A's first frame lost or failing take 2,134 to 3,457 ns; the six rounds behind the ping pass
   * - ``behind_ahead_sweep``
     - A ping that only B delivers, then a frame on both ports that publishes nothing, then the update of LATE02 in one frame on both ports. B's ping ends 1,496, 1,000, 600, 296, 96 and 0 ns before A's last WebSocket byte of the update and 304 ns after it. The middle frame is a ping, an update of NOSUCH, which the symbol table does not hold, or an update of OFF02, which it holds disabled, each for the whole sweep.
     - passes all 21 rounds, at most 1,853 ns

Notes on these tests:

- The testbench starts each frame on an edge of its port's receive clock, so the offsets seen at the pins differ from the planned ones by up to 6 ns. In the rounds planned at 0 ns, B's ping ends 2 to 3 ns after the update, and the checker times those messages from the ping.
- In the rounds of ``continuation_lag_sweep`` that miss, the update is published about 3.45 us after the last byte of B's first frame, whichever offset that frame has, since the lane parses the continuation only after the first frame.
- With the rule for fragmented messages, ``fragments`` times three fragmented updates (at most 918 ns) and ``arb_corrupt_new_message`` three (at most 1,595 ns), and both still pass. ``fragment_gap``, ``long_messages`` and ``short_behind_long`` hold only fragmented messages longer than 256 bytes, and ``reject_mid_message`` holds none, so their results do not change.
- ``tests/model/test_check.py`` moves the publication of the sixth round of ``continuation_lag_sweep`` to 2,100 ns after the last byte of B's first frame, which fails with ``latency of seq 1017 (2 frames): 2100 ns from a frame ahead of it``, and to 1,900 ns, which passes. With the earlier rule, which timed single-frame messages only, no round of the case is timed.

Frames that end ahead
~~~~~~~~~~~~~~~~~~~~~

These cases hold A's frames behind a missing frame k until they end ahead and wait for E (Feed handler specification, Frames ahead). Frame k reaches the card only through the lagging port B, or only as a failed copy. Each round has the snapshot and spacing of the cases above, and B's frame k ends at a set time before A's last WebSocket byte of the round's last frame. The sweeps use 1,500, 1,000, 600, 300, 100 and 0 ns before it and 300 ns after it, except where the table gives other steps. Results are from ``make top`` on 1404219.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Test
     - Contents
     - Result on 1404219
   * - ``fragment_ahead_sweep``
     - A ping that only B delivers, then the 254-byte update of FRAGA1 in two frames on both ports, the first 120 bytes as a text frame without FIN and the other 134 as a continuation with FIN.
     - passes all 7 rounds, at most 1,822 ns
   * - ``ended_frames_mix``
     - Frame k is a ping that only B delivers. On both ports, k+1 to k+3 are a ping, a one-level update of MIXS01 and the 254-byte update of MIXW01, and in a second sweep an update of the disabled MIXOFF, a pong and the update of MIXW01. One round at 300 ns has a 200-byte update of MIXS01 as frame k. In two more rounds at 300 ns B's copy of k fails its FCS and no good copy comes. B's copies of k+1 to k+3 follow at once in the first, so both heads hold good frames, and 30 us later in the second, so the gap time-out runs out.
     - passes 297 checks. The timed messages take 710 to 732 ns for the update of MIXS01, up to 1,854 ns for MIXW01, and 1,121 ns for the 200-byte frame k
   * - ``ended_open_message``
     - On both ports frame k-1 starts a 254-byte update of OPENX1 with its first 120 bytes, symbol key first, and frame k+1 is the 254-byte update of OPENY1. Frame k is a ping that only B delivers, so OPENY1 abandons the open message when it comes in order. In a second sweep frame k is the continuation with FIN, on B only, so OPENX1 completes first. The steps are 1,500, 1,000, 600, 300 and 0 ns before A's last byte of k+1 and 300 and 1,000 ns after it.
     - passes 280 checks with ``ABANDONED`` at 7. OPENX1 takes 1,313 to 1,333 ns
   * - ``ended_messages_sweep``
     - Frame k is a ping that only B delivers, and the 254-byte update of LATE03 follows on both ports behind two updates of NOSUCH.
     - passes all 7 rounds, at most 1,990 ns (2,206 to 3,710 ns on fd6ccba)
   * - ``ended_pings_sweep``
     - As ``ended_messages_sweep``, with three pings between frame k and the update, and in a second sweep a ping, an update of NOSUCH and a ping.
     - passes all 14 rounds, at most 1,961 ns (2,262 to 3,774 ns on fd6ccba)
   * - ``ended_three_messages_sweep``
     - As ``ended_messages_sweep``, with updates of NOSUCH, the disabled OFF03 and NOSUCH between frame k and the update.
     - listed miss: all 7 rounds, 2,214 to 3,702 ns (2,422 to 3,913 ns on fd6ccba)
   * - ``continuation_header_sweep``
     - Frame k is a text frame without FIN that holds the first 14 bytes of an update of the disabled OFF04, on B only. Its continuation with FIN (``a":[[7,7]]}``) and then the 254-byte update of LATE04 follow on both ports, so A's continuation has no start ahead of it.
     - listed miss: all 7 rounds, 2,254 to 3,758 ns (the same on fd6ccba)
   * - ``ended_control_wrap``
     - B leads A, and the sequence numbers cross 2^32 at the first pong. A 159-byte update that fails its FCS on A, a 117-byte update, frame n, which fails its FCS on B, and a pong with 16 payload bytes come back to back, then traffic. Frame n is the first 50 bytes of an update without FIN, whose continuation follows the pong, and in a second round a whole update. Both rounds run with B 3.5 us ahead and again 1.15 us ahead, where A's copy of frame n is in transfer when B's pong ends ahead. The case has no sweep and no snapshot ahead of its rounds.
     - passes 257 checks. On fd6ccba the simulation stopped in the second round at 1.15 us on the check that an ended frame came in order over a lane still in use, which read the stale lane field of the ended pong

Notes on these tests:

- In ``fragment_ahead_sweep`` the continuation goes on into its start frame's lane and ends ahead behind it, so both frames wait ended when B's ping comes in order.
- In the round of ``ended_frames_mix`` with the gap time-out, B's failed frame k is a text frame. Its lane keeps the message open for the frame's other copy, the gap abandons it, and ``ABANDONED`` counts it in the arbiter and the merge, as the model does.
- The 254-byte update is not timed in the first sweep of ``ended_frames_mix`` or in either sweep of ``ended_open_message``, nor are the messages behind frame k in the other rounds of ``ended_frames_mix``. Each finds the publish port busy with the publication of the message before it, or with those of the gap.

Latency probe
-------------

``make latency`` builds the top-level testbench with ``tests/top/latency_probe.sv`` bound in and runs the latency cases (``LATENCY_CASES``, by default ``symbol_last_worst``, ``dense_update`` and ``worst_latency_scan_0`` to ``_2``). The probe logs the time of each step of every message at the ports between the units, from the frame end at the pins to the destination address at the publish pins, and ``tests/top/latency_report.py`` prints the steps of the slowest message with the largest count of each step over all of them. It times the messages that the checker times, from where the target starts for each. The report fails on a missing probe file, an unreadable line, a message without one of its steps and a message over 2 us. The specification's latency table (Feed handler specification, Latency) is built from its output.

On 80bc082 with the single-bit error of ``worst_latency_scan_0`` to ``_2`` in word 1, the slowest message took 1,942 ns, and the nine variants with the error in the floor word at most 1,894 ns. ``symbol_last_worst`` took 1,782 ns and ``dense_update`` 1,678 ns.

Netlist smoke test
------------------

``make netlist-smoke`` synthesizes the card as ``make synth`` does, but keeps ``fh_core`` and both book sides as their own modules, because the testbench reads the book monitor ports through them. It then replays ``basic_traffic`` on the netlist in the top-level testbench and compares the observation file with the model, exactly as for the RTL. It runs outside CI and takes 36 to 45 minutes on one or two cores, a third each for synthesis, the Verilator build and the simulation.

Most cells are simulated with the Yosys ECP5 models, which are read as a library so that the models under ``sim`` take precedence:

.. list-table::
   :header-rows: 1

   * - Cell
     - Model
     - Why it is replaced
   * - ``DP16KD``
     - ``sim/ecp5_ebr_model.sv``
     - the Yosys library declares it as an empty black box, so every block RAM would read zero
   * - ``IDDRX1F``, ``ODDRX1F``
     - ``sim/ecp5_io_models.sv``
     - the Yosys library has only their black boxes
   * - ``EHXPLLL``
     - ``sim/ecp5_pll_model.sv``
     - the Yosys library has only its black box

The block RAM model holds 2,048 nine-bit bytes, so that a word of 9, 18 or 36 bits at address n starts at byte n x width / 9, which is also the order in which Yosys fills ``INITVAL``. It follows the mapping that Yosys uses:

- A 36-bit block writes through port A and reads through port B. The high half of the word is on ``DIB`` and ``DOB``, and the four low address bits of port A are its byte enables.
- The two low address bits of an 18-bit port are its byte enables.
- ``NORMAL`` keeps the output during a write, ``WRITETHROUGH`` shows the new word and ``READBEFOREWRITE`` the old one.
- ``REGMODE OUTREG`` adds the output register enabled by ``OCE``. ``RST`` clears the outputs, at the clock edge or at once as ``RESETMODE`` says.
- Widths of 1, 2 and 4 bits, mixed widths with a 36-bit port and a write through port B of a 36-bit block are not modelled and stop the simulation.

A read of a word that the other port writes at the same clock edge returns the old word. We have not compared that case with the device.

``tests/unit/ebr_model`` checks the model in CI. It maps eight small memories of the shapes the card uses (36, 18 and 9 bits wide, byte enables, two clocks, the three write modes and initial contents) through ``synth_ecp5`` and compares the netlist with the RTL for 10,000 random cycles in Icarus, with half of the addresses in 16 words so that reads often meet writes. The smoke test runs it first. It fails on 8 of 8 outputs with the Yosys black box, on the 18-bit memory when the model swaps its byte enables, and on the write-through memory when the model ignores ``WRITETHROUGH``.

Results on ``basic_traffic``:

.. list-table::
   :header-rows: 1

   * - Netlist and models
     - Checker
     - What the netlist did
   * - Yosys black box for ``DP16KD``, tree before 57d5174
     - 22 passed, 16 failed
     - accepted no frame, published nothing after the symbol enables
   * - block RAM model, tree at 31e99ea
     - 35 passed, 15 failed
     - published the four enable clears and sent the snapshot request, accepted one frame and applied no message
   * - block RAM model, 31e99ea with the ``port_buffer`` fix below
     - 340 passed, 0 failed
     - the same 340 checks as the RTL, worst latency 894 ns

To find where the netlist went wrong, we synthesized units alone at 31e99ea and ran their unit testbenches on the netlists. The lane, the arbiter and the merge passed. The feed port failed every frame check (28 passed, 9 failed), in a copy of ``tb_feed_port`` without its one probe of an internal register: every payload byte written to the port buffer was zero, while the length and status words were right. The cause is a design bug in ``rtl/port_buffer.sv`` line 69, ``with_byte[8 * 32'(~assembled) +: 8] = in_data;``. A size cast widens ``assembled`` to 32 bits before the complement, so the lane index is 0xFFFFFFE0 or more, outside ``with_byte``, and the write is dropped. Yosys and Icarus do exactly that. Verilator keeps only the low five bits of the index, which happen to name the intended byte, so every RTL test passed. The fix is ``with_byte[8 * (3 - 32'(assembled)) +: 8] = in_data;``, after which the same run passes (37 passed, 0 failed), and the RTL feed testbench, ``make lint`` and Icarus still accept the line.

Planted faults
--------------

``tests/mutants/table.txt`` lists faults planted in copies of the design, one line each: the file and line, the original and changed text, the operator and the check that must catch it. ``tests/mutants/draw.py`` draws the rows with a fixed seed and picks each fault from a fixed list of operators:

.. list-table::
   :header-rows: 1

   * - Source
     - Operators
   * - RTL
     - ``==`` to ``!=``, ``<`` to ``<=``, ``&&`` to ``||``, ``+ 1`` to ``+ 2`` or ``- 1``, a one-bit constant flipped, the arms of a ternary swapped
   * - pin constraints
     - a site moved to another bank, ``LVCMOS25`` and ``LVCMOS33`` exchanged, a clock frequency scaled by 0.8 or 1.25
   * - flow settings
     - a smaller device in the Makefile's ``DEVICE``

The rules are these:

- Rows are only added. A row leaves only when it does not build or its line is gone (``draw.py prune``), and a row that only moved is renumbered.
- A row shown to be equivalent stays, marked ``equivalent`` with its reason, and another row is drawn.
- A row that its check does not catch stays open and is listed in ``tests/known_misses.txt`` until a test catches it.

Each RTL file belongs to the check of its unit. ``draw.py draw --unit CHECK`` draws from one unit only.

.. list-table::
   :header-rows: 1

   * - Check
     - Files
   * - ``unit:arbiter``
     - ``arbiter``, ``arbiter_port``, ``deframer``, ``snapshot_requester``
   * - ``unit:publisher``
     - ``publisher`` and its four parts
   * - ``unit:merge``
     - ``merge``, ``merge_op_queue``, ``symbol_table``, ``scaler``
   * - ``unit:lane``
     - ``parse_lane`` and its parts, ``number_conv``
   * - ``unit:feed``, ``unit:feed/tb_gray_fifo``, ``unit:feed/tb_feed_port``, ``unit:feed/tb_tx_path``
     - the feed and transmit ports
   * - ``unit:book_smoke``
     - ``book_side``, ``secded72``
   * - ``top:basic_traffic,clock_stop,reset_core``
     - the control unit: ``fh_ctrl``, ``ctrl_regs``, ``clock_monitor``, ``spi_target``, ``reg_bridge``, ``reg_hub``
   * - ``pins``
     - ``constraints/fh_top.lpf``, by ``flow/check_pins.py`` on the netlist
   * - ``pack``
     - the Makefile, by ``make pack`` on the netlist

The control unit has no unit testbench, so its rows rebuild the top-level testbench from the changed copy (``tests/mutants/top_cases.sh``) and run three cases.

``make mutants`` runs the table in two parts. ``mutants-rtl`` needs no netlist and runs beside synthesis, and ``mutants-netlist`` runs the ``pins`` and ``pack`` rows once the netlist exists. Every check first runs on the unchanged design and must pass there. A row is caught when its check then exits with a failure and a closing line that counts at least one failure. A row that survives, times out (``CHECK_TIMEOUT``, 900 s, the longest limit of the unit testbenches) or ends without a closing line fails the stage. Four checks run at once (``MUTANT_JOBS``).

The live rows, as run by ``bash .ci/run`` on 31e99ea with the changes of this section:

.. list-table::
   :header-rows: 1

   * - Row
     - Unit
     - Operator
     - Check
     - Result
   * - m001
     - feed port (``feed_filter``)
     - bit flip
     - ``unit:feed/tb_feed_port``
     - caught, 0 passed, 3 failed
   * - m003
     - arbiter (``snapshot_requester``)
     - ``==`` to ``!=``
     - ``unit:arbiter``
     - caught, 193 passed, 6 failed
   * - m004
     - pins
     - site to another bank
     - ``pins``
     - caught, 113 passed, 1 failed
   * - m005
     - pins
     - I/O type
     - ``pins``
     - caught, 113 passed, 1 failed
   * - m006
     - arbiter
     - bit flip
     - ``unit:arbiter``
     - caught, 197 passed, 2 failed
   * - m007
     - arbiter
     - bit flip
     - ``unit:arbiter``
     - caught, 152 passed, 47 failed
   * - m008
     - publisher
     - ``&&`` to ``||``
     - ``unit:publisher``
     - caught, 211 passed, 65 failed
   * - m009
     - merge
     - bit flip
     - ``unit:merge``
     - caught, 162 passed, 3,552 failed
   * - m010
     - lane (``lane_structure``)
     - ``==`` to ``!=``
     - ``unit:lane``
     - caught, 57 passed, 90 failed
   * - m011
     - transmit port (``eth_tx_mac``)
     - ``&&`` to ``||``
     - ``unit:feed/tb_tx_path``
     - caught, 0 passed, 2 failed
   * - m012
     - control (``reg_hub``)
     - bit flip
     - ``top:...``
     - survived, listed as a known miss
   * - m013
     - pins
     - I/O type
     - ``pins``
     - caught, 113 passed, 1 failed
   * - m014
     - flow settings (Makefile)
     - device
     - ``pack``
     - caught, 7 passed, 2 failed
   * - m015
     - control (``reg_hub``)
     - ``+ 1`` to ``+ 2``
     - ``top:...``
     - caught, 0 passed, 3 failed
   * - m016
     - book side
     - ``==`` to ``!=``
     - ``unit:book_smoke``
     - caught, 0 passed, 2 failed

m002 stays listed as equivalent. m012 removes the ``NO_ADDR`` answer to an access at an unmapped address, which no top-level case made at 31e99ea. ``basic_traffic`` now reads 0x0A00, and m012 is caught (``tests/mutants/top_cases.sh`` on 019b728 with the changes of the register tests: ``basic_traffic`` 355 passed, 1 failed, with status 0x01 against 0x02). m015 was drawn so that the control unit has a caught row meanwhile. The rows were drawn with ``draw.py draw --seed 11`` for each unit, the pins and the flow setting, and ``--seed 12`` for m015. The book side row was drawn last because ``book_side.sv`` is changing, and it is redrawn if its line goes.

Continuous integration
----------------------

``bash .ci/run`` installs the Debian packages that are missing, checks that the FPGA tools are on the machine image, and runs ``make -j $(nproc) --output-sync=target test``. Synthesis is the longest stage and runs on one core, so it starts first and every stage that does not need the netlist runs beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Needs the netlist
     - Time in the measured run
   * - ``synth``
     - 
     - 963 s
   * - ``lint``, ``resets``, ``model-tests``
     - no
     - under a minute
   * - ``unit``
     - no
     - 11 minutes, units one after another
   * - ``top``
     - no
     - about 6 minutes, 2 of them to build, then 44 cases six at a time
   * - ``mutants-rtl``
     - no
     - 693 s on 5de92ff
   * - ``pack``, ``pins``, ``mutants-netlist``
     - yes
     - 40 s after synthesis

A failing stage stops ``make``, which fails the run. The measured run took 995 s (16.6 minutes) on a clean clone of 31e99ea with these changes, with ``HOME`` set to an empty folder, on the 15-core build machine while other work ran on it (one-minute load 8.3 to 24.4, median 16.2). Synthesis alone took 963 s of it, so the run cannot become much shorter than synthesis on one core. On 5de92ff, with 44 cases and 15 live planted faults, the run took 953 s on a clean clone with an empty ``HOME`` while six full-size place-and-route runs used six of the cores.
