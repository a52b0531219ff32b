Feed handler interface
======================

This document gives what is seen at the card's pins and registers: the ports, the SPI protocol, the register map, and the feed, request and publish frames byte by byte.

Ports
-----

All three PHYs run 2.5 V I/O (``LVCMOS25``). The microcontroller, oscillator and status lines run 3.3 V (``LVCMOS33``). The PHYs are assumed to add the 2 ns RGMII clock delays on receive and transmit, so RXD and RX_CTL are captured on both edges of RXC directly, and TXC leaves edge-aligned with TXD.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_25m``
     - in
     - own
     - board oscillator, PLL input and the ``ctrl`` clock
   * - ``board_rst_n``
     - in
     - async
     - board reset, resets everything
   * - ``rgmii_a_rxc``, ``rgmii_a_rx_ctl``, ``rgmii_a_rxd[3:0]``
     - in
     - ``rgmii_a_rxc``
     - feed port A receive
   * - ``rgmii_a_txc``, ``rgmii_a_tx_ctl``, ``rgmii_a_txd[3:0]``
     - out
     - ``tx``
     - feed port A transmit (snapshot requests)
   * - ``phy_a_rst_n``
     - out
     - ``ctrl``
     - PHY A reset
   * - ``mdc``, ``mdio``
     - out, inout
     - ``ctrl``
     - management bus of feed PHYs A and B
   * - ``rgmii_b_*``, ``phy_b_rst_n``
     - as A
     - ``rgmii_b_rxc``, ``tx``
     - feed port B
   * - ``rgmii_p_txc``, ``rgmii_p_tx_ctl``, ``rgmii_p_txd[3:0]``
     - out
     - ``tx``
     - publish port transmit
   * - ``rgmii_p_rxc``, ``rgmii_p_rx_ctl``, ``rgmii_p_rxd[3:0]``
     - in
     - ``rgmii_p_rxc``
     - publish port receive, used only for its in-band link status
   * - ``phy_p_rst_n``, ``mdc_p``, ``mdio_p``
     - out, out, inout
     - ``ctrl``
     - PHY P reset and management bus
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - sampled in ``ctrl``
     - SPI from the microcontroller
   * - ``spi_miso``
     - out
     - ``ctrl``
     - SPI to the microcontroller, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - ``ctrl``
     - interrupt, active low
   * - ``led[3:0]``
     - out
     - ``ctrl``
     - status LEDs, each high while its condition holds: bit 0 PLL locked, bit 1 link up on feed port A or B, bit 2 link up on port P, bit 3 any of ``rx_a``, ``rx_b``, ``core`` and ``tx`` in reset (``STATUS`` bits 0, 5 or 6, 7 and 8 to 11)
   * - ``pps_in``
     - in
     - none
     - reserved for the receive timestamp

Pins and banks
--------------

The design uses 55 user I/O. The feed jacks and the publish jack sit on opposite board edges, so the feed PHYs take the left banks and the publish PHY a right bank, all at 2.5 V. Everything at 3.3 V goes to the top banks.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Ports
     - Pins
   * - 7
     - left
     - 2.5 V
     - ``rgmii_a_*``, ``phy_a_rst_n``, ``mdc``, ``mdio``
     - 15
   * - 6
     - left
     - 2.5 V
     - ``rgmii_b_*``, ``phy_b_rst_n``
     - 13
   * - 3
     - right
     - 2.5 V
     - ``rgmii_p_*``, ``phy_p_rst_n``, ``mdc_p``, ``mdio_p``
     - 15
   * - 0, 1
     - top
     - 3.3 V
     - ``clk_25m``, ``board_rst_n``, ``spi_*``, ``irq_n``, ``led[3:0]``, ``pps_in``
     - 12
   * - 8
     - bottom
     - 3.3 V
     - configuration flash on its dedicated pins
     - 

Each RXC enters on a primary clock pin (PCLK) of the bank that holds its data, and ``clk_25m`` on a pin that reaches the PLL input.

RGMII receive
-------------

