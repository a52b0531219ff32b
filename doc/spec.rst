Feed handler specification
==========================

The card receives one exchange feed twice, on RGMII ports A and B, as UDP datagrams that each carry a 64-bit sequence number and one WebSocket frame. It keeps 512 two-sided books of 24 levels and publishes the top five levels of each changed book on RGMII port P. This document gives every rule and number that verification needs. Internal streams are in the microarchitecture note, and pins, registers and byte formats in the interface document.

Feed datagrams
--------------

A feed port accepts an Ethernet II frame when all of these hold:

- the FCS is good and the frame has an SFD after a preamble;
- the destination MAC equals the port's configured address, or address matching is off;
- the EtherType is 0x0800 (no VLAN tag);
- the IPv4 header has version 4, IHL 5, no more-fragments flag, offset zero, protocol 17, a good header checksum and the configured destination address;
- the UDP destination port is the configured one and the UDP length is the IPv4 total length less 20;
- the UDP payload is at least 10 bytes.

The UDP checksum is not checked. Ethernet padding after the UDP payload is ignored. A frame that fails the filter is counted and never reaches the port buffer. The header checks are made before the payload is written, and the FCS result follows in the frame's status.

The UDP payload is the 64-bit big-endian sequence number followed by exactly one WebSocket frame (RFC 6455 framing). Frames are numbered consecutively across the whole feed, control frames included.

WebSocket frames
----------------

The arbiter reads the first two header bytes, the extended length (16 or 64 bits) and the masking key when MASK is set, and unmasks the payload.

- The header and payload must fill the UDP payload after the sequence number exactly. A frame that does not is a length error.
- A frame with any RSV bit set is an RSV error.
- Opcodes 1 (text) and 2 (binary) start a message. Both are parsed as JSON text.
- Opcode 0 continues the open message. With no open message it is an orphan, counted and dropped.
- Opcodes 8, 9 and 10 are control frames, consumed and counted. They must have FIN set and at most 125 payload bytes, or they are opcode errors.
- Other opcodes are opcode errors.
- A text or binary frame that arrives while a message is open abandons the open message and starts a new one.

A length, RSV or opcode error is counted and the frame dropped, and the open message, if any, is abandoned. Every frame that is accepted in sequence order advances the expected sequence number, whatever its content.

Feed arbitration
----------------

The arbiter keeps E, the next sequence number it needs, and looks at the frame at the head of each port buffer.

- After a core reset E is unknown. It is learned from the first head frame whose status shows a good FCS.
- A head frame below E is a duplicate and is dropped at once.
- A head frame equal to E is transferred cut-through as soon as its header is read. The other port's copy waits at its head.
- A head frame above E is used by the gap rules only once its status shows a good FCS. A head frame whose status shows an error is dropped whatever its sequence number, so a corrupted sequence number never moves E.
- E advances when the transferred frame ends with a good status. If the frame fails, or its port goes down, or it stalls for the stall time-out (2 us by default) mid-frame, the lane rolls back the frame and the other copy is sent instead when it arrives.

A gap is declared when frame E cannot come:

- both heads hold good frames above E;
- one head holds a good frame above E and the other port is down;
- one head has held a good frame above E for the gap time-out (20 us by default) while the other port's buffer stayed empty.

On a gap, the open message is abandoned, E jumps to the lower good head, and a gap marker takes the next unit in message order. The missing range is recorded for the snapshot request.

The port buffers hold 8 KB each, 65 us of line-rate traffic. The card rides through a path skew of up to the gap time-out with no loss, since the late copy arrives while the early one waits in its buffer, and 20 us of line-rate traffic (2.5 KB) fits in a buffer with room to spare.

A port is up when its receive clock has the right frequency, the PHY's in-band status between frames reports link up at 1000 Mb/s full duplex, and its receive domain is out of reset.

JSON messages
-------------

A message is one JSON object. Whitespace (space, tab, CR, LF) may appear between any tokens. Strings may hold any byte of 0x20 and above; a backslash escapes the next byte, and ``\u`` is followed by four bytes that belong to the string. Strings are compared byte for byte as they appear, without decoding escapes. Nesting deeper than 32 is a JSON error, as is any syntax error or a top level that is not an object.

Keys are matched exactly against the host's key table (32 entries, up to 16 bytes each). A key's role applies only in the context where it makes sense:

.. list-table::
   :header-rows: 1

   * - Context
     - Active roles
   * - message object (the top object, or an object under a container key)
     - symbol, type, bids, asks, container
   * - level object (an element of a bids or asks array)
     - price, quantity

Any other key, unknown or inactive, has its value skipped whole, at any depth.

- The symbol value must be a string of 1 to 16 bytes. A longer one makes the message a long-symbol reject. A second symbol key in one message is a symbol-twice reject.
- The type value is matched against the table entries with the snapshot and update roles. A type key that comes after the first level is ignored. A message with no type key before its first level is an update. Any other type value makes the message an other-type message, which is counted and has no effect.
- A bids or asks value is an array of levels. A level is either an array, whose price and quantity are at positions set by the host (0 to 3), or an object with price and quantity keys. A level that lacks a price or quantity, repeats one, or is not an array or object is a bad-level reject.

Numbers
-------

