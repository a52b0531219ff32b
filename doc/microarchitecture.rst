Microarchitecture and internal interfaces
=========================================

This note fixes the streams between the units and the conventions that every RTL file follows. The names of codes and sizes are those of ``rtl/fh_pkg.sv``. The external formats (datagrams, JSON rules, register map, publish frame) are given in the specification and the interface document, and where this note restates one of them it is only to show how a unit carries it.

Data path
---------

The core domain holds a single chain. Each feed port writes the UDP payload of every frame that passes its filter into its own port buffer. The arbiter reads both buffers in sequence order and writes each message's payload into the input FIFO of one parse lane. The lanes tokenize JSON and write level items into their output buffers. The merge takes lanes round-robin, in message order, looks up the symbol, scales the numbers and drives the bid and ask book sides. Each book side applies one message to a working row and writes book RAM only when the message commits. The publisher joins the merge's per-message tokens with the book sides' results, keeps the record store and the stale map, and builds publish frames.

We keep four decisions here that differ from the first plan, each because of a failing case found in review:

- A book side holds the open message's row in its working row and writes book RAM only at COMMIT. A rejected or abandoned message is discarded with ABORT and never reaches RAM.
- The merge applies the oldest message's levels as soon as their frame has a good FCS and the message's symbol and type are known, so a long snapshot is mostly applied before it ends.
- Stale marks, crossed flags and the merged counts live in the publisher, which handles message tokens strictly in message order and takes each side's result in that order.
- A domain reset alone is asserted and released synchronously in its own clock. Only the power-on reset is asynchronous.

Clocks and resets
-----------------

Every module has one clock per domain it touches, named ``clk_<domain>`` (``clk_core``, ``clk_tx``, ``clk_rx``, ``clk_ctrl``). Each domain has two active-high resets:

.. list-table::
   :header-rows: 1

   * - Signal
     - Assertion
     - Clears
   * - ``por_<domain>``
     - asynchronous at power-on, released synchronously
     - everything, including configuration, host-loaded RAM and dual-clock FIFO pointers
   * - ``rst_<domain>``
     - synchronous, also asserted while ``por_<domain>`` is, and for ``ctrl`` by the control reset alone
     - all state except configuration, host-loaded tables, counters marked as kept and FIFO pointers

Logic uses ``rst_`` in ``always_ff @(posedge clk)`` with a synchronous reset. Only reset synchronizers and the configuration and pointer flops use ``por_``. A domain whose clock has stopped therefore holds its state until the clock returns and the synchronous reset is taken.

The control domain generates every other domain's reset, so more of it runs on ``por_ctrl``:

- the clock monitors, the status synchronizers and the reset requests, so that a control reset alone never resets another domain;
- the control registers and the interrupt state, which are configuration or must not lose an event;
- the register hub's transaction tag and request fields, which a far bridge may still be taking when the request drops;
- the control reset's own request and its count, because ``rst_ctrl`` would otherwise cut the request short.

The reset requests and the control reset's request are set or cleared asynchronously by ``por_ctrl``. A receive clock can run before the oscillator, and the receive domain then leaves its own power-on reset and samples its request before the control domain has had a clock edge. The clock monitor's gate, which the monitored side samples, has a power-up value for the same reason. ``rst_ctrl`` clears the SPI target, the register hub's state and request lines, and the MDIO master. The SPI pin synchronizers have no reset, and the target serves a transaction only once it has seen ``spi_cs_n`` high after a reset, so the tail of a transaction begun during the reset is never taken for a command.

Dual-clock FIFO pointers are Gray-coded, step by one and are cleared only by ``por_``. A reset of one side alone never moves a pointer.

Port buffer (feed port to arbiter)
----------------------------------

The receive side strips the Ethernet, IPv4 and UDP headers and the FCS, and writes 36-bit words ``{kind[1:0], nbytes_m1[1:0], data[31:0]}``. The first byte of a word is in ``data[31:24]``.

.. list-table::
   :header-rows: 1

   * - kind
     - Name
     - Meaning
   * - ``PB_START``
     - start
     - ``data[15:0]`` is the payload length n in bytes (UDP length minus 8), which includes the 8-byte sequence number
   * - ``PB_DATA``
     - data
     - ``nbytes_m1 + 1`` payload bytes; only the last data word of a frame can hold fewer than four
   * - ``PB_END``
     - end
     - ``data[0]`` is set when the frame is good; ``data[1]`` FCS error, ``data[2]`` length error, ``data[3]`` aborted

A frame is written only when its headers pass the filter and the buffer has room for ``ceil(n/4) + 2`` words, so a frame that has a start always has an end. A frame aborted by a receive reset or a lost clock ends early with ``data[3]`` set and fewer data words.

Beside the word stream, a small status FIFO holds one entry per end word, the good bit, written no later than the end word becomes readable. It has 128 entries in one block RAM and reads through the same two registers as the word FIFO. The arbiter pops it when it consumes the end word. Its head tells the arbiter whether the head frame has arrived whole and good before the frame is read.

Core-side signals per port:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``pb_data[35:0]``, ``pb_valid``, ``pb_ready``
     - out, out, in
     - show-ahead word stream
   * - ``pb_status_valid``, ``pb_status_good``, ``pb_status_pop``
     - out, out, in
     - frame status FIFO, in frame order
   * - ``port_up``
     - out
     - receive clock right, PHY in-band status 1000 Mb/s full duplex with link, receive domain out of reset

Lane input (arbiter to lane)
----------------------------

Each lane has a stream ``li_data[35:0] = {ctl[3:0], data[31:0]}`` with ``li_valid`` and ``li_ready``. Payload bytes are already unmasked.

.. list-table::
   :header-rows: 1

   * - ctl
     - Meaning
   * - ``0..3``
     - ``ctl + 1`` payload bytes, first in ``data[31:24]``
   * - ``LI_MSG_START``
     - first frame of a new message begins; the lane takes a checkpoint
   * - ``LI_FRAME_START``
     - continuation frame begins; the lane takes a checkpoint
   * - ``LI_SEQ_HI``, ``LI_SEQ_LO``
     - the frame's sequence number, high and low words, sent just before ``LI_FRAME_END``, ``LI_ABANDON`` or ``LI_GAP``
   * - ``LI_FRAME_END``
     - the frame ended with a good FCS; everything since the checkpoint is committed; ``data[0]`` is FIN
   * - ``LI_FRAME_DROP``
     - the frame failed; roll back to the checkpoint; the same frame may follow again from the other port
   * - ``LI_ABANDON``
     - the open message ends abandoned; ``data[3:0]`` is the cause (``AB_*``)
   * - ``LI_GAP``
     - a gap marker unit; its sequence words give the first sequence number after the gap. With ``data[0]`` set it is an empty unit instead, which stands for a lane that a frame ahead skipped
   * - ``LI_ABANDON`` with ``AB_EMPTY``
     - the open unit is an empty one (a frame ahead or a failed copy whose other copy went on in another lane)