On the rising edge of RXC, RXD carries bits 3:0 of a byte and RX_CTL carries RX_DV. On the falling edge RXD carries bits 7:4 and RX_CTL carries RX_DV xor RX_ER. Between frames, with RX_DV and RX_ER low, RXD carries the PHY's in-band status: bit 0 link up, bits 2:1 speed (2 is 1000 Mb/s) and bit 3 full duplex.

SPI protocol
------------

SPI mode 0, most significant bit first, SCK up to 5 MHz. SCK is sampled in the ``ctrl`` domain. Every transaction is 14 bytes with ``spi_cs_n`` held low:

.. list-table::
   :header-rows: 1

   * - Byte
     - Host to card (MOSI)
     - Card to host (MISO)
   * - 0
     - command: 0x01 read, 0x02 write
     - 0x00
   * - 1, 2
     - word address, high byte first
     - 0x00
   * - 3 to 6
     - write data, high byte first (ignored on a read)
     - 0x00
   * - 7, 8
     - 0x00, time for the access
     - 0x00
   * - 9
     - 0x00
     - status: 0x00 done, 0x01 time-out, 0x02 no such address, 0x03 bad command
   * - 10 to 13
     - 0x00
     - read data, high byte first (zero on a write)

A read is issued after byte 2 and a write after byte 6. An access that gets no answer within 48 ``ctrl`` cycles ends with the time-out status. This is what happens when the owning domain is in reset or its clock has stopped. A transaction cut short by ``spi_cs_n`` rising before the end of byte 6 issues no write, and one cut short after it issues its write. A transaction that begins during a control reset, or too soon after the write that requested it, is ignored and leaves MISO at high impedance (Feed handler specification, Control reset).

Management buses
----------------

The card drives two IEEE 802.3 clause 22 management buses from one master in ``ctrl``: ``mdc`` and ``mdio`` for feed PHYs A and B, and ``mdc_p`` and ``mdio_p`` for PHY P. A write to ``MDIO_CMD`` starts one transfer on the bus that its bit 31 names. A transfer is a whole clause 22 frame of 64 bits: 32 preamble ones, the start and opcode bits, the PHY and register addresses, the turnaround and 16 data bits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - MDC period
     - 12 ``ctrl`` cycles, 480 ns
   * - MDC high time, low time
     - 6 ``ctrl`` cycles each, 240 ns
   * - MDIO from the card
     - changes on the ``ctrl`` edge that takes MDC low, so it is stable for 240 ns before and after each rising edge
   * - read data from the PHY
     - sampled on the ``ctrl`` edge that raises MDC, 480 ns after the rising edge that the PHY answers
   * - MDIO released on a read
     - from the first turnaround bit to the end of the frame
   * - first rising edge of MDC
     - 6 ``ctrl`` cycles after the command is taken
   * - ``MDIO_STATUS`` busy
     - 768 ``ctrl`` cycles (30.72 us, 64 MDC periods) from the command, and clear only once MDC has fallen after the last bit

The figures are in cycles of the 25 MHz oscillator, and the derivation against the clause's 400 ns, 160 ns and 300 ns limits, with the oscillator's tolerance, is in the physical design note (External interface timing, MDIO).

MDC runs only during a transfer. Between transfers both MDC outputs are low and both MDIO lines are released to the board's pull-ups. A transfer runs wholly on the bus that its command names, and the master takes a new command only while ``MDIO_STATUS`` shows idle. Because busy stays set until MDC is low after the last bit, the bus changes only between transfers, with MDC low on both buses. A write to ``MDIO_CMD`` while busy is ignored, whichever bus it names, so a host that wants the other bus waits for busy to clear and writes the command again. The first MDC rise of the next transfer comes at least 7 ``ctrl`` cycles (280 ns) after the last fall of the one before, on either bus.

A control reset cuts a transfer in progress short. The card releases MDIO in the first cycle of the reset. An MDC that is high completes its 240 ns high time and then falls, and one that is low stays low, so the cut never produces a short MDC pulse. Both MDC outputs stay low from then on, ``MDIO_STATUS`` reads zero, and the PHY, which has seen an incomplete frame, waits for the preamble of the next one. A command in the first cycle after the reset starts a new frame.

