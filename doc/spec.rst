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

A length, RSV or opcode error is counted and the frame dropped, and the open message, if any, is abandoned. A frame with more than one of these errors is counted once, as a length error before an RSV error and as an RSV error before an opcode error. Every frame that is accepted in sequence order advances the expected sequence number, whatever its content.

Feed arbitration
----------------

The arbiter keeps E, the next sequence number it needs, and looks at the frame at the head of each port buffer.

- A head frame below E is a duplicate and is dropped at once.
- A head frame equal to E is transferred cut-through as soon as its header is read. The other port's copy waits at its head, or is taken ahead (Frames ahead).
- A head frame above E is used by the gap rules only once its status shows a good FCS. A head frame whose status shows an error is dropped whatever its sequence number, so a corrupted sequence number never moves E.
- E advances when the transferred frame ends with a good status. If the frame fails, or it stalls for the stall time-out (2 us by default) mid-frame before its status is known, the lane rolls back the frame and the other copy is sent instead when it arrives. A failed message start keeps its lane's message open for that copy, and when a gap comes first, the gap abandons that message and ``ABANDONED`` counts it.
- A transfer is never aborted because its port goes down. The port buffer closes a frame cut by a lost link or a receive reset with a bad status, so the transfer ends as a failed frame. A frame cut by a stopped receive clock stays open until the clock returns, and the stall time-out ends its transfer. A frame whose status already shows a good FCS is whole in the buffer and is never aborted.
- A text or binary frame equal to E that arrives while a message is open is transferred only once its status shows a good FCS, because it abandons the open message.
- The arbiter reads a port's buffer whatever the port's link state.

After configuration or a core reset E is unknown, and the arbiter starts from the first frame that reaches a head:

- With E unknown, the first head frame sets E to its own sequence number and is transferred cut-through, like any frame equal to E. A head is ready once its start word and both sequence words have been read from the port buffer, shortly after the sequence number has passed the feed pins, and it does not wait for its status. A head whose status already shows an error is dropped and counted in ``BAD_HEADS`` instead.
- When both heads are ready in the same core cycle, the lower sequence number goes first, and port A when both are equal. Otherwise the head that is ready first goes first, even when the other is lower.
- The first frame may be of any kind. A continuation frame is then an orphan and a control frame is consumed, and either one still sets E.
- While the first frame is in transfer, E is provisional. Every head of the other port is held, whatever its sequence number or status, unless it is taken ahead. None is dropped or counted, and no gap can be declared.
- If the first frame ends with a bad status (a failed FCS, or a frame cut by a lost link or a receive reset) or its transfer is ended by the stall time-out, the lane is told to drop the frame as for any failed transfer, ``RETRIES`` counts it, and E is unknown again. A frame taken ahead then becomes the first frame. Otherwise the held heads start over under the first rule.
- When the first frame ends with a good FCS, E is final and advances past it, and the held heads are judged against it under the rules above. A held copy of the first frame, or any held frame below it, is then dropped as a duplicate.
- ``STATE`` bit 0 reads 1 only while E is final, so it reads 0 during the first frame's transfer.

A corrupted sequence number in a first frame whose FCS then fails therefore never costs the good copy on the other port. The messages of frames below the first good frame's sequence number are never applied, even when the late port delivers them.

A gap is declared when frame E cannot come:

- both heads hold good frames above E;
- one head holds a good frame above E and the other port is down with an empty buffer;
- one head has held a good frame above E for the gap time-out (20 us by default) while the other port's buffer stayed empty.

A down port's buffer counts as empty once its reader has stood between frames with nothing readable for 8 core cycles, which is longer than a word takes to cross from the receive domain. A down port that still holds frames goes on delivering them under the rules above.

On a gap, the open message is abandoned, E jumps to the lower good head, and a gap marker takes the next unit in message order. The missing range is recorded for the snapshot request.

The gap timer of a port runs while that port's head holds a good frame above E and the other port's buffer is empty, and restarts whenever the other port presents a frame. It runs whatever the other port's link state, because a down port whose receive clock stopped mid-frame never counts as empty for the rule above.

Each port buffer holds 8 KB, which is 65 us of traffic at line rate. While the arbiter waits for frame E, the early port's frame E + 1 is taken ahead and the frames behind it queue in its buffer until the late copy arrives or a gap is declared.

Frames ahead
~~~~~~~~~~~~

A frame is parsed as it arrives even before E reaches it, so that a message that waits for an earlier frame reaches the merge about as soon after that frame as it would have cut through. One frame at a time is taken ahead:

- the head frame at E + 1 of one port, while frame E is awaited or in transfer from the other port;
- the other port's copy of a text or binary frame in transfer whose status is not yet known, and while E is provisional the other port's head at or below E + 1;
- the next frame of the port whose frames ahead have ended (below), while frame E is still awaited.

A frame ahead that turns out to be a text or binary frame goes to a lane past those that the frames before it can still fill, one lane on for a frame at E + 1 (two while a message is open, since a message start that went out ahead and failed then leaves an empty unit), one lane on for a copy taken while a frame is in transfer, and the lane after the last ended message frame for a frame behind ended frames. It is not taken when the open message's lane is that lane or one that it skips, since a control frame at E leaves the message open and the skipped lanes get empty units. A continuation frame behind an ended message frame without FIN goes on into that frame's lane. Any other frame ahead waits at its header. The lanes that it skips get empty units, which the merge retires without a count.

A frame ahead at E + 1, or right behind the ended frames, ends ahead when E is final and the frame was not taken as the other copy of a frame in transfer:

- A text, binary or continuation frame that ends with a good FCS sends its frame end at once, with its own sequence number, so that its lane finishes the message before E reaches it.
- A control frame whose status shows a good FCS is read out at its header and needs no lane.

The ended frame then waits for E without its transfer engine, which goes on to the port's next frame. At most three frames wait ended, and the message frames among them and the frame ahead behind them use the three lanes past the one that frame E may fill, or two while a message is open. When E reaches an ended frame it comes in order: E advances past it, the counters count it, and a message frame abandons an open message first and fills the lanes skipped before it with empty units. No frame is taken in order and no gap is declared until then. Nothing passes an ended frame, since it is the lowest good frame of its port for the gap rules, so an ended frame is never dropped.

- When E reaches the frame ahead, it goes on in order. Its message abandons an open message only then, once its own FCS is known good.
- When E passes it, it is dropped as a duplicate and counted in ``DUPLICATES``.
- A frame ahead is never dropped for want of lanes, because the frames before it can fill at most the lanes it skips. A frame ahead that waits at its header and whose status turns bad is dropped and counted in ``BAD_HEADS``.
- A frame ahead that fails its FCS, or stalls, leaves an empty unit and counts in ``BAD_HEADS``. A continuation frame ahead is rolled back in its lane and leaves none, and its other copy comes in order. While E is provisional the count waits until the first frame ends, and is ``DUPLICATES`` when E has then passed the frame ahead.
- A text or binary frame in transfer that fails while its other copy is ahead leaves an empty unit, ``RETRIES`` counts it, and the copy goes on in order. When the copy ahead has failed as well, the message has no open start left, so the gap that follows abandons nothing and ``ABANDONED`` does not count it.
- A message start that comes in order from ahead while a message is open, and then fails, leaves an empty unit and counts in ``BAD_HEADS`` as the frame that would have waited for its status. The open message stays open for the frame's other copy.

An empty unit for a lane that holds nothing, has drained its pipeline and has no unit waiting for the merge goes to the merge as a flag instead of through the lane, and the merge takes it in one cycle when that lane's turn comes. Any other empty unit goes through its lane.

The frames that a port delivers behind its frames ahead wait in its buffer. These still take the buffered path, in which the lane parses the frame at two bytes a cycle after the frame before it has ended:

- a continuation frame whose message started in a frame that E has not reached and that is not ended ahead, such as a start frame that only the lagging port delivers, since the lane can parse a message's frames only in order;
- a frame behind a frame ahead that cannot end, because three frames have already ended, it waits at its header, or it is the other copy of a frame in transfer, and a frame behind frames ahead that already use every lane past those that frame E may fill;
- a text or binary frame whose lane would hold the open message, and one that arrives in order while a message is open, which waits for its own status.

The port buffers set how much path skew the card rides through:

- A path skew up to the gap time-out (20 us by default, 2.5 KB at line rate) is ridden through with no loss whatever the traffic, because the late copy of frame E arrives before the timer can expire.
- A larger skew is ridden through as long as the late port keeps presenting frames, which restart the timer.
- The gap time-out must stay below the 65 us of the buffer (4,875 core cycles). With the other port silent, the early buffer fills at up to line rate while the timer runs, and if it overflowed first it would drop frames that no other buffer holds.

A port is up when its receive clock has the right frequency, the PHY's in-band status between frames reports link up at 1000 Mb/s full duplex, and its receive domain is out of reset.

JSON messages
-------------

A message is one JSON object. Whitespace (space, tab, CR, LF) may appear between any tokens. Strings may hold any byte of 0x20 and above; a backslash escapes the next byte, and ``\u`` is followed by four bytes that belong to the string. Strings are compared byte for byte as they appear, without decoding escapes. A bare value is a run of digits, ``.``, ``+``, ``-``, ``e`` and ``E``, or one of ``true``, ``false`` and ``null``. Nesting deeper than 32 is a JSON error, as is any other bare value, any syntax error or a top level that is not an object.

Keys are matched exactly against the host's key table (32 entries, up to 16 bytes each). A key's role applies only in the context where it makes sense:

.. list-table::
   :header-rows: 1

   * - Context
     - Active roles
   * - message object (the top object, or an object under a container key)
     - symbol, type, bids, asks, container
   * - level object (an element of a bids or asks array)
     - price, quantity

Any other key, unknown or inactive, has its value skipped whole, at any depth. An entry that the card cannot place in its hash table, because two other names already hold both of its slots or the name is longer than 16 bytes, matches nothing, and the host sees that in the entry's status bit (Feed handler interface, Key table).

- The symbol value must be a string of 1 to 16 bytes. A longer or empty string, or a value that is not a string, makes the message a long-symbol reject. A second symbol key in one message is a symbol-twice reject.
- The type value is matched against the table entries with the snapshot and update roles. The first type key settles the type, and later ones are skipped, as is a type key that comes after the first level. A message with no type key before its first level is an update. Any other type value, including one that is not a string, makes the message an other-type message.
- A bids or asks value is an array of levels. A level is either an array, whose price and quantity are at positions set by the host (0 to 3), or an object with price and quantity keys. A bids or asks value that is not an array is a bad-level reject, and so is a level that lacks a price or quantity, repeats one, or is not an array or object.
- A container key whose value is not an object has its value skipped.