Messages are handed to lanes round-robin, starting with lane 0 after a core reset. A unit is a message (from ``LI_MSG_START`` to a ``LI_FRAME_END`` with FIN or an ``LI_ABANDON``), a gap marker or an empty unit, which ends with the ``MS_EMPTY`` status. Every unit produces exactly one END item in its lane, and the merge visits the lanes in the same round-robin order, which keeps message order. The one exception is a gap behind a dropped message start: the abandon of that start carries the cause ``AB_GAP_HERE``, its gap marker follows in the same lane, and the merge stays on the lane for it. Control frames are consumed by the arbiter and take no unit.

Arbiter
-------

Each port buffer has a head reader, which reads a frame's start word and both sequence words and then holds the frame at its head until the arbiter drops it or takes it. The arbiter compares each held sequence number with E through one 65-bit subtract per port, whose borrow gives below and whose zero difference gives equal. The results are registered, so a head is used only once it has been held for a cycle, and no decision is taken in the cycle after E changes. One multiplexer picks a head's sequence number for both the first frame after a reset and a gap.

E is in one of three states:

.. list-table::
   :header-rows: 1

   * - State
     - Entered on
     - Heads
   * - unknown
     - core reset, failed first frame
     - the lower head without a bad status starts a transfer and sets E; a head with a bad status is dropped
   * - provisional
     - start of the first frame
     - every head held, none dropped, no gap
   * - final
     - good end of the first frame
     - below E dropped, equal to E transferred, above E used by the gap rules

The first frame fails when its end item carries a bad status or its transfer is aborted on the stall time-out. E then returns to unknown in the same cycle as the transfer leaves for ``DROP`` or ``IDLE``.

Transfer engines
~~~~~~~~~~~~~~~~

Each port has its own transfer engine: a deframer and a state machine (``IDLE``, ``HEADER``, ``START``, ``DATA``, ``SKIP``, ``PARK``, ``DROP``, ``RECORD``). One engine at a time carries the in-order frame, the one E names. The other may carry a frame ahead of E at the same time. Both push lane words into one two-entry output queue, so the words of one lane keep their order whichever engine sends them. While both engines stream, each may push only on alternate cycles, half a word a cycle, which is still the lane's own rate, and the turn comes from a flop so that neither engine's item reaches the other's pop.

Lane records (two sequence words and a control word) come from one record emitter. It serves the gap records and the empty units of the sequence control first, then the engines, the in-order one first by a preference registered a cycle late, since the only record of an engine ahead is an empty unit, whose order against other lanes does not matter. A record that steps E does so once its two sequence words have left, one cycle before the control word, and a frame with no record (control frame, orphan) steps E at its end. E + 1 is kept in a register of its own, which a step selects, so no step decision reaches the carry chain. A gap, a first frame and a first frame from ahead load E a cycle after their decision, from registers (``gap_end``, ``gap_seq``, which holds the lowest head in every cycle, and ``ahead_seq``), and the compares are taken as stale in that cycle as in the cycle after E moves. The records of a gap wait for the load, since they carry the new E. An empty unit's record is its control word alone, ``LI_GAP`` with bit 0 set or ``LI_ABANDON`` with the cause ``AB_EMPTY``, since nothing reads its sequence number.

Frames ahead
~~~~~~~~~~~~

A frame is taken ahead (Feed handler specification, Frames ahead) when its head has settled and its status is not bad, and it is either at E + 1 with E final, or the other port's copy of the text or binary frame in transfer whose status is not yet known. The wish is registered from the sequence compares, except in the cycle after E moves, and the take checks only flops again: no frame ahead, the engine idle, the head still settled, no central record waiting, and no take in order open to the same head, so the compares stay off the deframer clear. Its lane is ``next_lane`` plus one at E + 1, or plus two while a message is open, and plus one for a copy taken while a frame is in transfer, which is the copy of that frame or, while E is provisional, a head at or below E + 1. The frames before it can fill at most that many units:

- With no message open, frame E fills ``next_lane`` alone. A message start that fails there stays open for its other copy, and a gap that comes first sends its abandon (cause ``AB_GAP_HERE``) and its marker into that same lane. The merge stays on a lane after an end item with that cause, so it takes the marker before it moves on.
- While a message is open, a message start that went out ahead and then fails leaves an empty unit, and its other copy or the gap marker takes the lane after it.
- A frame in transfer whose other copy is ahead fills its own lane alone. Its failure leaves an empty unit, and the copy then comes in order.

It is not taken when the open message's lane is that lane or one of the lanes it skips, which empty units behind the message can bring about, because a control frame at E leaves the message open and the skipped lanes get empty units. Nor is it taken into a lane that frame E may fill, which a frame behind ended frames would reach after three lanes.

The engine ahead decodes the header. A text or binary frame goes on to its start word and data, and parks at its end once its status is good. Any other frame waits at its header with the header item held in the deframer.

The sequence control resolves the frame ahead once no frame is in transfer in order and the engine ahead is not at an end or a header decision, with registered compares of its sequence number against E. A cancel reaches the engine a cycle after the decision. Takes in order and gaps wait while the frame ahead is anything but waiting for E, which is tested from registered compares and states only. By its sequence number the frame ahead is:

- equal to E, or E unknown after a failed first frame: it comes in order, the lanes from ``next_lane`` to the one before its own get empty units, and ``next_lane`` moves to its lane;
- below E, or waiting at its header with a bad status: it is cancelled, its lane gets an empty unit (after a drop word when its start went out), and ``next_lane`` moves past its lane. The same is done for a frame at E + 1 with no lane before it or one more than two above, which the take rules never leave;
- at E + 1 with one or two lanes before it: it waits.

A frame ahead whose only missing frame commits with no record, such as a ping, is promoted in the commit cycle against the E that the commit steps past, so the empty units go out in the next cycle. An engine ahead that fails leaves an empty unit in its lane and stays reserved until it is resolved. An in-order text or binary frame that fails while its other copy is ahead, or whose start went out ahead while a message was open, leaves an empty unit instead of a dropped start, ``start_dropped`` is cleared, and ``next_lane`` moves past it. A fill of skipped lanes that begins at a dropped start closes it with an empty abandon.

A message start that went out ahead of E abandons the open message only at its commit, when its own FCS is known good. The commit then sends two records, the abandon to the open message's lane and the frame end to its own.

Ended frames
~~~~~~~~~~~~

