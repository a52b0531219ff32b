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
     - SPI write of ``data`` (hex) to word address ``addr`` (hex), started at t or as soon as the previous SPI transaction ends
   * - ``spi <t> r <addr>``
     - SPI read, logged as a ``reg`` line
   * - ``frame <a|b> <t> <bytes>``
     - Ethernet frame from the destination MAC through the FCS; the testbench sends seven preamble bytes and the SFD first, starts no earlier than t, and keeps at least 12 idle byte times after the previous frame on that port
   * - ``link <a|b|p> <t> <up|down>``
     - in-band status between frames from t on (link up at 1000 Mb/s full duplex, or link down)
   * - ``clock <a|b> <t> <run|stop>``
     - receive clock stops (held low) or runs again from t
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

Book monitor writes are reported only for commits, never for scrubs or the reset sweep. A double-bit error found by a scrub is followed by a scrub-clear unit, whose commit is reported like any other.

Checks
------

- Every commit equals the model's row for that side and symbol after the message that caused it, in the same order on each side.
- Every publish frame has a good FCS and IPv4 checksum, and its record equals the model's record of that symbol after the message whose sequence number it carries, merged count included.
- Every ``reg`` answer that the case names is compared with the model's register, status included. A failed write must end with a status that the model expects for it.
- Every snapshot request carries the stale map, the last gap range and the next counter value, and goes out on a port that is up, alternating when both are. One must follow within 50 us of the map turning non-empty, and another within the request interval plus 50 us while the map stays non-empty.
- The latency target is checked for every single-frame message of up to 256 bytes that finds the publish port idle and whose publication merges no earlier change. It runs from the last WebSocket byte of the first good copy at the feed pins to the first destination-address byte of its publish frame.

The checker prints ``N passed, M failed`` and exits non-zero on any failure, on a missing file, and on a line it cannot parse.

Tolerances
----------

Where the specification leaves the card a choice, the checker accepts each outcome and notes the one it took.

- A double-bit error that an injection wrote at a COMMIT is found by the next OPEN of that row or by a scrub before it. The checker tries the OPEN and a scrub ahead of every later unit, and keeps the run with the fewest failures. An error that nothing reads before the case ends leaves no trace, and ``DOUBLE_ERRORS`` of that side is not compared.
- A single-bit error can be corrected by a scrub instead of the OPEN. The corrected flag may then be clear, and ``CORRECTED`` may read one higher per injection when no OPEN of the row follows.
- A commit that takes an injection may show the word with or without the mask.
- From 5 us before a ``tx`` reset to 150 us after it, a publication or request may be cut (bad FCS), a publication may repeat its record, merged counts and the publish frame counter are not compared, and the request counter may skip by up to two.
- In the same window around a core reset, a publication or request may belong to either side of the reset. A feed frame in transfer when the reset comes may be lost or taken whole after it, so ``ACCEPTED``, ``CONTROL_FRAMES`` and ``DUPLICATES`` may read one higher.
- A request may carry any stale map that the model had within the 50 us before it.