The first error in byte order sets the end status of a message that is not abandoned, and the lane passes no level that comes after it. A JSON error ends the lane's scan of the message, so a symbol key after it is not found, and the message is retired with no symbol and marks nothing stale.

Numbers
-------

A price or quantity is a quoted string or a bare JSON number. Its text is digits with at most one decimal point that has at least one digit on each side. Trailing fraction zeros are dropped, giving a mantissa M and a count f of fraction digits, so "0.00240000" gives M = 24 and f = 4. Leading zeros are allowed.

A rejected number takes its code from the first byte that cannot continue it, and only a well-formed number can be finer or out of range. So ``-1e5`` is a sign reject and ``1.2.3e`` is malformed.

.. list-table::
   :header-rows: 1

   * - Case
     - Code
   * - the first byte that cannot continue the number is ``e`` or ``E``
     - exponent
   * - that byte is ``-``
     - sign
   * - empty string
     - empty
   * - any other such byte, a second point, a point without a digit on each side, ``true``, ``false``, ``null``, an array or an object
     - malformed
   * - more than 9 fraction digits after dropping trailing zeros
     - finer
   * - M above 2^32-1
     - range

Each symbol has a price scale and a quantity scale from 0 to 9. The scaled value is M x 10^(s-f). It is a finer reject when f > s and a range reject when the result is above 2^32-1. A number that is both finer and out of range, by the table or by its scale, may be counted as either. Numbers are never rounded.

Message application
-------------------

A message is applied whole. The merge takes messages in sequence order, and for the oldest one:

1. If its end comes with no known symbol, it is retired and counted by its end status (no symbol, JSON, abandoned, other type and so on), with no effect.
2. A symbol that is not in the table is counted as unknown and one that is disabled as disabled, before the type is looked at. Neither has any effect.
3. An other-type message is counted and issues no operation, unless it also ends with a reject status, which step 6 then handles.
4. Otherwise each level is scaled in order. A quantity of zero deletes the price. For a snapshot both sides are cleared first.
5. The first rejected number ends the work on the message. The reject is counted by its cause, the message is not applied and the symbol is marked stale. When the message also ends with a reject status, a rejected number is counted instead only if its level comes before the error that set the status.
6. A message that ends with a reject status (JSON, bad level, symbol twice, long symbol, abandoned, buffer full) is not applied, is counted by that status, and its symbol is marked stale. An abandon sets the abandoned status even when the received part held an error such as a bad level, so such a message is counted as abandoned unless a rejected number came before that error (step 5).
7. A good message is applied to the book in one step at its end. An update with no level is counted as applied, but it opens no side and changes nothing, so it is not published.

Levels are applied to a working copy of the symbol's row as soon as their frame has a good FCS and the message's symbol and type are known. Book RAM changes only at the end of a good message. Therefore a long snapshot is applied almost in full by the time it ends, and no message is ever partly applied.

Until the symbol is known, the levels wait in the lane's output buffer, which takes 1,022 of them. A message with more levels than that ahead of its symbol ends with the buffer-full status and passes no level, but the lane goes on scanning it, so a symbol key later in the message is still found and that symbol is marked stale.

The side counters (``SETS``, ``DELETES``, ``DROPPED``, ``REFUSED``) and ``LEVELS_APPLIED`` count the operations issued to the working row, including those of a message that is rejected later.

A symbol is enabled only by a configuration write that changes its enable bit from 0 to 1. Between two messages, the enable commits an empty row to each side and marks the symbol stale.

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

The stale map names a symbol while it is both stale and enabled. The stale map registers show this map, and so do the snapshot requests. No symbol is enabled at power-on, so the map reads zero until the host enables symbols, and each enable then marks its symbol stale.

Snapshot requests
~~~~~~~~~~~~~~~~~

A snapshot request asks the venue for the books of the stale symbols. It goes out on the transmit side of a feed port, in the format of the interface document (Snapshot request frame).

- The first request goes out as soon as the stale map turns non-empty. Further requests follow every request interval (1 ms by default) while the map stays non-empty.
- While the merge has no earlier message left to apply, the first request's destination address reaches the pins at most 2.5 us after the last byte of the frame that makes the gap, plus 13.3 ns (one core cycle) for each symbol index up to the highest one that the gap newly marks stale, and at most 1.5 us after the last rising SCK edge of byte 6 of the write that enables a symbol. Its 134 bytes from the destination address through the FCS then take 1,072 ns.
- Requests alternate between the ports that are up, starting with A after a core reset. With one port up, every request uses it. A request that falls due while no port is up waits until one is.
- The stale map and the count of stale symbols are taken when the frame is built.
- The gap range is that of the last gap declared since the core reset, and zero before the first.
- The request counter counts the requests sent since the core reset, this one included, so the first request carries 1.

The bounds on the first request are sums of the RTL's cycle counts, with margin, and not measurements. After a frame that makes a gap, its status reaches the core in 58 ns and 5 core cycles (Latency). The arbiter then takes 8 core cycles to send the abandon and gap records, the lane about 15 to put the gap's end item before the merge, and the merge 5 to hand the gap token to the publisher. The publisher marks the map in 16 words of 32 symbols, 3 cycles a word plus one cycle for each symbol index that it scans up to the highest newly stale one in the word, and releases the map 2 cycles later. The requester writes its first word 18 cycles after that, and the transmit FIFO, the MAC and the output register take 9 transmit cycles before the 8 bytes of preamble. That comes to 1.54 us before the scan, and to 1.82 us when the gap abandons a message of a known symbol, because the gap token then waits about 21 cycles for that message's side results. An enabling write reaches the merge about 0.25 us after its last SCK edge of byte 6, and its OPEN, CLEAR and COMMIT, the side results, the stale mark and the requester take about 50 core cycles and the transmit path 136 ns, so about 1.05 us in all.

Book RAM errors
---------------

A single-bit error in a level word is corrected when the row is read. A double-bit error in any word of a row clears that side of the symbol and marks the symbol stale. A row found with an error at an OPEN is written back to book RAM, corrected or cleared, before the message changes it, so the error is counted once even when the message aborts. A background scrub reads and rewrites one symbol every 64 cycles while a side has no open row, and a double-bit error found by a scrub publishes the cleared side. A scrub waits while a write of its symbol is in flight. A scrub that has not yet started its write when an op arrives is abandoned and its symbol scrubbed again later, so a scrub never writes an old row over an OPEN's and delays an OPEN by at most one core cycle.

A double-bit error found at the OPEN of a message that then aborts is reported to the merge in the same way as a scrub's double-bit error. The merge runs a scrub-clear unit for the symbol and side (an OPEN, a COMMIT and a scrub-clear token) in message order after the aborted message, so the cleared side is published with the stale flag. The aborted message itself changes the record as any rejected message does, with the stale and rejected flags and the old levels, and the scrub-clear then replaces that side with the empty row. The error is counted once, at the OPEN that found it.

Each side keeps every double-bit report until the scrub-clear unit of its symbol opens, and no report replaces another, whether it came from a scrub or from an aborted message. Until then every OPEN of the symbol on that side publishes its row with the double-bit flag, so the symbol stays stale. The side keeps up to seven reports, which is the most that the merge's order allows, and an ABORT that needs an eighth would wait at the side's queue head (Microarchitecture, Double-bit reports).

At most one message of a symbol reaches a side between a scrub's double-bit report on that side and the merge taking it, and none between the take and the scrub-clear unit, for these reasons:

- A scrub writes only while the side's queue is empty and no op has reached the side since the scrub started, so an op that the side has not yet taken at the write left the merge at most two cycles before (an OPEN, COMMIT, ABORT or CLEAR takes two cycles from the merge's issue to the side, a SET or DELETE three).
- The report is on the port from the cycle after the write. The merge takes it at its next return to idle, before any message, and between the take and the scrub-clear unit it issues nothing else.
- A second message of the symbol would need the merge to start a new unit in the cycle of the write, after a unit whose OPEN on this side left it at most two cycles before the write. That unit must have issued its last op of the side one cycle after that OPEN. The shortest applied message (OPEN, SET, COMMIT) issues over three cycles, and a message whose first level is rejected (OPEN, ABORT) ends through the drain state, which returns to idle no sooner than the cycle after the write.

So the unit that the merge is in when the report appears is the only one that can bring a message of the symbol in between. An enable of the symbol, which the merge runs ahead of a report, can also come between, and it is not a message.

The error injection registers (``INJECT_WORD`` and ``INJECT_MASK_*``) act on a COMMIT write of their side, never on a scrub write. An arm written in one core cycle acts on the first COMMIT that leaves the side's queue head two or more cycles later with no row of the next message staged behind it, so it can pass over a COMMIT that the side runs at full rate (Microarchitecture, Errors and scrubs). The injected error then stays in the row until an OPEN or a scrub of that symbol reads it, whichever comes first.

Publication
-----------

Every change to a symbol's record queues one publication of that symbol. If the symbol is already queued, the queued publication is replaced by the new state and its merged count grows by one. A publication carries the top five levels per side, the level counts, the sequence number of the message that last changed the record and the flags. The builder takes the next symbol only when less than one whole frame waits for the transmit MAC, so that newer states merge in the record store rather than queue behind older frames. The publisher sends as usual while port P's link is down.

These change a record:

- an applied snapshot, or an applied update with at least one level;
- a rejected or abandoned message for a known, enabled symbol;
- an enable and a scrub-clear;
- a gap, for each enabled symbol that was not stale already.

A message that changes the record sets its sequence number to that of its last frame, whether it is applied or rejected, and a message that changes nothing (an update with no level, an other-type message that is not rejected, or a message of an unknown or disabled symbol) leaves the record and its sequence number unchanged. For an abandoned message the sequence number is that of the frame that caused the abandon, or the first sequence number after the gap when a gap caused it. An enable, a scrub-clear and a gap keep the sequence the record had.

The stale, crossed and truncated flags give the record's state when the frame is built, and a side is truncated while its floor is set. The other three flags cover every change merged into the publication since the symbol's previous publication:

- snapshot is set when a snapshot was applied to the symbol;
- corrected error is set when a single-bit error was corrected at an OPEN of the symbol;
- rejected is set when a message for the symbol was rejected or abandoned.

A publication for symbol X with sequence S equals the reference model's record of X after message S, and its merged count equals the number of record changes since X's previous publication, less one.