Register map
------------

Addresses are 16-bit word addresses and every register is 32 bits. Counters are 32 bits, wrap, are read only, and are cleared by a reset of their domain. ``ABORTED`` and ``CUT`` are the exceptions and are cleared only at power-on, because the events they count happen while their domain is held in reset.

Control (``ctrl``)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x46480001
     - identification
   * - 0x0001
     - ``SCRATCH``
     - RW
     - 0
     - free for the host
   * - 0x0002
     - ``CONTROL``
     - RW
     - 0x700
     - bits 0 to 3 hold ``rx_a``, ``rx_b``, ``core``, ``tx`` in reset; bit 4 written as one resets ``ctrl`` alone once ``spi_cs_n`` rises, and reads as zero (Feed handler specification, Control reset); bits 8 to 10 drive the resets of PHYs A, B and P (set is reset); the other bits are not stored and read as zero
   * - 0x0003
     - ``STATUS``
     - RO
     - 
     - bit 0 PLL lock; bits 1 to 4 clock good for ``rx_a``, ``rx_b``, ``tx``, ``core``; bits 5 to 7 link up for A, B and P; bits 8 to 11 ``rx_a``, ``rx_b``, ``core``, ``tx`` in reset
   * - 0x0004 to 0x0007
     - ``CLOCK_COUNT``
     - RO
     - 
     - edges of ``rx_a``, ``rx_b``, ``tx`` and ``core`` in the last 64 ``ctrl`` cycles, 0 while the clock is lost
   * - 0x0008
     - ``MDIO_CMD``
     - RW
     - 0
     - bit 31 bus P, bit 26 write, bits 25:21 PHY, bits 20:16 register, bits 15:0 write data; a write starts the transfer
   * - 0x0009
     - ``MDIO_STATUS``
     - RO
     - 0
     - bit 31 busy, bits 15:0 read data
   * - 0x000A
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 gap, bit 1 double-bit error, bit 2 clock lost, bit 3 link change
   * - 0x000B
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``

Feed ports (``rx_a`` at 0x0100, ``rx_b`` at 0x0200)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets from the port's base.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``MAC_HI``
     - RW
     - 0
     - destination MAC bits 47:32
   * - 0x01
     - ``MAC_LO``
     - RW
     - 0
     - destination MAC bits 31:0
   * - 0x02
     - ``IP``
     - RW
     - 0
     - destination IPv4 address
   * - 0x03
     - ``UDP_PORT``
     - RW
     - 0
     - destination UDP port
   * - 0x04
     - ``FILTER``
     - RW
     - 0
     - bit 0 match the destination MAC
   * - 0x08
     - ``INBAND``
     - RO
     - 
     - last in-band status nibble
   * - 0x10
     - ``FRAMES``
     - RO
     - 
     - frames with an SFD
   * - 0x11
     - ``FCS_ERRORS``
     - RO
     - 
     - frames with a bad FCS
   * - 0x12
     - ``FILTERED``
     - RO
     - 
     - frames that failed the filter
   * - 0x13
     - ``OVERFLOWS``
     - RO
     - 
     - frames dropped for want of buffer room
   * - 0x14
     - ``WRITTEN``
     - RO
     - 
     - frames written to the port buffer
   * - 0x15
     - ``ABORTED``
     - RO
     - 
     - frames closed early by a receive reset or lost clock once their start word is in the port buffer. A frame cut before its headers have passed the filter is not counted

Transmit (``tx`` at 0x0300)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Meaning
   * - 0x10
     - ``SENT_P``
     - publish frames sent
   * - 0x11, 0x12
     - ``SENT_A``, ``SENT_B``
     - request frames sent on A and B
   * - 0x13
     - ``CUT``
     - frames of ports P, A and B cut short by a ``tx`` reset, counted once the MAC has taken a frame's first word, so a frame whose first byte had not yet reached the pins may be counted