A price or quantity is a quoted string or a bare JSON number. Its text is digits with at most one decimal point that has at least one digit on each side. Trailing fraction zeros are dropped, giving a mantissa M and a count f of fraction digits, so "0.00240000" gives M = 24 and f = 4. Leading zeros are allowed.

.. list-table::
   :header-rows: 1

   * - Case
     - Code
   * - more than 9 fraction digits after dropping trailing zeros
     - finer
   * - M above 2^32-1
     - range
   * - an ``e`` or ``E``
     - exponent
   * - a ``-`` sign
     - sign
   * - empty string
     - empty
   * - anything else, including ``+``, a lone point, ``true``, ``false`` and ``null``
     - malformed

Each symbol has a price scale and a quantity scale from 0 to 9. The scaled value is M x 10^(s-f). It is a finer reject when f > s and a range reject when the result is above 2^32-1. Numbers are never rounded.

Message application
-------------------

A message is applied whole. The merge takes messages in sequence order, and for the oldest one:

1. If its end comes with no known symbol, it is retired and counted by its end status (no symbol, JSON, abandoned, other type and so on), with no effect.
2. A symbol that is not in the table is counted as unknown and one that is disabled as disabled. Neither has any effect.
3. Otherwise each level is scaled in order. A quantity of zero deletes the price. For a snapshot both sides are cleared first.
4. The first rejected number ends the work on the message. The reject is counted by its cause, the message is not applied and the symbol is marked stale.
5. A message that ends with a reject status (JSON, bad level, symbol twice, long symbol, abandoned, buffer full) is not applied, is counted by that status, and its symbol is marked stale.
6. A good message is applied to the book in one step at its end.

Levels are applied to a working copy of the symbol's row as soon as their frame has a good FCS and the message's symbol and type are known. Book RAM changes only at the end of a good message. Therefore a long snapshot is applied almost in full by the time it ends, and no message is ever partly applied.

Book rules
----------

Each side holds up to 24 levels, bids in strictly descending price and asks in strictly ascending price, with no zero quantity. Each side also keeps a floor, the best price dropped from it since its last clear.

- A set with the price of an existing level replaces its quantity.
- A set with a new price is inserted in order. If the side is full, level 24 is dropped and its price becomes the floor when better than the floor. A new price worse than all 24 levels of a full side is dropped and becomes the floor when better.
- A set at or beyond the floor (a bid at or below it, an ask at or above it) is refused and counted, because the card no longer knows the levels there.
- A delete removes its price and moves the worse levels up. A delete of an absent price changes nothing and is counted.
- A clear empties the side and its floor.
- A side that has a floor and fewer than five levels after a message marks the symbol stale, because its fifth level may be wrong.

A book is crossed when both sides have levels and the best bid is at or above the best ask. It is flagged and never repaired.

Stale marks
-----------

Stale marks are set and cleared in message order. These set the mark: a gap marker (every enabled symbol), a double-bit error, a rejected or abandoned message, a short truncated side, a core reset (every symbol), and enabling a symbol. Only an applied snapshot clears it, and only when it leaves no side short and had no double-bit error.

While any symbol is stale and a port is up, the card sends a snapshot request every request interval (1 ms by default), alternating between the ports that are up.

Book RAM errors
---------------

A single-bit error in a level word is corrected when the row is read, and the corrected row is written back at the next commit or scrub. A double-bit error in any word of a row clears that side of the symbol and marks the symbol stale. A background scrub reads and rewrites one symbol every 64 cycles while a side has no open row, and a double-bit error found by a scrub publishes the cleared side.

Publication
-----------

Every change to a symbol's record queues one publication of that symbol. If the symbol is already queued, the queued publication is replaced by the new state and its merged count grows by one. A publication carries the top five levels per side, the level counts, the sequence number of the message that last changed the record and the flags. The builder takes the next symbol only when less than one whole frame waits for the transmit MAC, so that newer states merge in the record store rather than queue behind older frames.

A publication for symbol X with sequence S equals the reference model's record of X after message S, and its merged count equals the number of record changes since X's previous publication, less one.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rx_a`` or ``rx_b``
     - the frame being written is closed with an aborted status; the port is down until the reset ends and the link is up
   * - ``core``
     - lanes, merge and publisher flushed; books cleared by a sweep of all 512 rows; every symbol stale; E relearned from the first good frame after the next start word
   * - ``tx``
     - the frame on the wire is cut short, the reader skips to the next frame start, and the symbols of cut or unsent frames are queued again
   * - ``ctrl``
     - the SPI transaction is aborted, the clock monitors restart, and a late answer to an older transaction is ignored

A domain reset alone is asserted and released synchronously in its own clock, so a domain whose clock has stopped keeps its state until the clock returns. Configuration, host tables and the pointers of dual-clock FIFOs are cleared only at power-on. No port accepts a transfer while the logic behind it is in reset, and a register access to a domain in reset ends with a time-out status.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - latency, last feed byte to first destination-address byte of the publish frame, for messages up to 256 bytes with the publish port idle
     - 2 us
   * - book side rate, any symbol
     - one level every 4 core cycles (18.75 million a second)
   * - book side rate, same symbol
     - one level every 2 core cycles
   * - first copies from both ports together
     - 250 MB/s
   * - core clock
     - 75 MHz
   * - transmit and receive clocks
     - 125 MHz
   * - control clock
     - 25 MHz
