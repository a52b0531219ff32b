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
     - answer to an SPI read

Book monitor writes are reported only for commits, never for scrubs or the reset sweep. A double-bit error found by a scrub is followed by a scrub-clear unit, whose commit is reported like any other.

Checks
------

- Every commit equals the model's row for that side and symbol after the message that caused it, in the same order on each side.
- Every publish frame has a good FCS and IPv4 checksum, and its record equals the model's record of that symbol after the message whose sequence number it carries, merged count included.
- Every ``reg`` answer that the case names is compared with the model's counter.
- The latency of each single message is measured from the last WebSocket byte at the feed pins to the first destination-address byte of its publish frame.

The checker prints ``N passed, M failed`` and exits non-zero on any failure, on a missing file, and on a line it cannot parse.