Arbiter (``core`` at 0x0400)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``GAP_TIMEOUT``
     - RW
     - 1500
     - gap time-out in core cycles (20 us)
   * - 0x01
     - ``REQUEST_INTERVAL``
     - RW
     - 75000
     - snapshot request interval in core cycles (1 ms)
   * - 0x02
     - ``STALL_TIMEOUT``
     - RW
     - 150
     - mid-frame stall time-out in core cycles (2 us)
   * - 0x04, 0x05
     - ``EXPECTED_HI``, ``EXPECTED_LO``
     - RO
     - 
     - E, valid while ``STATE`` bit 0 is set
   * - 0x06
     - ``STATE``
     - RO
     - 
     - bit 0 E known
   * - 0x08, 0x09
     - ``REQ_DST_MAC_HI``, ``REQ_DST_MAC_LO``
     - RW
     - 0
     - request destination MAC
   * - 0x0A, 0x0B
     - ``REQ_SRC_MAC_HI``, ``REQ_SRC_MAC_LO``
     - RW
     - 0
     - request source MAC
   * - 0x0C, 0x0D
     - ``REQ_SRC_IP``, ``REQ_DST_IP``
     - RW
     - 0
     - request IPv4 addresses
   * - 0x0E
     - ``REQ_PORTS``
     - RW
     - 0
     - bits 31:16 source UDP port, bits 15:0 destination UDP port
   * - 0x10
     - ``ACCEPTED``
     - RO
     - 
     - frames accepted in sequence
   * - 0x11
     - ``DUPLICATES``
     - RO
     - 
     - duplicate frames dropped
   * - 0x12
     - ``GAPS``
     - RO
     - 
     - gaps declared
   * - 0x13
     - ``CONTROL_FRAMES``
     - RO
     - 
     - control frames consumed
   * - 0x14
     - ``RSV_ERRORS``
     - RO
     - 
     - frames with RSV bits
   * - 0x15
     - ``LENGTH_ERRORS``
     - RO
     - 
     - frames whose length disagrees with the datagram
   * - 0x16
     - ``OPCODE_ERRORS``
     - RO
     - 
     - reserved opcodes and bad control frames
   * - 0x17
     - ``ORPHANS``
     - RO
     - 
     - continuation frames with no open message
   * - 0x18
     - ``BAD_HEADS``
     - RO
     - 
     - head frames dropped for a bad status before transfer, frames that end inside their sequence number, new-message frames that waited for their status behind an open message and failed, and frames taken ahead that failed (Feed handler specification, Frames ahead)
   * - 0x19
     - ``RETRIES``
     - RO
     - 
     - transfers dropped mid-frame (FCS, port down, stall)
   * - 0x1A
     - ``ABANDONED``
     - RO
     - 
     - messages abandoned
   * - 0x1B
     - ``REQUESTS``
     - RO
     - 
     - snapshot requests sent
   * - 0x20 to 0x23
     - ``GAP_FIRST_HI``, ``GAP_FIRST_LO``, ``GAP_END_HI``, ``GAP_END_LO``
     - RO
     - 
     - last gap: first missing sequence and first sequence after it

Every frame written to a port buffer is counted once when the arbiter has read it, in ``ACCEPTED``, ``DUPLICATES``, ``BAD_HEADS`` or ``RETRIES``. The exception is a frame that the arbiter has begun to read when a core reset comes, whose rest is discarded with no count. Control frames, orphans and frames with RSV, length or opcode errors are accepted frames, so ``CONTROL_FRAMES``, ``ORPHANS``, ``RSV_ERRORS``, ``LENGTH_ERRORS`` and ``OPCODE_ERRORS`` count within ``ACCEPTED``.

Lanes (``core`` at 0x0500)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``LEVEL_POSITIONS``
     - RW
     - 0x10
     - bits 1:0 price position, bits 5:4 quantity position in positional levels
   * - 0x10 + 4 x lane
     - ``MESSAGES``
     - RO
     - 
     - units handled by the lane, empty units included (Feed handler specification, Frames ahead)
   * - 0x11 + 4 x lane
     - ``ROLLBACKS``
     - RO
     - 
     - frames rolled back

Merge (``core`` at 0x0600)
~~~~~~~~~~~~~~~~~~~~~~~~~~