A frame ahead at E + 1, or right behind the ended frames, that was not taken as the copy of a frame in transfer, with E final, ends ahead. A promotion in the commit cycle of a frame with no record waits for a frame that ends ahead in that cycle. A parked text, binary or continuation frame sends its frame end record with its own sequence number (``record_own`` selects ``ahead_seq`` for the two sequence words) and does not step E; its engine stays in ``RECORD`` one more cycle and then joins the ended frames. A control frame waiting at its header with a good status, judged from the deframer's registered fields a cycle before, goes to ``SKIP`` with ``discarding`` set and joins a cycle later, and its engine reads it out with no record. Either way the frame-ahead slot is freed.

The ended frames are a queue of three entries (per entry message or control, continuation, FIN, and the lane of a message frame; a control frame's lane field is left stale and never read). The first one's number is at E + 1 until E reaches it, since it was taken at E + 1 and nothing passes it, so only its lowest bit (``ended_seq0``) is kept, to compare with E, and E + 1 stands for it in the gap rules; a simulation copy of the full number checks that it stays at E or E + 1. The next frame ahead is taken only from their port, only while E has not reached the first of them, only at the place right behind them (E + 2 to E + 4 from the registered compares), and only while its lane is none of those that frame E may fill. It goes to the lane after the last ended message start, and a continuation behind an ended start without FIN goes into that start's lane. A continuation ahead that fails is rolled back with a drop word and the slot is released without an empty unit.

The first ended frame comes in order when a registered compare finds it at E, with no central record waiting. A message start first abandons an open message on its own, because the abandon record carries E. Then it fills the lanes from ``next_lane`` to the one before its own with empty units, sets the open message and ``next_lane`` as its commit would have, counts ``ACCEPTED`` and steps E. A continuation only sets the open state, and a control frame counts ``CONTROL_FRAMES``. The compare stays valid across its own step, since E and the first ended frame's number step together, so the ended frames come in order on consecutive cycles. An ended frame is the pending frame of its port for the gap rules, and while one is at E no frame is taken in order and no gap is declared.

Idle lanes
~~~~~~~~~~

An empty unit sent as a word passes the lane's whole pipeline before the merge sees it. The arbiter therefore hands a fill from the central records straight to the merge as a pulse on ``lane_skip`` when that lane is idle: the lane's ``drained`` flag (nothing in its input or staging for 31 run cycles and an empty output buffer with no open unit) is set, the last word sent to it ended a unit, no word for it waits in the output queue or was pushed or taken in the last three cycles, and the merge holds no flag for it. The merge keeps one ``skip_pending`` flag per lane. When the lane's turn comes the flag goes before anything the lane holds, since everything sent to the lane since is a later unit, and it is taken in one idle cycle like an empty unit's end item. The flag is also returned to the arbiter, so a second empty unit for the same lane goes through the lane.

The merge pops an empty unit's end item in one idle cycle, from a flag registered per lane, and counts nothing.

Counters
~~~~~~~~

The twelve frame counters (``ACCEPTED`` to ``REQUESTS``) are kept in one 16-word LUT RAM, beside a 6-bit pending count per counter. A sweep adds one counter's pending count into its word every cycle, and a register read of a counter returns the word plus the pending count, so it shows exactly what a flop counter would. The read uses the RAM read port and holds the sweep for that cycle. A sweep of the twelve counters takes 12 cycles and one more for each counter read, and the register bridge issues at most one read in three cycles, so a sweep lasts at most 18 cycles. In that time a counter can gain at most 21 events (both head readers dropping a frame every other cycle, one waited-for bad frame, and two for frames ahead, a failure or a cancel and the status count of an earlier cancel), which the count holds, and each counter takes up to three events in one cycle. The first sweep after a core reset reads every word it has not yet written as zero, which clears the counters.

Lane output (lane to merge)
---------------------------

Items are 76 bits, ``{kind[3:0], a[35:0], b[35:0]}``:

.. list-table::
   :header-rows: 1

   * - kind
     - a
     - b
   * - ``IT_BID``, ``IT_ASK``
     - ``{price_f[3:0], price_m[31:0]}``
     - ``{qty_f[3:0], qty_m[31:0]}``
   * - ``IT_END``
     - ``{status[3:0], seq[63:32]}``
     - ``{detail[3:0], seq[31:0]}``

A number is ``m`` with ``f`` fraction digits after trailing fraction zeros are dropped. An ``f`` code of 10 or more is a rejected number (``NF_*``). The END status is an ``MS_*`` code, and for ``MS_ABANDONED`` the detail is the ``AB_*`` cause. The merge sees only items of committed frames, oldest message first.

The lane also presents its head message, the oldest one whose END item has not been popped:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``hd_valid``
     - a head message exists (its start or gap marker has arrived)
   * - ``hd_sym_valid``, ``hd_sym_name[127:0]``, ``hd_sym_len[4:0]``, ``hd_sym_hash[9:0]``
     - the symbol value is known from a committed frame; name byte 0 in ``[127:120]``, unused bytes zero; hash as in the symbol table
   * - ``hd_type_valid``, ``hd_snapshot``
     - the type is settled: a type key was seen, or a level or the message end came first (then the type is update)

The head fields change on the clock edge that pops the head's END item. The merge starts a message once ``hd_sym_valid`` and ``hd_type_valid`` are both set, or retires it when its END item comes first.

A frame end commits the head fields and shows the levels of its frame already in the buffer as soon as the last step ahead of it that carries bytes has left the field stage, which is four cycles before it reaches the output stage when ``LI_SEQ_HI`` and ``LI_SEQ_LO`` come right before it, as the arbiter sends them. Any other frame end does so a cycle before it reaches the output stage.

A message's level items become visible to the merge only once its symbol is committed. A message that ends without a symbol has its levels dropped in the lane, so its END item is the first item the merge sees and the merge can never wait on a level that has no symbol. A lane keeps a message open after its first frame is dropped, and its lane pointer moves on only when a unit ends, so a retried first frame comes again to the same lane with its own start word.

Key table
---------

Each lane finds the role of every string it closes by one probe of a hash table in block RAM, and compares the stored name with the string's own bytes, so a hash collision never gives a match. Keys and string values are looked up alike, and the structure stage uses the role of a value only where a type value is expected, which is how type values are matched. Lanes 0 and 1 share one copy of the table through its two ports, and lanes 2 and 3 another. A copy is a 1,024 by 138 memory that maps onto eight DP16KD in the 1,024 by 18 shape, so the four lanes use 16 block RAMs.

The 16 blocks are twice the plan's figure, and bandwidth sets them. A lookup must read two slots of 137 bits, because a name may sit at its second slot, and a lane can close a string of one byte or more every second cycle (``"a":"b"``). A lane therefore needs 137 bits a cycle from its port, and a DP16KD port in true dual-port mode gives 18, so each lane takes one port of eight blocks. With eight blocks in all, a lookup of the second slot would stop the lane for two cycles.

Hash and probes
~~~~~~~~~~~~~~~

The hash of a name is h = CRC-16 of its bytes (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR), bits 8:0, the symbol table's CRC cut to nine bits. A name lives at slot h, or at slot (h + 1) mod 512 when slot h holds another name. A lookup reads both slots and compares each with the string. For example ``kaib``, ``kblg``, ``kcod`` and ``kdfl`` all have h = 0 and ``kaka`` has h = 1. Loaded in the order ``kaib``, ``kblg``, ``kaka``, ``kcod``, they take slots 0, 1 and 2, and ``kcod`` is refused. A string ``kdfl`` reads slots 0 and 1 and matches neither.

.. list-table::
   :header-rows: 1

   * - Rows
     - Bits
     - Content
   * - 0 to 511 (slot s)
     - 127:0, 132:128, 136:133
     - name (byte 0 in 127:120), length (zero for a free slot), role
   * - 512 + e (entry e)
     - 137, 136:128
     - placed, slot

Lookup
~~~~~~

The key match keeps the bytes of the open string in 16 byte flops, written by position. Bytes at even positions come from one slot of the step and bytes at odd positions from the other, so each flop has a single source. The CRC runs two bytes a cycle a step ahead, on the tokenizer's input, where string bytes and quotes already have their own tokens, so that when a string closes the CRC flop already holds its whole hash. A frame start saves the bytes and the CRC with the byte position, and a dropped frame restores all three, because the dropped frame may have opened other strings over the saved bytes.

A string of 1 to 16 bytes is looked up when its closing quote enters the key match. In that cycle the lane's port reads slot h, and in the next one slot h + 1. The address comes straight from the CRC flop (and the incremented copy for slot h + 1), which keeps the route to the eight blocks of the lane's port, spread along a block RAM row, off every logic path of the key match. The bytes and the length are copied when the closing step moves on, because the next string can write the byte flops from then on. Slot h is compared in the third cycle and slot h + 1 in the fourth, and the role, the OR of the matching slots' roles, leaves with the closing step. The key match holds a step four cycles, one more than the streaming compare that it replaces, so every lane count in the latency table grows by one. A string closed in the step right after a lookup's closing step finds the port busy and takes no role, which only broken JSON can give.

Table writer
~~~~~~~~~~~~

One writer serves both copies. A word 4 write of the key table hands it the entry, and the lane registers answer the write when the writer is done, with the entry's status (not placed) kept for word 4 reads. The writer takes 16 cycles to hash the name, one byte a cycle, while the lanes run. It then holds all four lanes for 8 cycles, in which port A of each copy writes and port B reads. A slot counts as free when its length is zero or it held the entry's previous name.

.. list-table::
   :header-rows: 1

   * - Hold cycle
     - Port A
     - Port B
   * - 1
     - 
     - read the entry's row (slot of the previous name)
   * - 2
     - 
     - read slot h
   * - 3
     - write length zero to the previous name's slot
     - read slot h + 1
   * - 4, 5
     - 
     - choose slot h, slot h + 1 or none
   * - 6
     - write name, length and role to the chosen slot
     - 
   * - 7
     - write the entry's row
     - 
   * - 8
     - read the slot that lane 0 or 2 last asked for
     - read the slot that lane 1 or 3 last asked for

The last cycle puts back on each port the row that the held lane expects, so a lookup caught by the hold goes on as if nothing had happened. Its two slots can then straddle the write, each seen before or after it.

We chose to remove the previous name in the same hold that places the new one, so no lookup that reads its first slot after the hold finds a name that the host has replaced or cleared. A name at its second slot is never moved back when its first slot frees, since lookups read both slots. A refused entry is not tried again when a slot frees, and stays refused until the host writes it again. A length above 16 is refused, and a length of zero only removes. Two entries with one name take both slots and the string gets both roles ORed, as it did before.

After power-on the writer clears rows 0 to 543, one a cycle, with the lanes held, because a power-on reset does not clear block RAM. The clear writes a zero length to every slot and a zero placed flag to every entry row, and the lanes start 545 cycles after the reset ends. A word 4 write in that time waits for the clear. Table reads and writes never meet on one row, except the writer's read of slot h + 1 when it clears that same slot, and that read is then not used, so the memory is declared without read-during-write checks.

Merge and symbol lookup
-----------------------

The merge reads the current lane through a two-entry item buffer and a check stage. An item enters the buffer with the range bits of its price and its quantity: bit k is set when the mantissa times 10^k fits in 32 bits, and bit 10 when the mantissa is zero. When the item moves into the check stage, the scaler only selects the bit for the shift (the symbol's scale minus the fraction digits). The check register also takes the item's kind, its side and whether either number is rejected, so the decision that pops the next item starts from flops, as do the two queue-free flags, which are registered from the next credit count.

A free buffer entry is loaded from the lane in every cycle whether or not the item is taken, so the take decision drives only the buffer count, the lane's ready and the flag of a taken END item.

Each scaler multiplies in three stages. The first registers the mantissa and the factor 10^shift, the second forms three 16 by 16 partial products in block multipliers (low half by low half, and the two cross products, of which only the low 16 bits are kept), and the third adds the cross products into the upper half. Only the low 32 bits of the product are formed, because a number whose product does not fit is rejected by its range bit. The two scalers use six MULT18X18D.

The merge counters (``0x0610`` to ``0x0623``) are held in one block RAM. An event reads its counter the cycle after it is counted, the word is registered behind the RAM, and it is written back one higher in the third cycle. This needs two events to be at least three cycles apart, which holds because every state that counts leads to IDLE, SKIP or DRAIN, none of which counts, and from there the next count takes at least two more cycles. An assertion in the RTL checks the spacing in every simulation. A host read takes the read port in a cycle with no event read and no write. The count of applied levels (``0x0624``) can step in every cycle and is kept in flops.

A lookup runs through the slot RAM and then the setting RAM, counted from the cycle t in which the merge requests it and the table is idle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - the first probe reads the slot at the hash
   * - t+1
     - the slot is compared with the request two bits per flop and the setting word of its index is read, while the second probe reads hash+1
   * - t+2
     - the compare result is known, and a match ends the probes
   * - t+3
     - result registered (``lookup_done``) for a name found at the first probe
   * - t+6
     - result registered for a name found at the fourth probe, or for a name not found

The slot RAM address never depends on the request. While the table is idle and no host access waits, the RAM reads the slot at the current lane's hash in every cycle, and the hash, name and length are registered in every such cycle as well. The request only sets the active flag and the first probe's data-valid flag. A read that no probe asked for is never compared.

Book side operations (merge to each side)
-----------------------------------------

``op_valid``, ``op_ready``, ``op_code[2:0]``, ``op_sym[8:0]``, ``op_price[31:0]``, ``op_qty[31:0]``.

.. list-table::
   :header-rows: 1

   * - Code
     - Action
   * - ``OP_OPEN``
     - load the symbol's row (24 levels and the floor word) into the working row, correcting single-bit errors
   * - ``OP_SET``
     - set a level: replace the quantity of an equal price, or insert in order (quantity is never zero)
   * - ``OP_DELETE``
     - remove the level with this price, or count a delete of an absent price
   * - ``OP_CLEAR``
     - empty the working row and its floor
   * - ``OP_COMMIT``
     - write the working row to book RAM and send the side's result to the publisher
   * - ``OP_ABORT``
     - drop the working row; book RAM keeps the row it had

SET, DELETE, CLEAR, COMMIT and ABORT come only between an OPEN and its COMMIT or ABORT, and carry the OPEN's symbol. The side accepts a SET or DELETE every two cycles within a row, and a single-level message (OPEN, SET, COMMIT) every four cycles, whether the messages are on one symbol or on different symbols. Scrubs run only while no row is open. The pipeline and its cycle counts are in Book side pipeline below.

Side result (each side to publisher), valid and ready, one per COMMIT:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``res_sym[8:0]``
     - symbol
   * - ``res_levels[319:0]``
     - levels 0 to 4, level i at ``[64*i +: 64]`` as ``{price, qty}``, empty levels zero
   * - ``res_count[4:0]``
     - valid levels in the row, 0 to 24
   * - ``res_truncated``
     - the side's floor is set (levels were dropped since the last CLEAR)
   * - ``res_short``
     - the floor is set and fewer than five levels remain
   * - ``res_corrected``
     - a single-bit error was corrected at this row's OPEN
   * - ``res_dbe``
     - a double-bit error was found at this row's OPEN, and the row was cleared

A scrub that finds a double-bit error clears the row in RAM and reports ``scrub_dbe_sym`` on a valid and ready port to the merge. The merge then runs a scrub-clear unit for that symbol in message order (OPEN, COMMIT and a ``TK_SCRUB_CLEAR`` token).

Every side also has monitor outputs for the testbench, left unconnected in the top level: ``mon_wr_en``, ``mon_wr_sym[8:0]`` and ``mon_wr_words[25*72-1:0]``, the words written to book RAM in one commit, level 0 in the low bits and the floor word last.

Book row and ECC
----------------

Level i of a side is one 72-bit word ``{check[7:0], price[31:0], qty[31:0]}`` stored in EBR pair 2i and 2i+1 (512 x 36 each), addressed by symbol. Word 24 is the floor word: ``qty`` is 1 when the floor is set and ``price`` is the best price dropped since the last CLEAR. A quantity of zero marks an empty level, and an all-zero word is a valid code word, so a cleared row needs no encoding. Each side therefore uses 50 EBRs. The check bits follow a Hsiao (72,64) code: data bits 0 to 55 take the 56 weight-3 columns of the 8-bit check space in increasing order, and data bits 56 to 63 take ``8'h1F`` rotated left by 0 to 7, so every check row has 27 ones. The monitor outputs show a word as written, including an injected error.

Book side pipeline
------------------

Each side keeps the open message's row in a working row of 25 words, level 0 first and the floor word last. Every word carries its own check bits, so the RAM write takes the working row as it stands and needs no encoder. A level that takes the op word takes the check bits of an encoder on the op word, a level that takes a neighbour takes the neighbour's bits, and the floor takes a dropped level with the bits of an encoder in its own select stage. Beside each word the side keeps a flag that its quantity is not zero, so no compare has to derive it.

Slices
~~~~~~

The side is built as 25 instances of ``book_slice``, one per word (``g_slice[0]`` to ``g_slice[23]`` for the levels, ``g_slice[24]`` for the floor). A slice holds its word's two block RAMs, the read stage, the prefetch word, the syndrome and its pending flag, the compare flags, the select flops, the update multiplexer and the working-row word, and the RAM writes that word as it stands. The control (queue, fetch, scrub, fix engine, counters, registers, result register) holds no word-wide register.

Only these signals cross slices:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Copies
   * - head price, compare op code and valid, op-word compare flags, op word (or flip mask), RAM read and write enables and addresses, zero flag, ``any_equal``, fix swap, XOR, tap, direction and pending-clear controls
     - control to slices
     - one register per group of slices (levels 0 to 5, 6 to 11, 12 to 17, 18 to 23, the floor)
   * - stage, prefetch clear, load
     - control to slices
     - one register per group, decided a cycle ahead, and registered again in every slice, one copy per half word
   * - raw compare flags, compare reach, word and used flag
     - slice i to slices i-1 and i+1
     - none
   * - equal, used, pending and syndrome, refused (floor), full (level 23)
     - slices to control
     - none
   * - levels 0 to 4
     - slices 0 to 4 to the result register
     - none

The row has no ring. Level 0 has no better neighbour and the floor no worse one, and no multiplexer gathers words from across the row.

Row ops
~~~~~~~

The queue head is a register that holds the whole op, price and quantity included, so the compares start from flops. The price is held in one copy per group of slices. SET, DELETE and CLEAR run through three stages, counted from the cycle t in which the op leaves the head:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - compare
     - t
     - the op price against the 24 levels, the floor and the word in the update stage; per level the at-or-better and equal flags, and the refused and full flags, registered
   * - select
     - t+1
     - per word, registered in one copy per half word: the op word select for the level where the op price meets the row, which serves both insert and replace, and the shift candidates; ``any_equal`` gathered from the 24 levels and registered in one copy per group
   * - update
     - t+2
     - the shift candidates resolved with ``any_equal`` (insert shifts down when no level was equal, delete shifts up when one was), then each row bit ORs the prefetch row with the selected source; an enable with no source empties the word

A row op leaves the head every second cycle, so the compare of one op runs in the update cycle of the op before it. The compare sees the row before that update and then gives each level the flags of the word it is about to receive: the compare of the two op prices for a level that takes the op word, the neighbour's flags for a level that takes a neighbour, the flags of an empty level after a clear, or its own. A row op leaves the head no sooner than the cycle after it became the head, so the group copies of the head price are registered from the head register, and the two op prices are compared a cycle early, in the select stage of the op before, against the head register. The registered flags are therefore always those of the next row op. They are kept in one copy per group of six levels and one for the floor. The floor and the full flag are forwarded the same way. The loop from the row back to the row is three stages long, and the overlap keeps one row op every two cycles. Every copied control flop is a scalar of its own generate block or a bit of a packed vector, because synthesis merges the entries of an unpacked array of flops into one flop even when they carry a keep attribute. No stage both gathers a flag from all 24 levels and sends a decision back to all of them: the select stage gathers ``any_equal`` and the update stage applies it. The counters of absent deletes, drops and refused sets are stepped in the update stage for the same reason.

The other ops use the same stages:

- An OPEN whose row is in the prefetch register loads it into the working row at the end of t+1, and the next op may leave the head at t+2.
- An OPEN forwarded from the last COMMIT of its symbol keeps the working row and loads nothing, and the next row op may leave the head at t+2.
- A COMMIT reads the working row at t+2, when the result register and the RAM write take it, so it may follow the last row op by one cycle. The result is valid from t+3, and a COMMIT waits while the result register is full or another COMMIT is in flight.
- An ABORT drops the row at once.

Reads and the prefetch row
~~~~~~~~~~~~~~~~~~~~~~~~~~

The oldest OPEN with no older op of its symbol in the queue is the fetch candidate, held in a register. One row is read at a time. The RAM output goes into a read stage every cycle, and the 25 syndromes are taken from that stage, so a row is known clean or not before it is loaded. The prefetch row takes the read stage when it is staged, while the OPEN is the head or stands just behind a COMMIT or an ABORT, and it is cleared after the load. It is zero at every other time, so the working row ORs it in without a select. An OPEN pushed into a queue that holds no op of its symbol and no older OPEN waiting for its read is fetched in the next cycle, loads its row five cycles after it was accepted, and its first SET can leave the head one cycle later.

The candidate is registered one cycle after the older ops of its symbol leave the queue, which puts an OPEN's read after the RAM write of an older COMMIT of its symbol. No read and write of one row meet on one edge, so the RAM needs no collision logic. A read may start in the cycle of a flush, and the flush drops it with the other reads and the candidate, so the fetch does not wait on the flush. The read address is the candidate's while a candidate is held and the scrub's otherwise, since a scrub starts only with the queue empty.

The stage, the load and the prefetch clear reach the slices like every other broadcast, through one register per group, and every slice registers them again, one copy per half word. The control therefore takes each of these decisions in cycle c-1 for cycle c and keeps its own register of it, so no decision crosses the row in the cycle that makes it. In cycle c-1 it works from the state that the side will have in cycle c:

- The read pipeline and the prefetch valid flag are taken from their next values. A flush in c-1 is left out, because it comes only with a forwarded OPEN at the head, and then nothing can be staged or loaded in c.
- The head in cycle c is the op behind the head when the head pops in c-1, and the head itself otherwise. An op pushed in c-1 is left out, since no row of it can have been read by cycle c.
- The row counts as busy in cycle c when a load is made in c-1, when a fix is active in c-1, even one that ends in c-1, when an injected commit still runs in c, or when the head in c-1 is a COMMIT that the arm would act on, whether it leaves the head or not.
- The scrub load and the abandon are decided together with the stage. A scrub busy in c-1 and neither writing nor abandoned then is busy in c, and one that starts in c-1 is left out, since it starts only with no op queued and no read in flight. No op leaves the head while a scrub runs, so an op is at the head in c when one is at the head or is pushed in c-1. A scrub is abandoned in cycle c when it is busy in c and an op is at the head in c, as before.
- A COMMIT lets the OPEN behind it be staged only while the injection arm reads clear in c-1, and the COMMIT itself acts on the arm as it read in c-1 (Errors and scrubs).

The prefetch clear of a load or an abandon reaches the slices in the same cycle as the load. Neither a core reset nor a flush is known a cycle ahead, so a core reset clears the prefetch word one cycle after the control has dropped it. A flush clears the prefetch word and the pending flags two cycles after, since it is registered once more to keep it off the group copies. Nothing is staged, loaded or fixed in the cycles between. Each decision is formed once for a head that pops and once for a head that stays, and the pop only selects between the two, so the pop is one logic level from the group registers. The zero flag resets each working-row word outright, so after a core reset the first sweep write finds the row empty even when a row was staged by a decision of the cycle before the reset.

Taking a fix that ends in c-1 as busy delays a stage only when the row is released in the cycle in which an OPEN behind a COMMIT or an ABORT would be staged. That needs a message with no row op, and such a message takes four cycles all the same, because its COMMIT waits for the result register of the message before.

Single-level messages a and b on different symbols then run as follows, counted from the cycle t in which the OPEN of a leaves the head. The slices take the stage and the load one cycle after the group registers do.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Op leaving the head
     - Decided in the control
     - Group registers hold
     - Slices
   * - t-2
     - SET of the message before a
     - stage of a
     -
     -
   * - t-1
     - COMMIT of the message before a
     - load of a and prefetch clear
     - stage
     -
   * - t
     - OPEN of a
     -
     - load and prefetch clear
     - prefetch word takes a's row from the read stage at the end of t
   * - t+1
     - none, the row is checked
     -
     -
     - working row takes the prefetch word, and the prefetch word is cleared, at the end of t+1
   * - t+2
     - SET of a (compare)
     - stage of b
     -
     -
   * - t+3
     - COMMIT of a
     - load of b and prefetch clear
     - stage
     -
   * - t+4
     - OPEN of b
     -
     - load and prefetch clear
     - SET of a updates the row, and the prefetch word takes b's row, at the end of t+4
   * - t+5
     -
     -
     -
     - COMMIT of a takes the working row, which takes b's row at the end of t+5

The stage of b is decided in t+2 from the SET of a leaving the head, with the COMMIT of a and the OPEN of b in the two queue entries behind it. The SET's update and the prefetch word's load happen at the same edge, so the update still ORs in an empty prefetch word.

Errors and scrubs
~~~~~~~~~~~~~~~~~

A slice whose staged word has a non-zero syndrome sets its pending flag, which stays until the word is fixed. Slices 0, 3 and so on to 21 and the floor are taps, and only a tap can XOR a mask into its own word. A loaded row with a pending flag holds the next op at the head while the side fixes it one word at a time, lowest level first:

- The first pending word and its syndrome reach one shared decoder in the control on a chain registered once per group. Groups 0 and 1 join from the level 0 end, the floor and group 3 from the other end, and group 2 joins both at the decoder. The chain runs from the staging, so a row staged early is often ready to fix at its load.
- The decoder turns the syndrome into a 72-bit flip mask, or finds a double-bit error.
- A word beside a tap is swapped onto it through the neighbour paths that inserts and deletes use (word i with i mod 3 = 1 onto tap i-1, with i mod 3 = 2 onto tap i+1, and level 23 onto the floor). The tap XORs the mask, which arrives on the op word broadcast, and the word is swapped back.
- A double-bit error empties the row and the floor instead and clears every pending flag.

The pending flags of all groups are ORed into a registered hold, together with the fix engine's steps and the settling count, and the hold settles one cycle before the chain. A row without a flag is released on it, so a clean row lets its first op leave the head two cycles after the load, as before. Counted from the cycle the OPEN leaves the head (t), a fix is accepted at t+1 to t+3, depending on the word's group and on how long before the load the row was staged. The slices register the fix selects one cycle after the accept and apply them the cycle after that, so a tap word is XORed two cycles after the accept, and a word beside a tap is swapped, XORed and swapped back in the second, third and fourth. The next op leaves the head five cycles after the accept, at t+8 at the latest, for every position. The slowest words are those beside a tap in group 0 (levels 1, 2, 4 and 5) when the row was staged in the cycle before its load.

An OPEN counts each corrected word and each double-bit error as it fixes them, and once the row is fixed the side writes it back to book RAM in the next cycle, before any SET can change it. An error found at an OPEN whose message aborts is therefore counted once, and the next OPEN reads a clean row. A double-bit error found at such an OPEN is also reported to the merge on the scrub report port, as a scrub's is, because RAM already holds the cleared row (Double-bit reports below).

A scrub reads, loads and fixes a row like an OPEN and writes it back, and it counts its errors only in that write. Any op that reaches the queue head before the scrub decides to write abandons it. Its read, prefetch word, pending flags and fix are dropped, and the same symbol is scrubbed at the next idle slot. A scrub therefore delays an OPEN's read by at most one cycle, the cycle of the abandon or of the scrub's own write.

An injected commit runs the fix engine on the committed row once the result has been taken, with the injection mask in place of a decoded one, and the chosen word (0 to 24, no word above 24) is swapped, flipped and swapped back. The row is written four cycles after the result was taken, seven cycles after the COMMIT left the head.

The arm acts a cycle after the register shows it, because the stage behind a COMMIT is decided a cycle ahead. A write of ``INJECT_WORD`` with bit 31 set in cycle w reads back as armed from w+1. A COMMIT that leaves the head in cycle c takes the arm when the arm read as set in c-1 (so c >= w+2) and no prefetch row is staged in c, and the arm then reads as clear from c+1. No OPEN is staged behind a COMMIT by a decision taken while the arm reads as set. For single-level messages a, b and c on different symbols at the four-cycle rate, with the OPEN of a at t, its COMMIT at t+3 and the stage of b decided at t+2:

.. list-table::
   :header-rows: 1

   * - Arm written in
     - Outcome
   * - t+1 or earlier
     - the COMMIT of a is injected and written at the end of t+10. The stage of b waits for that write and comes at t+10, and b loads at t+11
   * - t+2 to t+5
     - b is staged at t+3 and the COMMIT of a is not injected. The arm waits for the COMMIT of b at t+7, which takes it, since no row is staged behind it while the arm reads as set
   * - t+6
     - the message behind b is staged at t+7 and the COMMIT of b is not injected. The arm waits for the next COMMIT with no row staged

Double-bit reports
~~~~~~~~~~~~~~~~~~

A double-bit error found by a scrub, or at the OPEN of a message that then aborts, is kept in a report store of seven entries from the scrub's write or the ABORT until the merge's scrub-clear unit of that symbol opens. An entry holds the symbol and whether the merge has taken it. No entry replaces another, and a symbol has one entry at most, because a scrub starts only with the store empty and an ABORT whose symbol has an entry raises none.

- The report port shows one untaken entry at a time, the lowest first. A new report reaches the port in the cycle after its scrub write or ABORT when the port is free, and the next entry reaches it in the cycle after a take.
- Every OPEN of a symbol with an entry, taken or not, loads with the double-bit flag, so its COMMIT gives ``res_dbe``.
- An OPEN of the symbol pushed after the merge took the entry (in a cycle after the one with ``scrub_dbe_ready``) is marked as the unit. The first marked OPEN to leave the head, loaded or forwarded, frees the entry.
- A report is needed only when the message aborts, so the ABORT is the op that may wait. An ABORT whose row has a double-bit error and whose symbol has no entry waits at the head while all seven entries are in use.
- A core reset empties the store.

The store is sized so that the wait is never reached with the merge in front of the side, because the scrub-clear unit that would free an entry would then stand behind the waiting ABORT. Take the oldest entry R in the store, raised by an ABORT A. Every other entry was raised later by an ABORT that left the head after A and before the OPEN of R's unit, since R is still kept. We count those ABORTs:

- When A leaves the head, at most 7 ops stand behind it in the side's queue of 8 entries, and at most 4 more have left the merge without reaching the side, since the merge holds 4 credits per side. That is 11 ops issued after A.
- The merge then finishes the unit it is in. At every later return to idle it takes a shown report before any message, and between takes it issues only scrub-clear units (OPEN, COMMIT) and enables (OPEN, CLEAR, COMMIT), which hold no ABORT, until R is taken and its unit issued. The side shows the next report one cycle after a take, and the merge returns to idle no sooner than three cycles after one, so no message can start in between.
- Each message on this side puts its own OPEN before its ABORT, both after A. The 11 ops hold at most five such pairs and the OPEN of a sixth message, the unit the merge is in, whose ABORT follows.

So at most 6 ABORTs raise a report between A and R's unit, and the store never holds more than 1 + 6 = 7 entries. A scrub's report is raised with the side's queue empty and has at most 4 ops behind it, which gives at most 3 more reports.

A scrub's report differs from an aborted OPEN's in how many messages of its symbol can reach the side before the merge takes it, which the specification gives (Book RAM errors).

Publisher tokens (merge to publisher)
-------------------------------------

``tk_valid``, ``tk_ready``, ``tk_kind[3:0]``, ``tk_sym[8:0]``, ``tk_seq[63:0]``, ``tk_bid``, ``tk_ask``. ``tk_bid`` and ``tk_ask`` say which sides committed for this token, so the publisher takes exactly that many results. Tokens come in message order.

.. list-table::
   :header-rows: 1

   * - Kind
     - Effect on the record
   * - ``TK_UPDATE``
     - touched sides replaced, sequence set, stale set if a result is short or has a double-bit error
   * - ``TK_SNAPSHOT``
     - both sides replaced, sequence set, stale cleared unless a result is short or has a double-bit error
   * - ``TK_REJECTED``
     - books unchanged, sequence set, stale set
   * - ``TK_SCRUB_CLEAR``
     - the touched side replaced by the cleared row, stale set
   * - ``TK_ENABLE``
     - both sides cleared, stale set
   * - ``TK_GAP``
     - every enabled symbol stale; ``tk_sym`` is unused

Every token except ``TK_GAP`` changes the symbol's record and so queues a publication or adds one to its merged count. A gap changes the records of enabled symbols that were not stale. The publisher exports ``stale_map[511:0]`` to the snapshot requester. The requester sits in the arbiter, across the die, so it takes the OR of each 32-symbol word of the map into a flop and starts a request on those 16 flops, a cycle after the map. A copy of the map taken in that cycle can be empty, and the requester then drops it in its first count step without sending or numbering a frame. The copy itself is loaded in every idle cycle and turned in every count step, and each 32-bit word takes its enable from three flops of its own that follow the requester's state, so neither the start decision nor one net of 512 loads reaches the copy.

Frame FIFO (core to tx)
-----------------------

The publisher and the snapshot requester write whole frames, from the destination address to the last payload byte, as 36-bit words ``{sof, eof, nbytes_m1[1:0], data[31:0]}``. The transmit MAC adds the preamble, SFD, padding to 60 bytes, FCS and the 12-byte gap. The FIFO exports two counts in the core domain: ``frames_waiting``, the complete frames written whose first word the reader has not yet taken, and ``frames_unsent``, the frames written and not yet read to the end. The publisher builds a frame only while ``frames_waiting`` is zero. After a ``tx`` reset it queues again the symbols of the last ``frames_unsent`` frames it built, and of the frame it was writing when the reset came, with the event flags that each of those frames carried.

The count behind ``frames_waiting`` is a register, loaded with the value that the starts written, the open frame and the starts taken will give in the next cycle. It therefore changes in the same cycle as a difference of those counts would, and the publisher's build decision has no subtract in front of it.

Transmit ports
~~~~~~~~~~~~~~

Port P transmits at the right edge of the die and the request ports A and B at the left, so each port has its own frame FIFO, MAC and counters, and no transmit logic is shared between them. Each port also has its own reset synchronizer beside its MAC (``reset_tx_p``, ``reset_tx_a`` and ``reset_tx_b`` in ``fh_top``, driving ``por_tx_port`` and ``rst_tx_port``), and the read side of its frame FIFO, its MAC and its counters run on it, so no ``tx`` reset net spans the die. The three take the same request as ``reset_tx`` and, like it, release on the third edge after the request falls. Each drives only two registered copies of its reset, one beside the FIFO's read side and one beside the MAC and counters, so a port's logic leaves reset on the fourth edge after the request falls, one edge after ``rst_tx``. ``rst_tx`` itself serves only the register bridge, the synchronizer that tells the core about a ``tx`` reset and the reset status of the control registers.

We keep these rules on the read side of every frame FIFO:

- The FIFO's output register is the block RAM's own (DP16KD ``REGMODE_B`` OUTREG). The RAM's read register is slow to its output and leaves too little of the ``tx`` cycle for a register in the fabric behind it. Yosys does not infer that register, so ``gray_fifo`` instantiates the blocks for synthesis and models them in simulation.
- The MAC's ``rd_ready`` comes from registers only and never looks at ``rd_data``, because it drives the RAM's clock enables. The MAC therefore takes a frame's first word as soon as it sees it, once the gap has passed or as the word that cuts off an unfinished frame, and holds it through the preamble. ``frames_waiting`` drops when the preamble starts.
- ``rd_data`` reaches as few of the MAC's flops as possible and through one LUT where it can, because the RAM may sit far from the MAC. The byte counter of the gap, preamble and FCS is held at zero in the other states, so ``rd_data`` never reaches its enable, and the length limit is a flag set one byte ahead.
- After a ``tx`` reset the MAC drops a first word it was holding, and its frame is among the ``frames_unsent`` frames that the publisher queues again.

Register bus
------------

The SPI target in ``ctrl`` turns each host access into a request to the domain that owns the address, through a four-phase handshake with a transaction tag. In the owning domain a request appears as one cycle of ``rg_valid`` with ``rg_write``, ``rg_addr[15:0]`` (word address) and ``rg_wdata[31:0]``, broadcast to all units of that domain. The unit whose window holds the address answers with one cycle of ``rg_ack`` and ``rg_rdata[31:0]`` within 64 cycles, if the register map lists the offset. Units drive ``rg_ack`` and ``rg_rdata`` low otherwise, so the domain ORs them. An address no unit answers, an unlisted offset inside a window included, completes with no such address once the bridge's time-out of 64 cycles runs out. The control registers have no bridge, so the hub answers control offsets above 0x000B with no such address itself.

Four cases answer later than the rest:

- In ``core`` every unit takes its own registered copy of the request, placed with the unit, so that its address and write data come from flops beside it rather than from the bridge. A core unit sees the request a cycle after the bridge, so its answer reaches the bridge a cycle later and it has 63 of the bridge's 64 cycles.
- In ``tx`` every port registers the request beside itself and answers one cycle later. The answers pass one register on each side of the die and meet in a third beside the bridge, four cycles after ``rg_valid``. They are added rather than ORed, because each port answers ``CUT`` with its own count. All three ports take their counts in the same cycle.
- The key table's read-back copy is held in block RAM, so a key-table access is answered two cycles after the lane registers' copy of ``rg_valid``. A word 4 write is answered only when the table writer is done, 28 cycles after that copy, 29 after ``rg_valid`` at the bridge (Key table).
- A merge counter in block RAM is answered four to six cycles after the merge's copy of ``rg_valid``, because the read waits for a counter update in progress. The levels counter, writes and reads during the clear sweep are answered after one cycle.

.. list-table::
   :header-rows: 1

   * - Window
     - Domain
     - Owner
   * - ``0x0000-0x00FF``
     - ``ctrl``
     - identification, control, resets, status, clock monitors, MDIO
   * - ``0x0100-0x01FF``
     - ``rx_a``
     - feed port A filter and counters
   * - ``0x0200-0x02FF``
     - ``rx_b``
     - feed port B filter and counters
   * - ``0x0300-0x03FF``
     - ``tx``
     - transmit counters
   * - ``0x0400-0x04FF``
     - ``core``
     - arbiter and snapshot requester
   * - ``0x0500-0x05FF``
     - ``core``
     - lanes (shared configuration, per-lane counters)
   * - ``0x0600-0x06FF``
     - ``core``
     - merge counters
   * - ``0x0700-0x07FF``
     - ``core``
     - publisher configuration and counters
   * - ``0x0800-0x08FF``, ``0x0900-0x09FF``
     - ``core``
     - bid and ask book side counters
   * - ``0x1000-0x10FF``
     - ``core``
     - key table, 32 entries of 8 words, placed in both lane tables
   * - ``0x2000-0x3FFF``
     - ``core``
     - symbol table, 1,024 slots of 8 words
   * - ``0x4000-0x41FF``
     - ``core``
     - symbol configuration, one word per symbol index
   * - ``0x5000-0x500F``
     - ``core``
     - stale map, read only