Publications after a ``tx`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``tx`` reset cuts the frame on the publish wire, and the publisher cannot tell which of its last frames left whole. When the reset ends it therefore queues again the symbols of these frames, up to the last four it built:

- every frame written to the publish frame FIFO and not yet read to its end by the transmit MAC;
- the frame it was writing when the reset came, once its last word is written, because the MAC may already have started it.

A symbol queued again is published with its record as it stands when the new frame is built. The snapshot, rejected and corrected flags of the frame that was queued again are kept and carried by that publication, together with the flags of any change merged since. When the symbol was not queued already, queuing it again counts as one record change in the merged count of that publication, and ``REQUEUED`` counts it.

A frame that the MAC still sends whole after the reset, such as one that waited complete in the FIFO, is therefore published twice, and its event flags appear in both publications.

Snapshot requests are not sent again. ``REQUESTS`` counts a request when its frame is built, so a request that the reset cuts is counted, and its stale symbols wait for the next request interval. A request that waits whole in its port's transmit FIFO leaves after the reset, so it may leave after a request built later for the other port.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Cause
     - Effect
   * - ``rx_a`` or ``rx_b``
     - ``CONTROL`` bit 0 or 1 held, or the port's receive clock not good
     - the frame being written is closed with an aborted status; the port is down until the reset ends and the link is up
   * - ``core``
     - ``CONTROL`` bit 2 held, or the PLL unlocked
     - lanes, merge and publisher flushed; books cleared by a sweep of all 512 rows; every symbol stale; E unknown until the first head frame after the next start word sets it (Feed arbitration)
   * - ``tx``
     - ``CONTROL`` bit 3 held, or the PLL unlocked
     - the frame on the wire is cut short, the reader skips to the next frame start, and the symbols of cut or unsent frames are queued again
   * - ``ctrl``
     - ``CONTROL`` written with bit 4 set
     - the SPI target, the register hub and the MDIO master restart; every other domain, its traffic and every register value except ``MDIO_STATUS`` are kept (Control reset)

A domain reset alone is asserted and released synchronously in its own clock, so a domain whose clock has stopped keeps its state until the clock returns. Configuration, host tables and the pointers of dual-clock FIFOs are cleared only at power-on. No port accepts a transfer while the logic behind it is in reset, and a register access to a domain held in reset ends with a time-out status.

Power-on acts as a core reset for the books and records, so all 512 stale marks are set until snapshots clear them. After a core reset every record is empty and stale with sequence zero, and merged counts start again.

Reset sweep
~~~~~~~~~~~

After a core reset each book side clears its 512 rows, one per core cycle, starting one cycle after the first core clock edge with the reset released, once the working row has been emptied through the group copies of its zero flag. The sweep ends 513 core cycles after that edge, 6,840 ns at 75 MHz, and the publisher clears its records in the same cycles. The arbiter and the lanes run during the sweep, but no book operation is taken and nothing is published until it ends.

A message that arrives during the sweep is held, not lost. This covers every message whose frames all start at the feed pins after the release and whose last WebSocket byte arrives before the sweep ends. Its frames wait in the port buffers and the lanes, and it is applied and published after the sweep in sequence order, like any other message.

For such a message the latency runs from the end of the sweep instead of from its last byte, and the 2 us target applies from then. The idle-port rule of the Latency section applies with the same time in place of the last byte. Since nothing is published during the sweep, the first message applied after it finds the port idle when no publication from before the reset is still on the wire, and the messages behind it wait for its publication and are checked for content only. A message that arrives after the sweep is timed from its own last byte as usual.

At power-on the receive clocks can start before, with or after the oscillator. Whatever the order, a receive domain stays in reset until the control domain runs and its clock monitor has found the receive clock good, and the core and transmit domains until the PLL has locked.

Control reset
~~~~~~~~~~~~~

The host resets the control domain alone by writing ``CONTROL`` with bit 4 set. The write completes with the done status, and the reset follows when ``spi_cs_n`` rises at the end of that transaction. It is asserted 5 to 7 ``ctrl`` cycles after the rising edge, by where the edge falls in the ``ctrl`` cycle, and lasts 16 cycles. The other bits of the same write take effect at the write as usual, so the host writes the reset bits it wants kept (for example ``0x710`` keeps the three PHYs in reset as at power-on). Bit 4 always reads as zero. A transaction cut short before the end of byte 6 issues no write and so no reset.

The reset restarts three units:

- the SPI target, which drops its transaction state and leaves MISO at high impedance;
- the register hub, which drops its request to the owning domain but keeps its transaction tag, so a late answer to that request is ignored;
- the MDIO master, which cuts a transfer in progress short and clears ``MDIO_STATUS`` (busy and read data zero). MDIO is released in the first cycle of the reset. An MDC that is high completes its 240 ns high time and then falls, so no high time is cut short, and both MDC outputs then stay low until the next command (Feed handler interface, Management buses).

Everything else runs on through the reset and keeps its state:

- the core, transmit and receive domains, their traffic, counters, configuration and registers;
- the clock monitors, the status synchronizers and the reset requests they drive, so no other domain is reset, no port goes down, and ``STATUS`` and ``CLOCK_COUNT`` keep following the clocks;
- ``SCRATCH``, ``CONTROL``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``MDIO_CMD``, and the events that set ``IRQ_STATUS`` during the reset;
- the PHY reset outputs, ``irq_n`` and the LEDs.

An SPI transaction is served or ignored whole, by when its ``spi_cs_n`` falls after the rising edge that ended the write:

.. list-table::
   :header-rows: 1

   * - ``spi_cs_n`` falls
     - Transaction
   * - fewer than 18 ``ctrl`` cycles (720 ns) after the edge
     - ignored: no access is issued and the status and read data bytes are not driven, so the host reads its own pull level; this holds until ``spi_cs_n`` rises again, even past the end of the reset
   * - 18 to 23 cycles after the edge
     - either ignored or served
   * - 24 or more cycles (960 ns) after the edge
     - served normally, with the register values given above

A host therefore waits at least 1 us after the write before its next transaction. Every register then reads as it would have without the reset, except ``MDIO_STATUS``, and an access to another domain is carried out as before.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Source
     - Frequency
   * - ``rx_a``, ``rx_b``
     - RXC of feed PHY A or B
     - 125 MHz, within 100 ppm
   * - ``tx``
     - PLL output CLKOP
     - 125 MHz
   * - ``core``
     - PLL output CLKOS
     - 75 MHz
   * - ``ctrl``
     - board oscillator
     - 25 MHz

The PLL takes the 25 MHz oscillator undivided (CLKI_DIV 1) and locks a 750 MHz VCO with CLKFB_DIV 5 on CLKOP feedback. CLKOP divides the VCO by 6 for 125 MHz and CLKOS by 10 for 75 MHz. The two outputs share a 40 ns period in which their nearest distinct edges are 2.67 ns apart, so we treat ``tx`` and ``core`` as unrelated and cross between them only through FIFOs. The receive clocks come from the PHYs and drift by up to 200 ppm against ``tx``. No logic runs on a shifted transmit clock, because the PHYs add the RGMII delay.

Each clock is watched from ``ctrl``. A clock is lost after 16 ``ctrl`` cycles with no edge. It is good when its edge count over 64 ``ctrl`` cycles (320 at 125 MHz, 192 at 75 MHz) is within 1% plus one count of the nominal value in two windows in a row.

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

Latency
-------

We measure latency from the last byte of the WebSocket frame at the feed pins to the first destination-address byte of the publish frame at the publish pins. A message is held to the target from the later of its own last byte and the last byte of the first good copy of every earlier frame, including when it waited in a port buffer. A message behind a gap is not held to it. The last WebSocket byte comes 32 ns before the last FCS byte, and the destination address 64 ns after the first preamble byte, so this is the longest reading of the target.

The worst message is a 254-byte dense update with 39 levels of six bytes (``[1,1],``) on one side and its symbol key last, whose name the symbol table finds at its fourth probe. Its own row holds a single-bit error, and its OPEN meets a scrub of another symbol. A level can be applied only once its frame has a good FCS and the message's symbol and type are known, so none of the levels moves before the frame ends. The merge then opens the working row, issues the sets at the same-symbol rate and commits. The side hands its top five to the publisher at COMMIT from the working row. Book RAM is written only at COMMIT, and that write runs beside the publisher, off this path.

Each row below is the count that the RTL takes for that message, measured by the latency probe of the top-level testbench. A row ends at the event that it names, seen at the ports between the units. The two clock crossings get the largest count measured over every timed message of the five cases below, which covers the phase between the clocks. Core cycles are 13.33 ns at 75 MHz, receive and transmit cycles 8 ns at 125 MHz.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - 125 MHz cycles
     - ns
   * - four FCS bytes on the wire after the last WebSocket byte
     - 
     - 4
     - 32.0
   * - RGMII capture, FCS compare, end word and frame status written to the port buffer through its write register, with 2 ns from the pins to the sampling edge
     - 
     - 7.25
     - 58.0
   * - status entry readable in ``core`` (source register, two-flop synchronizer, phase), 4.0 to 5.0 measured
     - 5
     - 
     - 66.7
   * - arbiter reads the status and sends the last data word, the two sequence words and ``LI_FRAME_END`` (7 in the worst message on b214fcf, up to 8 in others)
     - 7
     - 
     - 93.3
   * - lane takes ``LI_FRAME_END`` behind the sequence words, head symbol and type valid
     - 10
     - 
     - 133.3
   * - merge probes the symbol table, name found at the fourth probe, result registered
     - 6
     - 
     - 80.0
   * - symbol configuration read, OPEN offered to the side
     - 2
     - 
     - 26.7
   * - side takes the OPEN
     - 1
     - 
     - 13.3
   * - first SET offered (item read and scalers) and taken
     - 3
     - 
     - 40.0
   * - 38 further SETs taken, with the single-bit correction and the scrub
     - 73
     - 
     - 973.3
   * - COMMIT taken
     - 2
     - 
     - 26.7
   * - side result (top five and flags) taken by the publisher
     - 19
     - 
     - 253.3
   * - publisher writes the record and queues the symbol, in the cycle it takes the result
     - 0
     - 
     - 0.0
   * - builder pops the symbol
     - 1
     - 
     - 13.3
   * - builder reads the record and writes the first frame word
     - 2
     - 
     - 26.7
   * - first word readable in ``tx`` (source register, synchronizer, phase, read), 4.0 to 5.0 measured
     - 
     - 5
     - 40.0
   * - MAC takes the first word and starts the preamble
     - 
     - 2
     - 16.0
   * - RGMII output register to the pins
     - 
     - 2
     - 16.0
   * - preamble and SFD
     - 
     - 8
     - 64.0
   * - total
     - 131
     - 28.25
     - 1,972.6

The table comes to 1,973 ns with the crossing allowances, 27 ns (2 core cycles) under the 2 us target. The lane's row grew from 9 to 10 cycles when the key match moved to the hash lookup in block RAM (Feed handler microarchitecture, Key table), and the other rows are those measured before that change. The scan below now finds its slowest message at 1,934 ns at the pins, with 71 cycles of SETs, where the tree before the change gave 1,918 ns with the same 71 cycles. The table keeps the 73 cycles of the earlier worst message, which are made of three parts:

- 64 cycles for the 38 SETs themselves. The side takes the first SETs of a message a cycle apart and the rest two apart. ``symbol_last_worst`` sends the same message with no error and shows these 64 cycles.
- 8 cycles for the single-bit error in the message's own row, which the shared corrector fixes at one of its nine read taps (5 cycles for a word on a tap, 8 beside one).
- 1 cycle for the scrub of another symbol, which the OPEN abandons.

The margin is small. A unit that changes its cycle counts takes them from this budget, and ``make latency`` measures the table again.

The first message after configuration or a core reset takes the same path. Its first frame sets E and is cut through (Feed arbitration), so the arbiter and the lane take no more cycles for it than for a later message. The first message of ``worst_latency_scan_0`` (39 bytes) takes 7 cycles in the arbiter and 9 in the lane, and 854 ns in all. The 254-byte message of ``symbol_last_worst``, sent first by a copy of that case without its opening snapshot, takes 7 and 9 cycles and 1,782 ns, as it does after the snapshot. These figures come from ``make latency`` and from the same probe run on that copy, which is not kept in ``tests/cases``.

A message behind a frame that only the lagging port has, or behind a failed copy on the leading port, takes the same path from its frame end on. Its frame is parsed ahead of E as it arrives (Frames ahead), so the lane has its symbol as early as for a message cut through. When the message ended before the frame it waited for, its frame end is already in its lane and only the empty units of the skipped lanes remain, which go to the merge as flags while those lanes are idle. Otherwise the frame end follows the status of the frame it waited for by 7 to 10 core cycles instead of 7 to 8, and the merge's lookup ends up to 8 cycles after the lane's symbol instead of 3, because it first takes the skipped lanes' flags and any message that came in between, such as an update of a name not in the symbol table. The worst such message in the cases below takes 1,990 ns (``ended_messages_sweep``, seq 1029), which leaves 10 ns. There two updates of a name missing from the symbol table have ended ahead, and the late ping ends at the message's own last byte, so the ended frames come in order on consecutive cycles and the merge looks up and retires both updates before it opens the message. The counts of the arbiter and the lane come from ``make latency LATENCY_CASES="lagging_port_sweep behind_ahead_sweep fragment_ahead_sweep"`` on b214fcf, and the latencies below from the checker on 1404219.

Three cases of frames that wait in a port buffer still miss the target and are listed as known misses. Each waiting frame is parsed at two bytes a cycle after the frame before it has come in order, 6.7 ns a byte, about 1.7 us for the 254-byte message:

- A continuation frame whose message started in a frame that only the lagging port delivers cannot be parsed before that frame, because a lane parses a message's frames in order. About 1.56 us for the 234 bytes that ``continuation_lag_sweep`` puts in its continuation, so the message misses 2 us whenever the start frame ends less than about 1.4 us before the continuation (2,134 to 3,457 ns).
- Such a continuation on the leading port waits at its header, and the message behind it waits in the buffer (``continuation_header_sweep``, 2,254 to 3,758 ns).
- Four message frames behind the missing one need four lanes past the one that frame E may fill, and there are three, so the fourth waits in the buffer (``ended_three_messages_sweep``, 2,214 to 3,702 ns).

The step counts come from ``make latency`` on b214fcf, and the latencies in the table from the checker on 1404219. ``make latency`` runs the cases ``symbol_last_worst``, ``first_message_latency``, ``dense_update`` and ``worst_latency_scan_0`` to ``_2`` with the probe and prints the rows of the slowest timed message, with the largest count of each row over all of them. The checker holds every timed message of those cases to the target, and their latencies are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Message
     - Latency
   * - ``symbol_last_worst``
     - the same 254-byte message with a first-probe name and no error, on each side
     - 1,798 ns
   * - ``dense_update``
     - 35 levels with the symbol key first
     - 1,710 ns
   * - ``worst_latency_scan_0`` to ``_2``
     - 108 variants of the worst message, stepped by one byte time across a scrub period
     - at most 1,934 ns
   * - ``first_message_latency``
     - the 254-byte message first after configuration and first after a core reset
     - 1,806 ns
   * - ``lagging_port_sweep``
     - the 254-byte message behind a ping that only the lagging port has, with the lag swept across the message
     - at most 1,830 ns
   * - ``behind_ahead_sweep``
     - the same message two frames behind that ping, behind a ping, an update of an unknown name or an update of a disabled symbol
     - at most 1,853 ns
   * - ``fragment_ahead_sweep``
     - the same message in two frames behind that ping
     - at most 1,822 ns
   * - ``ended_frames_mix``
     - the same message behind two frames that ended ahead, and rounds with a gap and with a message as the missing frame
     - at most 1,854 ns
   * - ``ended_messages_sweep``
     - the same message behind that ping and two updates of an unknown name
     - at most 1,990 ns
   * - ``ended_pings_sweep``
     - the same message behind that ping and three pings, or a ping, an unknown name and a ping
     - at most 1,961 ns
   * - ``ended_three_messages_sweep``
     - the same message behind that ping and three updates (listed miss)
     - 2,214 to 3,702 ns
   * - ``continuation_header_sweep``
     - the same message behind a continuation whose start only the lagging port delivers (listed miss)
     - 2,254 to 3,758 ns
   * - ``continuation_lag_sweep``
     - the same message in two frames whose first only the lagging port delivers (listed miss)
     - 2,134 to 3,457 ns in 12 of 18 rounds

Idle publish port
~~~~~~~~~~~~~~~~~

The target applies while the publish port is idle. The port is idle for a message when every publication of an earlier message has left the publish pins, inter-frame gap included, before the time t_from(M) from which that message M is held to the target (Latency). A publish frame occupies 166 byte times, 1.328 us (Feed handler interface, Publish frame), and its destination address comes 64 ns after its first preamble byte. A message M is thus held to the target when t_DA(p) + 1,264 ns <= t_from(M) for every publication p of an earlier message. Other messages are published and checked for content, but not held to the target.

A message that follows another within one publish frame time waits for the wire. Take a 256-byte message followed at once on the same port by the 21-byte update ``{"s":"X","b":[[1,1]]}``. The second last byte comes 97 byte times (776 ns) after the first, made up of 4 FCS bytes, a 12-byte gap, 8 bytes of preamble and SFD, 42 bytes of Ethernet, IPv4 and UDP headers, the 8-byte sequence number, a 2-byte WebSocket header and the 21 bytes of text. With the first message as in ``symbol_last_worst``, the first publication's destination address leaves 1,758 ns after the first message and the second one at least 1,328 ns later, so the second message sees 1,758 + 1,328 - 776 = 2,310 ns, although its own path is much shorter.

Rates
-----

Both ports carry the same feed, so first copies arrive at 125 MB/s sustained. They can come at up to 250 MB/s together for a while, when the arbiter drains the backlog of one port after a wait while the other keeps delivering. At about 22 bytes per level, the densest realistic feed carries 125 MB/s / 22 = 5.7 million level updates a second, and the burst 11.4 million.

.. list-table::
   :header-rows: 1

   * - Stage
     - Capacity
     - Load
   * - arbiter, 4 bytes per core cycle
     - 300 MB/s
     - 250 MB/s burst
   * - lanes, 4 lanes of 2 bytes per core cycle
     - 600 MB/s, 150 MB/s per lane
     - 250 MB/s burst, 125 MB/s for one long message
   * - book side, any symbol, one level per 4 core cycles
     - 18.75 million levels a second
     - 11.4 million in the burst, 5.7 million sustained
   * - book side, same symbol, one level per 2 core cycles
     - 37.5 million levels a second
     - 20.8 million for six-byte levels at 125 MB/s
   * - merge, single-level messages on alternating symbols, 7 core cycles each (10 when every name is found at its fourth probe)
     - 10.7 million messages a second (7.5 million)
     - 1.3 million sustained, 2.6 million in the burst
   * - publish port, one frame per 1.328 us
     - 753,000 publications a second
     - every record change, with the excess merged

Each datagram carries one WebSocket frame, so the 21-byte update of the Idle publish port example occupies 97 byte times on the wire, and messages arrive at most 1.3 million a second per port, 2.6 million in a burst from both. The merge spends 7 core cycles on a single-level message (an OPEN, a SET and a COMMIT, with the symbol lookup), and 10 when the name is found at its fourth probe, which keeps ahead of the burst as well. Beyond its levels, the merge spends 6 core cycles on a message (the lookup, the check stage and the end item), 9 when the name is found at its fourth probe, and one more for an update whose levels open both sides. The levels go at the sides' rates, one a cycle when they alternate between the sides and one every 2 cycles on one side, so a backlog of messages with n levels on one side drains in at most 2n + 6 core cycles a message (2n + 9 with fourth-probe names) while the side keeps its same-symbol rate. One lane alone outruns the wire, so a long message never holds back the messages behind it in release order. The same-symbol rate covers the densest message, whose levels all hit one symbol. Levels of six bytes would exceed 37.5 million a second only during a 250 MB/s burst, which only lengthens the drain of a backlog that is already in the buffers.

The publish rate follows from the 166 byte times of the frame format. An earlier estimate of about 170 bytes and 1.36 us per frame gave 730,000 a second, and the frame format's figure replaces it.

Resources and pins
------------------

The LFE5U-85F has 83,640 LUTs and 208 EBRs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs each
     - EBRs each
   * - feed port: RGMII receive, MAC, IPv4/UDP filter, 8 KB port buffer, request transmit
     - 2
     - 2,400
     - 4
   * - sequence arbiter, gap detector, WebSocket deframer, snapshot requester
     - 1
     - 2,800
     - 6
   * - parse lane, two bytes per cycle, input FIFO and 1,022-level output buffer
     - 4
     - 4,500
     - 5
   * - decimal converter
     - 8
     - 1,000
     - 0
   * - symbol table and in-order merge, with the scalers
     - 1
     - 3,000
     - 12
   * - book side, 512 symbols by 24 levels and the floor word, SECDED
     - 2
     - 12,400
     - 50
   * - publisher, record store, transmit FIFO, transmit MAC P
     - 1
     - 3,500
     - 23
   * - registers, counters, clock monitors, MDIO
     - 1
     - 1,500
     - 0
   * - total
     - 
     - 66,400 (79%)
     - 169 (81%)

A book side stores its 24 level words in 48 EBRs and the floor word in two more, 50 in all. Its LUTs are mostly the inline SECDED decode, correction and encode of 25 words, about 12,000 for the 24 levels and 400 for the floor word with its compare.

The requirement sizes the whole image at about 49,400 LUTs. That figure stands as the customer's estimate, and our count is 17,000 higher. The book sides account for 2 x (12,400 - 6,500) = 11,800 of it, because they correct every word inline, and the lanes for 4 x (4,500 - 3,200) = 5,200, because they take two bytes a cycle. If the first full place and route is congested, correction moves to a stall-and-retry path first, which saves about 2,400 LUTs per side.

The design uses 55 of the 259 user I/O. The interface document places them by bank (Feed handler interface, Pins and banks).

Model checking
--------------

Two Murphi models check the two protocols that carry most of the ordering risk, the feed arbitration and the book-side pipeline. ``make -C model`` runs the arbitration model in six runs and the book-side model at five sizes, each with rumur on ``THREADS`` verifier threads (four unless set), and fails on any error, deadlock or a run past five minutes (``LIMIT``). A run listed in ``tests/known_misses.txt`` still runs and is reported, but its failure does not fail the whole. ``make -C model faults`` plants 53 faults in copies of the models and runs each on one thread, so that the first error found is always the same, with ``THREADS`` faults at a time and up to ten minutes each (``FAULT_LIMIT``). It fails unless each fault raises its own message, and a fault whose run times out counts as not caught.

The figures below come from ``make -C model THREADS=4`` and ``make -C model faults THREADS=4``, run one after the other while other simulations shared the machine. Every run passes. ``arbiter_control`` checks no liveness (Arbitration model).

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Result
   * - ``arbiter``
     - 5,872,792
     - no error, 152 s
   * - ``arbiter_three``
     - 3,202,775
     - no error, 73 s
   * - ``arbiter_ended``
     - 1,152,489
     - no error, 27 s
   * - ``arbiter_behind``
     - 783,912
     - no error, 21 s
   * - ``arbiter_ended3``
     - 1,463,968
     - no error, 47 s
   * - ``arbiter_control``
     - 51,703,496
     - no error, 261 s
   * - ``book_side``
     - 531,668
     - no error, 19 s
   * - ``book_side_rows``
     - 386,132
     - no error, 16 s
   * - ``book_side_errors``
     - 3,894,318
     - no error, 104 s
   * - ``book_side_fixes``
     - 2,311,156
     - no error, 46 s
   * - ``book_side_reports``
     - 2,767,550
     - no error, 78 s
   * - ``make -C model faults``
     - 
     - 53 of 53 faults caught

The verifiers ran for 844 s in all, the whole of ``make -C model`` for 16 minutes, and ``make -C model faults`` for 8 minutes. ``arbiter_control`` took 261 s, which leaves little margin under the five-minute limit of the other runs on a loaded machine, so it runs under the ten-minute limit of the planted faults. On eight threads it took 129 s. Under the lane rule of Frames ahead the other arbitration runs explore between 2 % fewer and 9 % more states than under the earlier rule, and ``arbiter_control``, which then failed after 12,754,385 states, explores 51,703,496.

Arbitration model
~~~~~~~~~~~~~~~~~

``model/arbiter.m`` follows the frames of one symbol from the two paths to the merge. A copy can arrive good, fail its FCS, be lost or carry a corrupted sequence number, and a port can go down mid-frame. Port buffers hold two frames. There are four lanes, since frame E fills one lane, or two while a message is open, and up to three frames ahead or ended use the others. Each lane has an input FIFO and room for one finished unit. Both paths start at frame 0. The frames follow one of three layouts:

- In the first, frame 0 opens an update that frame 1 continues, frame 2 is a snapshot and frame 3 an update. A run with this layout starts as after a core reset, with E unknown.
- In the second, frame 0 starts an update without FIN that frame 1 abandons, frame 1 opens a snapshot that frame 2 continues, and frame 3 is an update. A run with this layout starts with E final at frame 0.
- The third is the second with a control frame between the two frames of the snapshot: frame 2 is the control frame, frame 3 continues the snapshot and frame 4 is an update. A run with this layout also starts with E final at frame 0.

The model has the start from the first head frame with its provisional E, the cut-through transfer, the gap rules, lane checkpoints and rollback, abandon and gap markers, the round-robin merge and the stale mark. It also has control frames, one frame ahead at a time and up to three ended frames, with the rules of Frames ahead as the RTL has them:

- Frame E + 1 of one port is taken one lane past the next lane while frame E is awaited or in transfer from the other port, and two lanes past it while a message is open. The other copy of a text or binary frame in transfer whose status is not yet known is taken one lane on, and while E is provisional only a copy at or below E + 1 is taken, also one lane on.
- No frame is taken ahead while the open message's lane lies anywhere from the next lane up to the lane it would take. Except for the other copy of the frame in transfer, no frame is taken into the next lane, nor into the lane after it while a message is open.
- A control frame in order sends nothing to the lanes, and an open message stays open across it.
- A text or binary frame ahead sends its start, parks at a good end and leaves an empty unit at a failed one. Any other frame ahead waits at its header.
- Once no frame is in transfer in order, the frame ahead goes on in order when E reaches it, or as the first frame when E is unknown. It is dropped when E has passed it, when it is no longer right behind E and the ended frames, when the lanes before it are not the ones it was taken past, and when it waits at its header and its status turns bad. The lanes it skips get empty units, and a dropped start in the first of them is closed by an empty abandon.
- While an ended frame is at E, or the frame ahead is anything but waiting right behind E and the ended frames with its lanes, no frame is taken in order and no gap is declared. While its end is being taken the frame ahead is not resolved, and the frame in order and the gap rules go on without it.
- A text or binary frame in transfer that fails leaves an empty unit, and no dropped start, when its other copy was taken ahead as the copy of the frame in transfer (also when that copy has failed) and when it went out ahead while a message was open.
- A gap abandons an open message in that message's lane and puts its marker into the next lane. A gap behind a dropped start sends the abandon, with the cause ``AB_GAP_HERE``, and the marker into that start's lane, and the next lane moves on by one. The lane keeps the cause in its unit, and the merge stays on the lane after that unit to take the marker behind it.
- With E final, a frame ahead right behind E and the ended frames, other than the other copy of a frame in transfer, sends its frame end into its lane as soon as it ends good and waits ended. A control frame ahead in that place waits ended as soon as its status is good, with no lane. Up to three frames wait ended, all from one port. That port's next frame is taken ahead behind them while fewer than three of them are message starts and E has not reached the first of them. It goes into the lane after the last ended message start, or where a frame at E + 1 would go when none of them is a start. Behind three ended frames it is taken but cannot end. A continuation behind an ended start without FIN goes into that start's lane, also past an ended control frame, and when it fails it is rolled back there, leaves no empty unit and gives up its place ahead.
- When E reaches the first ended frame, a message start first abandons an open message in a step of its own. It then fills the lanes skipped before it with empty units, moves the next lane past its own, and E advances. An ended continuation only updates the open message, and an ended control frame only advances E. An ended frame is the pending frame of its port for the gap rules.
- Each ended frame records whether it is a message frame, and only message frames have a lane. The count of ended starts, the lane of the next frame ahead, the open chain for a continuation, the fill when an ended frame comes in order and the checks on the lanes of ended frames look at message frames only. The RTL keeps a stale value in the lane field of a control frame. The model leaves that field undefined, so the verifier fails on any read of it.

Two heads read in the same cycle are one state in the model, so of two candidate first frames the lower always goes first, and a head read a cycle later is a later rule. Likewise a frame taken ahead in the cycle in which the frame in order fails is one of two rules in either order.

It checks the following:

- A lane or the merge that meets an item its state does not expect raises an error, and an empty unit never carries a committed frame.
- Units reach the merge in message order, with empty units left out, and no message is applied twice.
- No unit other than the frame ahead's own goes to its lane once it has sent its start or failed. No unit other than an ended message frame's own goes to its lane, and no frame ahead starts there. No rule reads the lane of an ended control frame.
- E never passes an ended frame. An ended frame waits at E or at E + 1, no gap passes it, and it comes in order with no frame in transfer, with no dropped start before it and with at most two lanes to fill. An ended continuation finds its message open in its own lane. No fourth frame and no frame of the other port joins the ended frames. Each of these checks, and the three on the lanes of ended frames above, fails on one of the planted faults.
- A frame ahead is dropped only when E has passed it or when it failed at its header, never for want of lanes.
- A gap never meets both an open message and a dropped start, since it can close only one of them.
- When one path has no fault, every message from the start on is applied, no gap is declared and the symbol is not stale at the end. The start is frame 0 when a run starts with E final. Otherwise it is the lowest frame of which a good copy had reached a buffer when a first frame was chosen or when a first frame failed. A good copy that reaches the late port while a first frame goes on to succeed is older than the start and may be a duplicate.
- A gap never skips a frame of which a path can still deliver a good copy (R2-1).
- A snapshot clears only a stale mark that was set before it in message order.
- No state is stuck, and every state can reach the end of the run. ``arbiter_control`` checks only the first of these.

The runs differ in their layout and sizes:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Frames
     - Faults in a run
     - Items per lane FIFO
     - Liveness
   * - ``arbiter``
     - first
     - 4
     - 2
     - 2
     - yes
   * - ``arbiter_three``
     - first
     - 3
     - 3
     - 3
     - yes
   * - ``arbiter_ended``
     - second
     - 3
     - 2
     - 2
     - yes
   * - ``arbiter_behind``
     - second
     - 4
     - 1
     - 2
     - yes
   * - ``arbiter_ended3``
     - third
     - 5
     - 1
     - 2
     - yes
   * - ``arbiter_control``
     - third
     - 5
     - 2
     - 3
     - no

With three faults and three items per lane FIFO on four frames, the sizes the model was first written for, a run explored 63.7 million states in 350 s on four threads without an error, but its liveness proof then had 63.6 million states left and was stopped at ten minutes. Two shorter trials were stopped early: two faults with FIFOs of three items explored 14.4 million states in 97 s and then proved its liveness at a few hundred states a second, and three faults with FIFOs of two had explored 25 million states after 151 s. Two faults and two items bring the four frames within the limit. Two faults cover a fault on each path, or two on one path with the other clean, but not the cases that need a third, such as the gap after a failed start that went out ahead while a message was open. ``arbiter_three`` keeps three faults and three items on three frames, where no frame follows the snapshot, so its snapshot check has no later stale mark to meet.

A frame ends ahead only at E + 1 with E final, and after a core reset E is final only once a first frame has gone through. In the first layout only the single frames 2 and 3 can therefore end ahead, and nothing is taken behind frame 2 because that lane would be the one of message 0, which stays open while frame 1 is awaited. The second layout starts with E final, so every form is reached: frame 1 ends ahead as a start without FIN, frame 2 follows it ahead into its lane, frame 0's message is abandoned when E reaches frame 1, and in ``arbiter_behind`` frame 3 is taken behind two ended frames. Cover statements in copies of the runs, which the model does not keep, showed each of these forms and each fill of none, one and two lanes reached in some run. A run of the second layout with four frames and two faults explored 8,165,593 states without an error in 231 s on four threads, which leaves too little of the five-minute limit on a loaded machine. We therefore split it. ``arbiter_ended`` keeps two faults on three frames, which a continuation ahead that fails needs (one fault delays frame 0 and the other fails frame 2), and ``arbiter_behind`` keeps the fourth frame with one fault. Its one fault is the one that delays frame 0, so a message start taken behind ended frames is not covered together with any other fault.

``arbiter_ended3`` is the smallest run in which three frames end ahead with a fourth behind them. Frame 0 is lost on one port, frames 1 to 3 end ahead on the other as a start without FIN, the control frame and the continuation, and frame 4 is then taken behind them into the lane after frame 1's, where it starts but cannot end ahead while three frames wait ended. Cover statements in a copy of the run showed these states reached, together with a continuation taken behind a start and an ended control frame, a frame taken behind an ended control frame, an ended control frame that comes in order at E, control frames in order and ahead, and fills of one and two lanes. With its one fault no gap is declared while frames are ended.

The gap behind a dropped start, with the merge staying on its lane, is reached in ``arbiter`` and ``arbiter_ended``. Cover statements in copies of ``arbiter_three``, ``arbiter_behind`` and ``arbiter_ended3`` found it in none of them.

``arbiter_control`` is ``arbiter_ended3`` with a second fault and FIFOs of three items. It explores 51,703,496 states with no error and no stuck state, but its liveness property is taken out of the run. With the property in, the search ended after 253 s on four threads, and the proof then had 51.7 million states left and proved at most a few hundred a second. A copy with FIFOs of two items proved its liveness, with 18,367,154 states, but took 690 s on four threads on a heavily loaded machine, which is also past the limit. So for a control frame with two faults we have the assertions, the invariant and the absence of stuck states, and no proof that every state can reach the end of the run.

The run found the counterexample that set the current clash test. When a frame ahead was refused only for a lane that held the open message, it failed as follows, and the planted fault that restores that test fails the same way:

- Port A delivers frames 0, 1 and 2 good. Port B delivers frame 0 with the corrupted sequence number 2 and frame 1 with the corrupted sequence number 3, both with a failing FCS.
- A's frame 0 opens message 0 without FIN in lane 0, and E = 1. While A's frame 1 is in transfer, B's copy numbered 2 is taken ahead as E + 1, two lanes past the next lane because message 0 is open, into lane 3. A's frame 1 abandons message 0 and opens message 1 without FIN in lane 1, and E = 2.
- B's copy numbered 2 starts ahead and comes in order at E, lane 2 gets an empty unit, and the copy fails. It went out ahead while a message was open, so it leaves an empty unit in lane 3, and the next lane is lane 0. Lane 1, which holds the open message, is now the lane after the next one.
- A's frame 2, the control frame, goes in order, and B's copy numbered 3 is taken ahead as E + 1, two lanes past the next lane, into lane 2. The control frame ends and E = 3, with message 1 still open.
- The copy numbered 3 starts ahead and comes in order at E. Lanes 0 and 1 get the empty units of the lanes it skipped, and lane 1 meets an empty unit while message 1 is open.

A frame ahead is thus taken past the lane of the open message, which the lane order allows once empty units have taken the other lanes. Without a control frame, frame E itself, or the gap that skips it, continues or closes the open message before the frame ahead comes in order. With a control frame at E the message stays open, and the fill reaches its lane first. With FIFOs of two items the same fault ends in a deadlock instead, because the lane of the frame ahead is full.

The clause of the clash test that refuses the next lane itself has no effect in these layouts. A copy of each run but ``arbiter_control`` without it explored exactly the states of the run. A frame wishes for the next lane only behind two ended message starts taken while a message was open, and no layout reaches that.

Some rules of the ended frames have no effect that the other checks see. A copy of ``arbiter_ended3`` in which an ended control frame closes the chain of the message before it passed with 1,402,322 states, as the continuation then waits at its header. A copy of ``arbiter_ended`` with three faults and FIFOs of three items that takes the frame behind the ended frames from the other port passed with 9,774,042 states, so the model asserts that every ended frame comes from one port. With the rule in place that run passes with 9,587,784 states in 242 s on four threads, and with FIFOs of two items with 3,765,617 states in 84 s. Under the earlier clash test the copy with FIFOs of two items deadlocked, because a frame ahead was taken past the lane of the open message as in ``arbiter_control``.

The model leaves out sequence wrap, a core reset in mid-run, control frames outside the third layout, RSV, length and opcode errors, the stall time-out and the stopped receive clock that it covers, a port that comes back, and the snapshot request. It also leaves out the counters, the buffered path of the frames behind a frame ahead, and the RTL's cycle timing: the registered wish to take a frame ahead, the gap decided a cycle after its conditions, the header decision of an engine ahead kept out of the resolution for a cycle, a frame ahead that comes in order in the commit cycle of a frame with no lane record, and the alternate pushes of two engines. For ended frames it leaves out the registered compare of the first one with E, the cycle after an entry joins or leaves in which nothing is taken or ended ahead, the frame end that must leave before the entry joins, the control frame judged at its header a cycle before it joins, and the records that must leave before an ended frame comes in order. The gap timer fires in the model only when the other path will send nothing more, which is the skew that the time-out is sized for. Two of the rules cover each other in the model. With a failed copy ahead counted for the empty unit, no fill of skipped lanes begins at a dropped start, since that run has no control frame ahead, and a copy of the three-fault run without the empty abandon of the fill passed with exactly the states of the run itself (3,202,775), as did such copies of ``arbiter`` and ``arbiter_ended3``. A copy in which a failed copy ahead does not count passed as well (3,265,619 states), because the empty abandon of the fill then closes the dropped start. Neither rule has a planted fault of its own.

We had to decide these points, and the specification now states them:

- A port's buffer is read whatever its link state, and a down port counts for the gap rule only once its buffer is empty. A transfer is never aborted because its port goes down, since the port buffer closes the cut frame with a bad status. A copy of the model that declared the gap as soon as the other port went down skipped a good copy of frame E that had arrived whole before the link fell, and one that read only the buffers of ports that were up deadlocked.
- A text or binary frame that arrives while a message is open abandons that message only when the frame is whole with a good FCS. When the abandon was taken on the header, a corrupted copy ended a good message.
- The lane pointer moves on when a unit ends (FIN, abandon, gap marker or empty unit) and never when a first frame is dropped, so a retried first frame goes to the same lane.
- When both heads hold frame E, either port may go first.
- While E is provisional the other port's heads are held, not dropped. In a copy of the model that dropped a head below the provisional E, port A lost frame 0, port B's frame 0 carried the corrupted sequence number 3 and went first, and A's good frames 1 and 2 were dropped as duplicates during its transfer. After B's frame failed, the start was B's frame 1, and the gap that followed skipped frame 2, which A had delivered good.
- A failed first frame makes E unknown again. A copy that kept the failed frame's sequence number as E dropped every good frame of the other port below it, and lost message 0 although port B delivered every frame good.
- A frame ahead that waits at its header and whose status turns bad is dropped as a bad head. Without this, with the other port down, the frame ahead was never resolved and the run could not end.
- While E is provisional only a copy at or below E + 1 is taken ahead, one lane on. A higher copy could have to be dropped for want of lanes, and it could be the only good copy of its frame.
- A text or binary frame that went out ahead while a message was open and then fails leaves an empty unit. Otherwise a gap that followed met both the open message and the dropped start.
- A frame at E + 1 keeps its place with one lane before it as well as with two. It is taken two lanes on only while a message is open, and a failed copy of E that leaves an empty unit then takes one of them. When it asked for exactly the two lanes it was taken past, port B's copy of frame 0 with the corrupted sequence number 1 was taken ahead while E was provisional, went on in order as frame 1 while frame 0's message was open, and failed; port A's good frame 2, taken ahead as E + 1 meanwhile, was dropped for want of lanes, and a gap then skipped it (R2-1).

The second layout also reaches a lane order that no rule names. Once the empty units of message starts that went out while a message was open and then failed, and of the lanes that they skipped, have taken the other three lanes, the next lane is the one of the open message. A new start then abandons that message and opens in the same lane, one unit after the other, and the merge still takes them in order. A copy of the model whose room checks took the two lanes to differ overflowed a lane FIFO there.

The top-level case ``arb_corrupt_new_message`` repeats the counterexample of the second point.

Book-side model
~~~~~~~~~~~~~~~

``model/book_side.m`` is one bid side, cycle by cycle, with the registers of the sliced book side (Microarchitecture and internal interfaces, Book side pipeline). It holds the op queue with its fetch, forward and unit marks, the fetch candidate, the read address, RAM output and read stage, and per word the prefetch word, syndrome and pending flag. It holds the syndrome chain with its group registers and settling counts, the decoder, the fix engine and the group copies of its controls, the compare, select and update stages, the working row, the write port, the result register, the injection registers, the scrub, and the store of double-bit reports from scrubs and aborted OPENs.

As in the RTL, the stage, the OPEN and scrub loads and the scrub abandon, with the prefetch clear of each, are decided a cycle ahead. Each edge fills the registers of these decisions (``early``) for the next edge from the state it leaves, and each edge works them out again from its own registers and asserts that they are the ones it acts on. A fix that is still active counts as busy for these decisions even in the cycle that releases it. A flush is not known a cycle ahead, so it is decided in its own cycle, and its prefetch clear and the clear of the pending flags reach the slices a cycle later, as the RTL's late copy of the flush has them. The host arm is the only input that can change between two edges, so a COMMIT acts on the arm as the decisions saw it (``inject_seen``), two cycles after the host's write.

The report store holds ``STORE`` reports (2), oldest first. A report enters at its scrub write or ABORT and leaves when the scrub-clear unit of its symbol opens, and the merge is shown the oldest report not yet taken. An OPEN loads with the double-bit flag while its symbol has a report in the store, and an ABORT whose report would find the store full waits at the head. A symbol never holds two reports, so with two symbols a store of two never fills, and the wait can be reached only with a store of one (a planted fault below).

The book RAM holds two symbols of four words, which stand for levels 0, 1 and 23 and the floor word of the RTL. They keep the RTL's taps (level 0 and the floor), neighbours and chain groups: levels 0 and 1 are in group 0, level 23 in group 3 and the floor in group 4, and the chain registers of groups 1 and 2 are kept although no word of the model lies in them. A word is therefore swapped, fixed and released in as many cycles as in the RTL. Level 0 has no better neighbour and the floor no worse one. In place of its check bits each word carries two flip bits, one set for a single-bit error and both for a double-bit error. The syndrome is the flip bits themselves, so the syndrome of a single-bit error is its own flip mask.

The merge pushes at most one op a cycle while the queue has room. Its messages are on either symbol, carry SET and DELETE at prices 1 and 2 and CLEAR, and end in COMMIT or ABORT. Between units it may take a double-bit report and then sends the scrub-clear unit. The publisher may hold the result register for any number of cycles, the scrub timer may expire in any cycle, a RAM error may strike any word at any time, and the host may arm an injection at any time.

The five runs differ only in their sizes and errors:

.. list-table::
   :header-rows: 1

   * - Run
     - Queue
     - Row ops per message
     - Errors
     - Covers
   * - ``book_side``
     - 4
     - 1
     - none
     - reads and writes between messages, messages X, Y, X inside the queue, forwarding, the flush and the abandoned scrub
   * - ``book_side_rows``
     - 3
     - 2
     - none
     - row ops back to back, each comparing while the one before it updates
   * - ``book_side_errors``
     - 2
     - 1
     - one single- or double-bit RAM error in any word, or one injection of one or two bits into any word or beyond the row
     - the fix on a tap and beside one, the write-back, the scrub's fix and report, the report of an aborted OPEN, the scrub-clear unit, and the injected commit with an arm in any cycle around its COMMIT
   * - ``book_side_fixes``
     - 1
     - 1
     - two errors struck at once in one row: two single-bit errors, or a single- and a double-bit error in either order
     - fixes in turn, lowest word first, and a double-bit error after a single-bit one. Every book starts full (levels at prices 5, 4 and 3, floor at 1), so that each word of a fixed row differs from its neighbours
   * - ``book_side_reports``
     - 2
     - 1
     - two double-bit errors, in level 0
     - two reports in the store at once, shown and taken oldest first, each freed by the scrub-clear unit of its own symbol

The timing is the RTL's, counted from the cycle t in which an op leaves the queue head:

.. list-table::
   :header-rows: 1

   * - Operation
     - Timing
   * - OPEN, loaded
     - the stage is decided at t-2 or earlier and the load with its prefetch clear at t-1. The prefetch row enters the working row at the end of t+1, and the next op may leave the head at t+2 when the row has no error
   * - OPEN, forwarded
     - keeps the working row of the last COMMIT of its symbol, and flushes the reads to be fetched again when that COMMIT is no longer the last. The flush is decided at t, and its prefetch clear reaches the slices a cycle later than a load's
   * - SET, DELETE, CLEAR
     - compare at t, select at t+1 and update at the end of t+2, and the next row op may leave at t+2 with the flags forwarded from the update stage
   * - COMMIT
     - the result and the RAM write take the working row at t+2, and the next COMMIT waits until the result register is free
   * - error at an OPEN
     - the pending flags are set when the slices take the row, a cycle after the cycle s in which the group registers hold the stage, and the first flagged word may be accepted at s+4. A fix accepted in cycle A swaps at A+2, XORs at A+3 and swaps back at A+4 (a tap word is XORed at A+2). The next word may be accepted at A+5, and the head is released at A+5 after the last word
   * - host arm
     - an arm that the host writes in cycle w reads as set from w+1. The first COMMIT that leaves the head at w+2 or later with no prefetch row staged takes it, and no stage behind a COMMIT is decided while the arm reads as set
   * - injected COMMIT
     - the result is taken as for any COMMIT, the fix engine takes the host's mask at t+2, and the row is written at the end of t+7
   * - scrub
     - reads, loads and fixes like an OPEN, writes back while no op is at the head, and is abandoned as soon as one is

It checks the following:

- Every SET, DELETE and CLEAR leaves the working row equal to the reference, and a COMMIT publishes and writes its own message's row with its corrected and double-bit flags (DR-1). Results come only from COMMITs, one each, in message order.
- Every load takes its own symbol's row as the ops before it left the book, and a forwarded row equals the book.
- Every RAM write equals its reference row with no flip, no read meets a write of the same row, and an aborted message never reaches RAM (R2-4). RAM equals the book whenever the side is quiet. The write of an injected commit differs from the committed row by exactly the mask in the chosen word, and by nothing when the word is beyond the row.
- The row after each fix equals the book's row with no flip left, or the empty row after a double-bit error.
- A fix swap exchanges one tap with one neighbour and leaves every other word, and a fix XOR changes only the flip bits of one tap word.
- Fixes run one word at a time, lowest index first, and the decoder takes the syndrome of the word it fixes.
- No op leaves the head while a word of the loaded row is left to fix or a fix step is on its way from the accept to the update stage.
- The head is released at most 3 cycles after the load of a clean row, at most 8 after the load of a row with one word to fix, and 5 more for each further word.
- Each error is counted once, whether a scrub, an OPEN or an OPEN of an aborted message finds it (CR-7).
- A double-bit report, from a scrub or from the OPEN of an aborted message, stays in the store until the scrub-clear unit of its symbol opens, and every OPEN of that symbol before then reports it. The store holds a report for exactly the symbols that the reference has pending, the merge takes only the report it is shown, every scrub-clear unit finds its report, and no report finds the store full.
- Each early decision matches the decision worked out again from the registers it was taken from.
- Every side stays sorted above its floor, with no used level after an empty one.
- No row word takes two sources at once, such as a prefetch row that was not cleared, and no row op compares an uncorrected word.
- The head op never waits more than 16 cycles unless the result register is full, and no state has only rules that lead back to itself. The merge may put off a take for any number of cycles, so this bound also fails whenever an ABORT can wait for a free entry of the store.

The release bounds were tight in the runs of the model before the early decisions and the store, and that has not been repeated on the current model. A copy of ``book_side_errors`` with a bound of 7 for one word failed on a single-bit error in level 0, and a copy of ``book_side_fixes`` with 4 for a further word failed on two single-bit errors in levels 0 and 1. A copy of ``book_side_errors`` with a bound of 2 for a clean row passed, so a clean row was always released at t+2 in that model. A word on a tap takes as long as a word beside one, because the engine waits for all four of its steps before it accepts the next word or releases the head.

At start-up the model also runs every sorted row of up to three levels over five prices, every floor below it and every pair of row ops through the compare, select and update functions that the pipeline uses, the second op comparing while the first updates. Drops, the floor and the forwarded flags of a full row are covered there, because with two prices a row never fills in the pipeline runs.

The model leaves out the ask side, which mirrors the bid side, and the ECC code itself. It also leaves out the used flags beside the row (taken from the quantity), the group copies of the prices, selects and fix controls (one copy stands for all, since every copy takes the same value), the reset sweep, the counters other than ``CORRECTED`` and ``DOUBLE_ERRORS``, the monitor flag of a write, quantities other than 1 in the pipeline runs, the result beyond two levels, and the sizing of the RTL's seven-entry report store. The runs have these further limits:

- Only ``book_side_fixes`` has two errors in one row, and they strike at the same time, with a queue of one op. A second error that strikes while the first is being fixed, or an injection beside a RAM error, is not covered.
- Only ``book_side_reports`` has two double-bit errors in flight, both in level 0, and it has no single-bit error.
- The runs with errors have a queue of one or two ops, so no second OPEN of a symbol is marked as its scrub-clear unit while the first is queued. The model would fail such an OPEN on its check that every unit finds its report, where the RTL frees nothing.
- Outside ``book_side_fixes`` the books start empty and never fill, so level 23 and the floor hold no data and a swap between them is seen only through the flip bits.
- The host arms at most one injection per run and never rewrites the injection registers while it is armed. Masks of three or more bits, which SECDED cannot correct, are not injected.
- The scrub timer fires at any time and may pick either symbol, where the RTL scrubs one symbol after another every 64 cycles.
- A liveness property took more than ten minutes to prove at the smallest of the earlier sizes, so the wait bound of the head op stands in for it.

``book_side_reports`` checks the store with two double-bit errors in level 0, which can put a report of each symbol in the store at once. Its invariant requires the store to hold a report for exactly the symbols that the reference has pending, from the scrub write or ABORT to the OPEN of the scrub-clear unit, and the head op's wait bound fails as soon as an ABORT can wait for an entry. It completes without an error (2,767,550 states in the table above). Both planted faults of the store were caught. With each new report put in place of the one held, the ABORTs of two OPENs with double-bit errors, of symbols 1 and then 0, left only symbol 0 in the store. With a store of one entry, the ABORT of symbol 0 waited at the head for the entry of symbol 1, whose report the merge had not taken, until the wait bound failed.

We had to decide these points:

- Every OPEN of a symbol that is pushed after the merge took its report, up to the OPEN of the scrub-clear unit, is marked as the unit, not only the first, and the first marked OPEN to leave the head frees the entry. A copy of an earlier model that required a single mark failed on a scrub-clear unit followed at once by a message of the same symbol. The extra marks are harmless in the RTL, because no new report of that symbol is raised while its report is held. A scrub starts only with the store empty, and an aborted OPEN of a symbol with a report raises none.
- No read meets a write of the same row, so the model, like the RAM, has no rule for what such a read would return. It asserts the rule instead.
- A forwarded OPEN may leave the head in the cycle after its COMMIT, while the last row op still updates, so the forwarded row is complete only at the end of that cycle. Nothing reads it earlier.
- A double-bit error found at the OPEN of a message that aborts clears the row in RAM through the write-back and is reported to the merge like a scrub's, so the merge runs the scrub-clear unit and the emptied side is published with its stale mark.
- The pending flags are cleared only by a fix, a double-bit error, a flush or an abandoned scrub, and not with the prefetch word after a load. A copy of the model that cleared them with the prefetch word released the head with the row still uncorrected.
- No OPEN is staged behind a COMMIT while an injection is armed. A copy of the model that staged it ORed the next row into the injected row (a planted fault below).
- A COMMIT acts on the arm as the early decisions saw it, a cycle after the arm reads as set. A copy of the model in which the COMMIT acted on the arm as soon as it read as set took the injection behind a stage decided without the arm (a planted fault below).
- The head is released in the cycle in which the flags show no word left, so a fixed OPEN row may be written back after the first SET of its message has left the head. The write-back still carries the fixed row, because that SET updates the row only at the end of the cycle of the write, and the COMMIT's write follows.
- A fix accepted in the cycle that abandons a scrub still sends its first swap or XOR to the slices. It lands in a row that nothing reads before the next load, so the model lets it through on a row that is no longer in use.
- With the check for older ops of its symbol taken out of the fetch scan or out of the push candidate, the model read an OPEN's row on the edge of the COMMIT write of its symbol, for messages X, Y, X in the queue.

Planted faults
~~~~~~~~~~~~~~

Each fault of ``make -C model faults`` is a ``sed`` edit of the model, usually of one line or one size, in the copy made for one run. It counts as caught only when that run fails with the message given here. The states and the verifier time are those at which the run above, on one thread, found the failure.

Under the current lane rule two faults are caught by other checks than before. A gap marker that moves the lane pointer on twice, and an ended frame at E that does not hold back takes in order, now send a unit into a lane that a frame ahead or an ended frame holds, before any deadlock or transfer check is reached. No ended message start in ``arbiter_ended`` has lanes to fill any more, so the fault in that fill runs on ``arbiter_behind``, which reaches a fill of two lanes.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Caught by
     - States, time
   * - a head above E counts toward a gap whether or not its frame is good
     - ``arbiter``
     - gap skips a frame that a path can still deliver good
     - 22,656, 0 s
   * - a whole frame that starts a new message abandons the open one even when its FCS fails
     - ``arbiter``
     - an ended frame came in order over a lane still in use
     - 718,908, 10 s
   * - a lane that drops the first frame of a message goes back to an open message instead of idle
     - ``arbiter``
     - lane with an open message got an item other than a continuation or abandon
     - 20,769, 0 s
   * - a gap marker moves the lane pointer on twice
     - ``arbiter``
     - a unit took the lane of the frame ahead
     - 476,040, 7 s
   * - heads are dropped while E is provisional, instead of held
     - ``arbiter``
     - gap skips a frame that a path can still deliver good
     - 864,284, 15 s
   * - a failed first frame leaves its sequence number as a known E
     - ``arbiter``
     - a frame ahead was dropped for want of lanes
     - 39,692, 1 s
   * - a frame at E + 1 is taken one lane past the next lane also while a message is open, and the clash test then refuses only the next lane
     - ``arbiter``
     - a frame ahead was dropped for want of lanes
     - 285,444, 4 s
   * - a frame ahead that waits at its header is not dropped when its status turns bad
     - ``arbiter``
     - deadlock
     - 94,515, 2 s
   * - a text or binary frame that went out ahead while a message was open leaves a dropped start when it fails
     - ``arbiter_three``
     - gap meets both an open message and a dropped start
     - 563,368, 6 s
   * - a frame at E + 1 keeps its place only with two lanes before it, not with one
     - ``arbiter_three``
     - a frame ahead was dropped for want of lanes
     - 563,252, 6 s
   * - an ended message start comes in order without filling the lanes skipped before it
     - ``arbiter_behind``
     - deadlock
     - 693,794, 10 s
   * - an ended message start comes in order without abandoning the open message
     - ``arbiter_ended``
     - deadlock
     - 574,434, 7 s
   * - a frame behind ended frames is taken where a frame at E + 1 would go, one lane past the next lane or two while a message is open
     - ``arbiter_behind``
     - a frame ahead took the lane of an ended frame
     - 61,546, 1 s
   * - a continuation ahead that fails leaves an empty unit like a message start
     - ``arbiter_ended``
     - idle lane got an item other than a message start, a gap or an empty unit
     - 145,573, 1 s
   * - an ended frame counts as its port's pending frame only while the port's buffer is empty
     - ``arbiter``
     - a gap passed an ended frame
     - 190,820, 2 s
   * - an ended frame at E does not hold back takes in order and gaps
     - ``arbiter_ended``
     - a unit took the lane of an ended frame
     - 67,557, 1 s
   * - an ended continuation abandons the open message like a message start
     - ``arbiter_ended``
     - a unit took the lane of an ended frame
     - 328,667, 4 s
   * - the second ended frame keeps the first one's sequence number
     - ``arbiter_ended``
     - invariant: an ended frame is never passed by E
     - 271,549, 3 s
   * - an ended continuation keeps the lane it was taken for instead of its message's
     - ``arbiter_ended``
     - an ended continuation came in order to a closed message
     - 328,667, 4 s
   * - the queue of ended frames takes a fourth frame
     - ``arbiter_ended3``
     - a fourth frame joined the ended frames
     - 331,163, 5 s
   * - an ended control frame that comes in order fills the lanes before its lane, as a message start does
     - ``arbiter_ended3``
     - read of undefined value in high within rule "ended frame comes in order"
     - 56,503, 1 s
   * - an ended control frame counts as a message start
     - ``arbiter_ended3``
     - read of undefined value in ended.fr[i].lane within guard of rule "take ahead"
     - 11,169, 0 s
   * - the check of the lanes of ended frames also looks at control frames
     - ``arbiter_ended3``
     - read of undefined value in ended.fr[i].lane within rule "start transfer"
     - 18,818, 1 s
   * - an ended control frame sets the open message from its FIN, as a message frame does
     - ``arbiter_ended3``
     - an ended continuation came in order to a closed message
     - 428,209, 8 s
   * - the frame behind the ended frames is taken from the other port, in a copy with three faults and FIFOs of three items
     - ``arbiter_ended``
     - a frame of the other port joined the ended frames
     - 1,189,706, 15 s
   * - a gap behind a dropped start sends its marker to the lane after its ``AB_GAP_HERE`` abandon, and the next lane moves on by two
     - ``arbiter``
     - a unit took the lane of the frame ahead
     - 973,511, 13 s
   * - the merge moves on after an abandon with the cause ``AB_GAP_HERE`` instead of staying on its lane
     - ``arbiter``
     - deadlock
     - 3,039,082, 43 s
   * - a frame at E + 1 with no message open is taken into the next lane, and the clash test lets it
     - ``arbiter``
     - a frame ahead was dropped for want of lanes
     - 39,337, 0 s
   * - the other copy of the frame in transfer is taken into the next lane, which that frame holds
     - ``arbiter``
     - lane in a frame got an item other than its end or drop
     - 6,998, 0 s
   * - a failed message start leaves an empty unit whenever a frame ahead waits one lane past the next lane, as under the earlier lane rule
     - ``arbiter``
     - a frame ahead was dropped for want of lanes
     - 471,209, 7 s
   * - a gap behind a dropped start checks room for one item in the next lane, not for both its abandon and its marker
     - ``arbiter``
     - lane input FIFO overflow
     - 402,526, 5 s
   * - the clash test refuses a frame ahead only when its own lane holds the open message, not when that lane lies among the lanes it skips
     - ``arbiter_control``
     - lane with an open message got an item other than a continuation or abandon
     - 9,894,195, 159 s
   * - the compare ignores the update stage, so no flags are forwarded
     - ``book_side_rows``
     - working row differs from the reference after a row op
     - 9,032, 3 s
   * - a level that takes its better neighbour keeps its own reach flag
     - ``book_side_rows``
     - forwarded compare flags differ from the reference
     - none, in the start-up check
   * - the fetch scan ignores older ops of the OPEN's symbol
     - ``book_side``
     - a read meets a write of the same row
     - 8,227, 3 s
   * - an OPEN becomes the fetch candidate at its push with ops of its symbol queued
     - ``book_side``
     - a read meets a write of the same row
     - 7,091, 3 s
   * - an ABORT leaves its row to be forwarded
     - ``book_side``
     - a forwarded row differs from the book
     - 4,843, 3 s
   * - a scrub is never abandoned
     - ``book_side``
     - the head op waits too long
     - 463,117, 50 s
   * - an abandoned scrub leaves its read stage and prefetch row marked valid
     - ``book_side_errors``
     - an OPEN loads another symbol's row
     - 8,941, 3 s
   * - a fixed row is not written back
     - ``book_side_fixes``
     - the invariant "book RAM equals the reference while the side is quiet"
     - 36,514, 5 s
   * - any OPEN of a symbol with a report in the store frees it, not only the scrub-clear unit
     - ``book_side_errors``
     - the invariant "pending double-bit report matches the reference"
     - 933,350, 78 s
   * - the swap back is left out
     - ``book_side_fixes``
     - a fix picks another word than the first uncorrected one
     - 37,007, 4 s
   * - the chain of group 3 puts the floor before level 23
     - ``book_side_fixes``
     - a fix picks another word than the first uncorrected one
     - 6,943, 3 s
   * - a fixed word keeps its pending flag
     - ``book_side_errors``
     - a fix picks another word than the first uncorrected one
     - 250,173, 21 s
   * - a word just above a tap is sent to the tap below it
     - ``book_side_errors``
     - a fix swap disturbs another word
     - 59,183, 7 s
   * - a double-bit error leaves the pending flags set
     - ``book_side_fixes``
     - a fix picks another word than the first uncorrected one
     - 36,528, 4 s
   * - an injection beyond the row XORs the tap that its word index points to
     - ``book_side_errors``
     - an injected write differs from the committed row by more than its mask
     - 342,606, 29 s
   * - an OPEN is staged behind a COMMIT while an injection is armed
     - ``book_side_errors``
     - two sources drive one row word
     - 1,322,340, 118 s
   * - an aborted OPEN's double-bit error is not reported
     - ``book_side_errors``
     - the invariant "pending double-bit report matches the reference"
     - 250,298, 22 s
   * - the chain settles a cycle later
     - ``book_side_errors``
     - a fix holds the head too long
     - 356,715, 30 s
   * - a new report takes the place of the one held instead of an entry of its own
     - ``book_side_reports``
     - the invariant "pending double-bit report matches the reference"
     - 694,512, 66 s
   * - the store holds one report
     - ``book_side_reports``
     - the head op waits too long
     - 1,788,637, 162 s
   * - a COMMIT acts on the arm as soon as it reads as set, before the decisions have seen it
     - ``book_side_errors``
     - two sources drive one row word
     - 1,314,703, 110 s