All are read-only counters of messages by outcome.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
   * - 0x10
     - ``APPLIED_UPDATES``
   * - 0x11
     - ``APPLIED_SNAPSHOTS``
   * - 0x12
     - ``NO_SYMBOL``
   * - 0x13
     - ``UNKNOWN_SYMBOL``
   * - 0x14
     - ``DISABLED_SYMBOL``
   * - 0x15
     - ``OTHER_TYPE``
   * - 0x16
     - ``REJECT_FINER``
   * - 0x17
     - ``REJECT_RANGE``
   * - 0x18
     - ``REJECT_EXPONENT``
   * - 0x19
     - ``REJECT_SIGN``
   * - 0x1A
     - ``REJECT_EMPTY``
   * - 0x1B
     - ``REJECT_MALFORMED``
   * - 0x1C
     - ``REJECT_JSON``
   * - 0x1D
     - ``REJECT_BAD_LEVEL``
   * - 0x1E
     - ``REJECT_SYMBOL_TWICE``
   * - 0x1F
     - ``REJECT_LONG_SYMBOL``
   * - 0x20
     - ``ABANDONED``
   * - 0x21
     - ``BUFFER_FULL``
   * - 0x22
     - ``GAP_MARKERS``
   * - 0x23
     - ``SCRUB_CLEARS``
   * - 0x24
     - ``LEVELS_APPLIED``

A message with no known symbol is counted under its end status (JSON, bad level and so on) when that status is a reject, and under ``NO_SYMBOL`` when it ended well.

Publisher (``core`` at 0x0700)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00, 0x01
     - ``DST_MAC_HI``, ``DST_MAC_LO``
     - RW
     - 0
     - publish destination MAC
   * - 0x02, 0x03
     - ``SRC_MAC_HI``, ``SRC_MAC_LO``
     - RW
     - 0
     - publish source MAC
   * - 0x04, 0x05
     - ``SRC_IP``, ``DST_IP``
     - RW
     - 0
     - publish IPv4 addresses
   * - 0x06
     - ``PORTS``
     - RW
     - 0
     - bits 31:16 source UDP port, bits 15:0 destination UDP port
   * - 0x07
     - ``TTL``
     - RW
     - 64
     - IPv4 time to live
   * - 0x10
     - ``PUBLISHED``
     - RO
     - 
     - publish frames built
   * - 0x11
     - ``MERGED``
     - RO
     - 
     - record changes merged into a queued publication
   * - 0x12
     - ``REQUEUED``
     - RO
     - 
     - publications queued again after a ``tx`` reset

Book sides (``core``, bid at 0x0800, ask at 0x0900)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Meaning
   * - 0x10
     - ``SETS``
     - set operations
   * - 0x11
     - ``DELETES``
     - delete operations
   * - 0x12
     - ``DELETE_ABSENT``
     - deletes of an absent price
   * - 0x13
     - ``DROPPED``
     - levels dropped from a full side or worse than it
   * - 0x14
     - ``REFUSED``
     - sets refused at or beyond the floor
   * - 0x15
     - ``CORRECTED``
     - single-bit errors corrected
   * - 0x16
     - ``DOUBLE_ERRORS``
     - double-bit errors
   * - 0x17
     - ``SCRUBS``
     - scrubs done
   * - 0x20
     - ``INJECT_WORD``
     - RW: bit 31 armed, bits 4:0 word (0 to 23 levels, 24 floor, above 24 none). The arm takes effect two core cycles after the book side takes the write, which it does one cycle after the core bridge issues it. The first COMMIT of this side that leaves the queue head from then on, with no row of the next message staged behind it, XORs the mask into that word as written, and bit 31 then clears. An arm therefore passes over a COMMIT whose next row is already staged and waits for the commit after it. Scrub writes are never affected. An injected commit reaches book RAM 7 cycles after the COMMIT, and a word above 24 flips nothing
   * - 0x21 to 0x23
     - ``INJECT_MASK_HI``, ``INJECT_MASK_MID``, ``INJECT_MASK_LO``
     - RW: mask bits 71:64, 63:32 and 31:0 (bits 71:64 are the check bits)

Key table (``core`` at 0x1000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry e (0 to 31) is at 0x1000 + 8e. Words 0 to 3 hold the key bytes, byte 0 in bits 31:24 of word 0, unused bytes zero. Words 0 to 3 are staged, and writing word 4 commits the whole entry. Reading words 0 to 4 returns the entry as last written through word 4, never the staged bytes, so a read right after a word 4 write returns the new entry. An entry not written since power-on reads as zero.

.. list-table::
   :header-rows: 1

   * - Word 4 bits
     - Access
     - Meaning
   * - 4:0
     - RW
     - length, 1 to 16, zero for an unused entry (a write of zero removes the entry's name)
   * - 11:8
     - RW
     - role (table below)
   * - 31
     - RO
     - not placed: the lanes' table had no free slot for the name, or the length is above 16, so the entry matches nothing

The lanes find a name through a hash table that the card fills itself. A name of 1 to 16 bytes goes to slot h = CRC-16 of its bytes (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR), bits 8:0, or to slot h + 1 modulo 512 when slot h holds another name. When both slots hold other names the entry is not placed and bit 31 is set. A lane reads both slots of every string and compares the stored name and length with the string's bytes, so a name that shares a slot with another never takes its role. The word 4 write completes once the entry is placed or refused, 29 core cycles after the core bridge issues it and well inside its time-out of 64 cycles, and a read of word 4 after it shows the outcome. The card clears the table in the first 545 core cycles after power-on (7.3 us), and a word 4 write in that time waits for the clear, so the host makes its first key-table write at least 8 us after power-on to stay within the register time-out.

A write of word 4 first removes the entry's previous name, which frees its slot, and then places the new one. A refused entry stays refused until it is written again, even when a later write frees one of its slots. Two entries with the same name both match, and the string takes both roles ORed, so the host keeps names distinct.

.. list-table::
   :header-rows: 1

   * - Role
     - Meaning
   * - 0
     - unused
   * - 1
     - symbol key
   * - 2
     - type key
   * - 3, 4
     - bids key, asks key
   * - 5, 6
     - price key, quantity key
   * - 7
     - container key, whose object value is a message object
   * - 8, 9
     - snapshot and update type values
   * - 10
     - ignored key

Symbol table (``core`` at 0x2000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot s (0 to 1,023) is at 0x2000 + 8s. Words 0 to 3 hold the name as in the key table, and word 4 holds the valid bit (bit 31), the length (bits 20:16) and the symbol index (bits 8:0). Writing word 4 writes the whole slot in one cycle, so a concurrent lookup sees either the old slot or the new one, and a lookup in the same cycle as the write sees the old slot. The card clears every slot to zero in the first 1,024 core cycles after power-on (13.7 us), so a slot not written since power-on reads as zero in all five words. An access in that time waits for the clear, so the host makes its first symbol-table access at least 14 us after power-on to stay within the register time-out.

A name is looked up at slot h = CRC-16 of the name bytes (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR), bits 9:0, and then at h+1, h+2 and h+3 modulo 1,024. The first valid slot with the same length and name gives the index. The host writes each name into the first free slot of its four.

Symbol configuration (``core`` at 0x4000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One word per symbol index: bit 0 enable, bits 7:4 price scale, bits 11:8 quantity scale (0 to 9). A write takes effect between two messages. A write that enables a symbol clears both its sides and marks it stale, in message order.

Stale map (``core`` at 0x5000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen read-only words. Bit b of word w is set when symbol 32w + b is stale and enabled, which is the map the snapshot requests carry.

Publish frame
-------------

An Ethernet II frame with an IPv4 header (version 4, IHL 5, TOS 0x00, DF set, identification equal to the publish frame counter of bytes 18-19, header checksum filled in) and a UDP header with a zero checksum, to the configured addresses and ports. The UDP payload is 100 bytes, big-endian:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - magic 0x4642
   * - 2-3
     - symbol index
   * - 4-5
     - flags: bit 0 stale, 1 crossed, 2 snapshot, 3 bid truncated, 4 ask truncated, 5 corrected error, 6 rejected
   * - 6-7
     - merged count, saturating at 65,535
   * - 8-15
     - sequence number of the message that last changed the record
   * - 16, 17
     - bid level count, ask level count (0 to 24)
   * - 18-19
     - publish frame counter
   * - 20-59
     - bids 0 to 4, each a 32-bit price and a 32-bit quantity; empty levels zero
   * - 60-99
     - asks 0 to 4, likewise

The frame is 142 bytes before the FCS and occupies 166 byte times on the wire with preamble and inter-frame gap, 1.328 us at 1 Gb/s.

Snapshot request frame
----------------------

Sent on feed port A or B with the request addresses and ports, with IPv4 and UDP headers formed as for the publish frame, except that the time to live is always 64 and does not follow ``TTL``. The TOS byte is 0x00 as there, and the identification is the low 16 bits of the request counter of bytes 4-7, which counts apart from the publish frame counter. The UDP payload is 88 bytes, big-endian, so the frame is 130 bytes before the FCS:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - magic 0x4652
   * - 2-3
     - number of stale symbols
   * - 4-7
     - request counter, counting this request, so the first after a core reset carries 1
   * - 8-15
     - first missing sequence number of the last gap (zero before any gap)
   * - 16-23
     - first sequence number after the last gap (zero before any gap)
   * - 24-87
     - stale map, bit j of byte k is symbol 8k + j

Requests that meet
------------------

Where two requests can reach one address or resource at once, the outcome below holds. Where the order between them is free, the table says so and gives both outcomes that a testbench must accept.

Register access
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - counter read in the cycle the counter steps
     - The read takes all 32 bits in the cycle the request reaches the owning domain. A step in that cycle is not included and shows in the next read. A read is never torn.
   * - 64-bit value read as two words (``EXPECTED_HI``, ``EXPECTED_LO`` and the gap range)
     - The words are read in separate accesses and can belong to different values. The host reads the high word, the low word and the high word again, and repeats if the high word changed.
   * - access to a domain in reset
     - No unit sees the request while the domain's reset is asserted. If the reset ends within the 48 ``ctrl`` cycles of the time-out, the access is carried out after it and completes normally. Otherwise it ends with the time-out status, and a write that timed out as the reset ended can still take effect, so the host reads it back.
   * - access in the first cycle after a domain's reset ends
     - Carried out normally. Counters read zero, configuration reads as it was before the reset, and a write takes effect.
   * - access to an address that no block owns (for example 0x0A00, 0x1100, 0x4200, 0x5010)
     - Ends with status 0x02. A read returns zero data and a write has no effect.
   * - access to an offset that the register map does not list, inside a block's window (for example 0x000C, 0x0105, 0x0403 or 0x0512)
     - The same as an address that no block owns, so status 0x02, zero data and no effect of a write. Words 5 to 7 of a key-table entry or a symbol-table slot are such offsets. In a domain held in reset the access ends with the time-out status instead, as every access to that domain does.
   * - write to a read-only register (counters, ``ID``, ``STATUS``, ``CLOCK_COUNT``, ``MDIO_STATUS``, ``INBAND``, ``EXPECTED_HI``, ``EXPECTED_LO``, ``STATE``, the gap range, the stale map)
     - Completes with the done status and changes nothing. A counter keeps counting from its value.
   * - write of one to an ``IRQ_STATUS`` bit in the cycle its event recurs
     - The bit stays set.
   * - write to ``MDIO_CMD`` while ``MDIO_STATUS`` shows busy
     - Ignored, whichever bus it names. The transfer in progress goes on, and the bus changes only once busy has cleared (Management buses).
   * - ``INJECT_WORD`` armed in the cycle before a COMMIT of that side leaves the queue head, or in that cycle
     - That COMMIT is not affected. The arm acts on the first COMMIT that leaves the head two or more cycles after the write with no row staged behind it.
   * - SPI transaction starting during or right after a control reset
     - A transaction whose ``spi_cs_n`` falls within 18 ``ctrl`` cycles of the rising edge that ended the ``CONTROL`` write is ignored and leaves MISO at high impedance, and one from 24 cycles on is served (Feed handler specification, Control reset). Between the two the outcome is free, and the host waits at least 1 us.

Host tables and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - key-table write (word 4) while a lane matches that key
     - The lanes stop for the 8 cycles in which the card removes the old name and places the new one, so a string that the lane starts to look up after the stop never finds the old name. A string whose lookup the stop interrupts sees each of its two slots either before or after the write. Keys of one message can be matched on either side of the write, so a host that changes the role of a key in use does so while the feed is quiet.
   * - symbol-table write (word 4) while the merge looks up that name
     - Each probe reads a whole slot, old or new, and a probe in the cycle of the write reads the old slot. The four probes of one lookup can straddle the write. To move a name, the host writes the new slot before it clears the valid bit of the old one, so every lookup finds the name in one of them. A name removed during its lookup gives either its index or an unknown symbol.
   * - symbol-configuration write while a message for that symbol is applied
     - The message uses the scales and enable bit read at its start, and the write takes effect before the next message starts. An enable clears and marks the symbol stale in that gap between messages.

Feed and books
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - both port heads hold frame E in the same cycle
     - Port A's copy is transferred and port B's waits. It is dropped as a duplicate once E advances, or sent if A's copy fails. The books and publications are the same whichever copy is used.
   * - a head holds frame E while the other port's copy of E is in transfer
     - It waits at its head, as above.
   * - snapshot and update for one symbol close together
     - They are applied in sequence order, whatever lanes they ran in. An update below the snapshot's sequence is applied first and overwritten by it. An update above is applied to the snapshot's book. The snapshot clears a stale mark set by any unit before it in message order and never one set after it. If both change the record before it is built, one publication carries the later state with merged count 1 and the snapshot flag.
   * - message end and frame build for one symbol
     - The order is free, and they pass through one pipeline. If the build reads the record first, its frame carries the old state and the message end queues the symbol again with merged count 0. If the record write comes first, the frame carries the new state and counts the change in its merged count. No record change is lost.
   * - scrub and OPEN of one symbol
     - A scrub runs only while the side has no open row and no commit of its symbol is being written. An OPEN that arrives before the scrub has started its write abandons the scrub, which is repeated later. A single-bit error is therefore corrected, written back and counted once, by whichever of the two writes the row first.
   * - OPEN of a symbol whose scrub found a double-bit error before the scrub-clear unit has run
     - The OPEN reports a double-bit error (``res_dbe``) and loads the row as it stands, cleared by the scrub or rebuilt since by a message, so the message marks the symbol stale. The error is counted once, by the scrub, and the scrub-clear unit follows in message order.
   * - double-bit error found at the OPEN of a message that then aborts
     - The row is cleared in book RAM and the side reports the symbol to the merge as a scrub does. The rejection is published with the old levels and the stale and rejected flags, and the scrub-clear unit follows in message order and publishes the cleared side with the stale flag. The error is counted once, by the OPEN.
   * - COMMIT of a symbol followed at once by an OPEN of the same symbol
     - The OPEN takes the committed row by forwarding, never the older row still in book RAM.
   * - OPEN of a symbol whose commit is still being written after a commit of another symbol
     - Only the last committed row is forwarded, so the OPEN waits for the older write to reach book RAM, at most two cycles.
   * - frame build while ``tx`` is in reset
     - The publisher writes nothing to the frame FIFO until the reset ends, and the symbol stays queued.
   * - ``tx`` reset while publications are on the wire, waiting in the frame FIFO or being written
     - Each of those frames, up to the last four, has its symbol queued again once the reset has ended and the frame being written is complete. The new publication carries the record as it is then, with the snapshot, rejected and corrected flags of the frame it replaces added to those of any later change. A frame that the MAC sends whole after the reset is published twice (Feed handler specification, Publications after a ``tx`` reset).
   * - snapshot request due when the last stale symbol has just been cleared
     - The map is taken when the frame is built. An empty map sends no request.
   * - snapshot request due while a gap is being marked
     - The request waits until every stale mark of the gap is set, so its map and stale count name every enabled symbol. The marks of one gap take about one core cycle per enabled symbol.
