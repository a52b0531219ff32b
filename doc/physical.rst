Feed handler physical design
============================

The card sits on an LFE5U-85F in the CABGA554 package. The two feed PHYs are wired to the left edge of the die and the publish PHY to the right edge, all three at 2.5 V. The microcontroller, the oscillator and the status lines share one 3.3 V bank on the top edge. Six clocks run in the design (the oscillator, two PLL outputs and three PHY receive clocks), and every crossing between them goes through one of a few synchronizer structures. The external interfaces are source-synchronous RGMII at 125 MHz and slow control buses (SPI, MDIO) sampled in the 25 MHz control clock.

Columns and rows below are those of the Trellis package database for the LFE5U-85F in CABGA554. Column 0 is the left edge, column 126 the right edge and row 0 the top edge.

Pin and bank plan
-----------------

Each bank has one VCCIO, so a bank holds either 2.5 V or 3.3 V pins and never both. The plan follows from that and from the board:

- The feed jacks and the publish jack sit on opposite board edges. The feed PHYs therefore take left banks 7 and 6 and the publish PHY the right bank 3, so that each PHY's RGMII traces run to the nearest edge of the package.
- Each PHY gets a bank to itself. Its RGMII pins and its reset share one VCCIO and one edge of the die. The management bus of bank 7 serves PHYs A and B, and that of bank 3 serves PHY P.
- Each RXC enters on the true pin of a primary clock (PCLK) pair in the bank of its own data. The clock then reaches the primary network without fabric routing, and the IDDRX1F cells of its data are on the same edge.
- All 3.3 V pins go to bank 0 on the top edge. The left and right banks are taken by the PHYs at 2.5 V, bank 8 holds the configuration flash and bank 4 has only 14 pins in this package. Bank 0 also holds a dedicated input of the upper-left PLL, which takes the oscillator (``clk_25m`` on A2).
- nextpnr places the PLL at the corner nearest the pin that drives its input, so the oscillator reaches the PLL over its dedicated path.

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Group
     - Pins used / in package
     - Columns, rows
   * - 7
     - left
     - 2.5 V
     - feed PHY A: RGMII, ``mdc``, ``mdio``, ``phy_a_rst_n``
     - 15 / 32
     - column 0, receive rows 41 to 44, transmit rows 35 to 38, management and reset row 20
   * - 6
     - left
     - 2.5 V
     - feed PHY B: RGMII, ``phy_b_rst_n``
     - 13 / 48
     - column 0, receive rows 47 to 50, transmit rows 50 to 53, reset row 56
   * - 3
     - right
     - 2.5 V
     - publish PHY P: RGMII, ``mdc_p``, ``mdio_p``, ``phy_p_rst_n``
     - 15 / 48
     - column 126, receive rows 47 to 50, transmit rows 50 to 53, management and reset row 56
   * - 0
     - top
     - 3.3 V
     - ``clk_25m``, ``board_rst_n``, SPI, ``irq_n``, ``led[3:0]``, ``pps_in``
     - 12 / 32
     - row 0, columns 4 to 18
   * - 1
     - top
     - 3.3 V
     - none (3.3 V in the plan)
     - 0 / 40
     -
   * - 8
     - bottom
     - 3.3 V
     - configuration flash on its dedicated pins
     - 0 / 13
     -

Banks 2 and 4 are unused, and their VCCIO is free.

The clock pins are these:

.. list-table::
   :header-rows: 1

   * - Port
     - Site
     - Function in the package database
     - Column, row, PIO
   * - ``clk_25m``
     - A2
     - ``ULC_GPLL1T_IN``
     - 4, 0, A
   * - ``rgmii_a_rxc``
     - N6
     - ``PCLKT7_0``
     - 0, 44, C
   * - ``rgmii_b_rxc``
     - H2
     - ``PCLKT6_0``
     - 0, 47, C
   * - ``rgmii_p_rxc``
     - H25
     - ``PCLKT3_0``
     - 126, 47, C

The RGMII pins of port P use the same rows and PIO letters on the right edge as those of port B on the left edge.

Pin check
~~~~~~~~~

``make pins`` runs ``flow/check_pins.py`` in CI. Against the package database and its own bank table it checks that:

- every port of the synthesized ``fh_top`` has exactly one site and one I/O standard, and no site is used twice;
- every site exists in CABGA554, lies in a bank of the plan and in the bank of its group;
- the I/O standard's voltage equals the VCCIO of its bank;
- each RXC sits on its PCLK pin and ``clk_25m`` on a PLL input pin;
- the four input clocks carry the frequency constraints of the clock plan, and no constraint names a port that does not exist.

It does not check pull modes, drive strength or slew rate, and the VCCIO values are its own table, so nothing ties them to the board. It accepts ``clk_25m`` on any PLL input pin without asking which PLL nextpnr uses. It reads the ports of the synthesized netlist and says nothing about what nextpnr packs, such as whether the DDR cells land in the I/O logic. It does not check I/O timing.

On commit 31e99ea the check passes with the ports of the elaborated ``fh_top`` (``read_slang``, ``hierarchy -top fh_top``, ``write_json``):

.. code-block:: text

   pins: 55 ports, 55 sites
   114 passed, 0 failed

We also read every site of ``constraints/fh_top.lpf`` back from the package database. All 55 agree with the tables above, every 2.5 V pin uses ``LVCMOS25`` in a 2.5 V bank and every 3.3 V pin ``LVCMOS33`` in bank 0.

Clock and reset plan
--------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock net
     - Source
     - Frequency
     - Constraint
   * - ``ctrl``
     - ``clk_25m``
     - board oscillator on A2, also the PLL input
     - 25 MHz
     - ``FREQUENCY PORT``
   * - ``tx``
     - ``clk_tx``
     - PLL CLKOP
     - 125 MHz
     - derived by nextpnr from the PLL
   * - ``core``
     - ``clk_core``
     - PLL CLKOS
     - 75 MHz
     - derived by nextpnr from the PLL
   * - ``rx_a``, ``rx_b``
     - ``rgmii_a_rxc``, ``rgmii_b_rxc``
     - RXC of feed PHY A or B
     - 125 MHz
     - ``FREQUENCY PORT``
   * - ``rx_p``
     - ``rgmii_p_rxc``
     - RXC of publish PHY P
     - 125 MHz
     - ``FREQUENCY PORT``

The ``rx_p`` domain holds only the capture of port P's in-band status, the flop that decodes it (``link_p``) and the monitored side of its clock monitor. Every clock is promoted to a global net (``runs/pnr-57d5174``, nextpnr's clock names ``$glbnet$…``).

PLL
~~~

The PLL (EHXPLLL) must give 125 MHz and 75 MHz from one VCO, so the VCO runs at a common multiple of both, that is a multiple of 375 MHz. The only one inside the VCO range of 400 to 800 MHz (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing) is 750 MHz.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Result
   * - ``CLKI_DIV``
     - 1
     - phase detector at 25 MHz
   * - ``CLKOP_DIV``
     - 6
     - ``clk_tx`` = 750 / 6 = 125 MHz
   * - ``CLKOS_DIV``
     - 10
     - ``clk_core`` = 750 / 10 = 75 MHz
   * - ``FEEDBK_PATH``, ``CLKFB_DIV``
     - ``CLKOP``, 5
     - 125 / 5 = 25 MHz at the phase detector, VCO = 125 x 6 = 750 MHz
   * - ``CLKOP_CPHASE``, ``CLKOS_CPHASE``
     - 3, 3
     - half a ``CLKOP`` period in VCO cycles on both outputs, the convention that ``ecppll`` writes

``ecppll -i 25 -o 125 --clkout1 75`` settles on a 625 MHz VCO and gives 78.125 MHz on the second output, so the dividers are set by hand. The phase relation of ``tx`` and ``core`` is not used (Feed handler specification, Clocks). ``RST`` is tied low, and ``LOCK`` goes to the control domain only.

Crossings
~~~~~~~~~

Every crossing uses one of these structures:

- a dual-clock FIFO whose pointers are Gray-coded, step by one and pass through two flops (``sync_bit``) into the other side, and whose RAM is read only behind the synchronized pointer;
- a two-flop synchronizer on a level signal;
- a toggle that is synchronized in two flops and compared with a third flop to give one event per toggle;
- a four-phase request and acknowledge in which the data bus is held stable while the synchronized level that qualifies it is high;
- a reset synchronizer (next section).

We went through the RTL module by module. The list below is what we found, and it matches the crossing table in ``flow/cdc_report.py`` entry for entry (64 listed crossings once the instances are expanded). The script fails on any crossing of a routed design that is not in its table.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Structure
     - Module (capturing register)
   * - port buffer words, two ports
     - ``rx_a`` or ``rx_b``, ``core``
     - Gray pointers both ways, 4 EBRs of 512 x 36
     - ``port_buffer``, ``gray_fifo`` (``u_wr_to_rd``, ``u_rd_to_wr``)
   * - port buffer frame status, two ports
     - ``rx_a`` or ``rx_b``, ``core``
     - Gray pointers both ways, one EBR of 512 x 18 or less
     - ``port_buffer`` (``u_status``)
   * - publish and request frame FIFOs, three
     - ``core``, ``tx``
     - Gray pointers both ways, one EBR each
     - ``frame_fifo``, ``gray_fifo``
   * - frames started and finished, three FIFOs
     - ``tx``, ``core``
     - Gray counters, two flops
     - ``frame_fifo`` (``u_started``, ``u_finished``)
   * - receive link up, two ports
     - ``rx_a`` or ``rx_b``, ``core``
     - two flops
     - ``feed_port`` (``u_rx_up``)
   * - receive clock good, two ports
     - ``ctrl``, ``core``
     - two flops
     - ``feed_port`` (``u_clock_good``)
   * - transmit in reset
     - ``tx``, ``core``
     - two flops
     - ``fh_top`` (``tx_reset_to_core``)
   * - register request, four channels
     - ``ctrl``, each of ``rx_a``, ``rx_b``, ``tx``, ``core``
     - four-phase, request in two flops, address, data, write bit and tag held
     - ``reg_bridge`` (``req_meta``)
   * - register answer, four channels
     - each far domain, ``ctrl``
     - four-phase, acknowledge in two flops, read data, error bit and tag held, tag compared
     - ``reg_hub`` (``ack_meta``)
   * - in-band link, three ports
     - ``rx_a``, ``rx_b``, ``rx_p``, ``ctrl``
     - two flops, masked by the clock monitor's good flag
     - ``fh_ctrl`` (``link_meta``)
   * - domain in reset, four domains
     - each, ``ctrl``
     - two flops
     - ``fh_ctrl`` (``reset_meta``)
   * - domain reset request, four domains
     - ``ctrl``, each
     - two flops in the reset synchronizer
     - ``reset_sync`` (``u_request``)
   * - gap and double-bit error events
     - ``core``, ``ctrl``
     - toggles
     - ``ctrl_regs`` (``gap_sync``, ``dbe_sync``)
   * - clock monitor window gate, five clocks
     - ``ctrl``, each monitored clock
     - toggle in two flops
     - ``clock_monitor`` (``gate_sync``)
   * - clock monitor edge, five clocks
     - each monitored clock, ``ctrl``
     - three-bit Gray count of the edges, two flops a bit and a third for the change, bits compared only for a change
     - ``clock_monitor`` (``edge_meta``)
   * - clock monitor count, five clocks
     - each monitored clock, ``ctrl``
     - 10-bit count held still for the rest of a window and sampled half a window after it changes, no synchronizer
     - ``clock_monitor`` (``sampled``)

Some inputs have no clock of their own. ``board_rst_n`` goes to the power-on reset of every domain (next section), and ``pll_lock`` passes two flops in ``ctrl`` (``lock_sync``). ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` pass two flops in ``ctrl``, with a third flop on ``spi_sck`` for the edge. ``mdio`` and ``mdio_p`` are sampled without a synchronizer, because the PHY drives them in step with the MDC that ``ctrl`` generates (MDIO below).

The clock monitor count needs no synchronizer because ``window_hold`` changes at most three monitored cycles after the gate toggles and is sampled 32 control cycles (1.28 us) later. That holds for any monitored clock above about 2.4 MHz. A slower clock can be sampled while its count changes, but its count is then below 10 and far outside the good band of 320 or 192, so only the ``CLOCK_COUNT`` reading suffers.

``flow/cdc_report.py`` bounds each Gray pointer bus and each held data bus to one period of the faster clock in the routed delays (8 ns for any crossing with a 125 MHz side, 13.3 ns between ``core`` and ``ctrl``), and reports the level crossings. On the routed cards without regions, 60 of the 64 crossings pass and the four answer-field rows of the register bridges are not found under their names (``runs/pnr-sites-d120cdf``).

Resets
~~~~~~

Each domain has a ``reset_sync`` with two outputs. ``por`` is set asynchronously while ``board_rst_n`` is low and clears two edges of the domain's own clock after the pin rises. ``rst`` is set while ``por`` is, and otherwise follows the domain's reset request through two flops, so it is asserted and released on the third edge after the request changes. The rest of the domain uses ``rst`` as a synchronous reset. Only the synchronizers and the state that must outlive a domain reset use ``por``: configuration, host tables, FIFO pointers and frame counters, the kept counters (``ABORTED``, ``CUT``) and a few flags such as ``dbe_toggle`` (Microarchitecture and internal interfaces, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Domain
     - Domain reset requested by
     - Released after power-on
   * - ``ctrl``
     - nothing, the request is tied low
     - five ``ctrl`` edges (200 ns) after ``board_rst_n`` rises
   * - ``core``, ``tx``
     - ``CONTROL`` bit 2 or 3, or PLL lock not seen in ``ctrl`` (two flops)
     - three edges after the request falls, which is three ``ctrl`` edges after lock with the ``CONTROL`` bit clear
   * - ``rx_a``, ``rx_b``
     - ``CONTROL`` bit 0 or 1, or the receive clock not good
     - three receive edges after the clock has been good for two monitor windows, 5.1 to 7.7 us after it starts
   * - ``rx_p``
     - none
     - none, ``link_p`` has no reset and ``ctrl`` uses it only while the clock is good

The transmit domain has four synchronizers on the same request. Each port has its own beside its MAC (``reset_tx_p``, ``reset_tx_a`` and ``reset_tx_b``), and its frame FIFO's read side, MAC and counters run on that one, so no ``tx`` reset net spans the die. ``reset_tx`` serves only the register bridge and the synchronizer that tells the core about a ``tx`` reset. All four release on the third edge after the request falls, and when the request's own synchronizers resolve it on different edges the ports leave reset at most one edge apart. The ports share no transmit state, so that does no harm.

A port's synchronizer drives two flops only, registered copies of its ``rst`` placed beside the read side of its frame FIFO and beside its MAC and counters (``g_tx_reset`` in ``fh_top``). Each copy is set by the port's ``por`` and kept apart from the other through synthesis. The port's logic therefore enters and leaves reset one edge after its synchronizer, and is released on the fourth edge after the request falls. In the routed card at d120cdf the publish port's synchronizer drove the FIFO's block RAM enables and the MAC across 9.6 to 9.9 ns of routing (``runs/pnr-sites-d120cdf``).

The core reset reaches about 11,000 flops. Every unit takes its own registered copy of ``rst`` from ``reset_core``: one each for the register bridge, the arbiter, the lane registers, the four parse lanes, the merge, the two book sides and the publisher inside ``fh_core``, and one each for feed A (port and request FIFO), feed B and the publish FIFO in ``fh_top``. Each copy is set by ``por_core`` and kept apart from the others through synthesis, and the placement puts it among its loads. Every user of the core reset therefore sees it one cycle behind the synchronizer, so the units still enter and leave reset on the same edge. In the placement of the card at f5bce88 the synchronizer's one net ran into the book slices' clear and hold logic across the die (23.6 ns after placement, five to six LUT levels).

The domain reset requests are levels that ``ctrl`` registers. A request from the host takes effect on the third edge of the far clock after ``ctrl`` registers it. A PLL unlock takes three ``ctrl`` edges to reach the request and three edges of the PLL outputs after that. A lost receive clock (16 ``ctrl`` cycles without an edge) or a wrong one (one window outside 1% plus one count) raises the request within two control cycles, and the receive domain takes the reset on its third edge when the clock returns. A domain whose clock has stopped keeps its state until then.

The PHYs are held in reset from power-on, because ``CONTROL`` resets to 0x700. Their receive clocks therefore start only after the host clears bits 8 to 10, and until then ``por_rx_a`` and ``por_rx_b`` stay set with no clock, which holds the write side of each port buffer still. ``por_core`` and ``por_tx`` clear on the PLL outputs before lock is seen. Only the pointers, configuration and kept counters are released at that point, and none of them moves until ``rst`` clears after lock.

Power-on clears everything, configuration and host tables included. A domain reset alone clears the state of its domain and keeps its configuration, host tables, FIFO pointers and kept counters. What is seen at the ports and registers in each case is given in the specification (Feed handler specification, Resets).

External interface timing
-------------------------

Figures marked *assumed* depend on parts or a board that this project does not fix. Each must be confirmed against the PHY, the microcontroller and the board layout before the design is signed off. No tool checks the pad timing. nextpnr takes only ``LOCATE``, ``IOBUF``, ``FREQUENCY`` and ``SYSCONFIG`` from the LPF, so every pad budget below rests on the data sheet and the assumptions. The two ``BLOCK`` lines at the head of the LPF have no effect either, because nextpnr never grades a path between two clocks. nextpnr does time the fabric paths into the ODDRX1F cells and out of the IDDRX1F cells as part of each clock's Fmax.

RGMII receive (ports A, B and P)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RXD and RX_CTL carry one nibble per RXC edge at 125 MHz, so each nibble has 4 ns. We assume that every PHY adds the 2 ns RGMII receive clock delay itself (RGMII-ID), so that RXC reaches the FPGA pins centred in the data eye.

``rgmii_rx.sv`` uses the RXC pin directly as ``clk_rx``, which reaches the IDDRX1F cells over the primary network. Each RXD and RX_CTL input passes a DELAYG with ``DEL_MODE`` ``SCLK_CENTERED`` and then one IDDRX1F. This is the arrangement that Lattice gives for a centred clock on the system clock network (ECP5 and ECP5-5G High-Speed I/O Interface, GDDRX1_RX.SCLK.Centered), where the data delay stands in for the time the clock takes from its PCLK pin to the I/O logic. Q0 (rising edge) gives bits 3:0 and RX_DV, Q1 (falling edge) bits 7:4 and RX_DV xor RX_ER, and one more flop in the receive domain forms the byte.

Delay setting
^^^^^^^^^^^^^

The ECP5 bitstream has no delay mode. Each IOLOGIC holds a 7-bit ``DELAY.DEL_VALUE``, and a mode is only the tap count that the tool picks for it. nextpnr-ecp5 turns ``SCLK_CENTERED`` into 39 taps from its own table, and ecppack writes those seven bits (``0100111``) into the tile of each data pin. We have not compared 39 with what Lattice's own tools write for this device.

nextpnr lets any integer ``DEL_VALUE`` on the DELAYG replace the mode's value. ``read_slang`` writes every parameter of a black box, the default ``DEL_VALUE`` of 0 included, so a DELAYG with only ``DEL_MODE`` set packs to 0 taps, which is the same as no delay. ``rgmii_rx.sv`` therefore passes ``DEL_VALUE`` as the string ``"DELAY0"``, which nextpnr ignores.

In simulation the DELAYG model in ``sim/ecp5_io_models.sv`` is a wire. The models give the clock no injection delay either, so the testbenches keep the capture timing they drive.

Delay check
^^^^^^^^^^^

``flow/check_rx_delay.py`` reads a text configuration, from ``nextpnr --textcfg`` or from ``ecpunpack``, and finds the tiles of each receive pin from its site in ``constraints/fh_top.lpf`` and the Trellis package database. For every RXD and RX_CTL pin of ports A, B and P it requires the input buffer type of the LPF, ``IOLOGIC`` mode ``IDDRX1_ODDRX1``, ``DEL_VALUE`` of 39 taps and no output delay. It also requires that no RXC pin carries a delay. Any line of the configuration that it cannot parse, a missing file or a pin off the left and right edges fails the check.

``make rx-delay`` runs in ``make test``. It synthesizes ``tests/rx_delay/rx_capture_top.sv``, which holds the three ``rgmii_rx`` instances on the card's own port names, routes it with the card's LPF, and checks the configuration both as nextpnr wrote it and as ``ecpunpack`` reads it back from the packed bitstream. A copy with every ``DEL_VALUE`` cleared must fail. For the full card, ``make rx-delay-card`` (part of ``make release``) runs ``python3 flow/check_rx_delay.py build/pnr/seed1/fh_top.config``. It has not been run, because no full-size routing has finished.

These runs were made on the change that added the delays, on top of 80bc082. The last two rows were run once by hand.

.. list-table::
   :header-rows: 1

   * - Configuration checked
     - Data pins at 39 taps
     - Result
   * - as built, nextpnr text configuration
     - 15 of 15
     - 18 passed, 0 failed
   * - as built, read back from the bitstream with ``ecpunpack``
     - 15 of 15
     - 18 passed, 0 failed
   * - copy of the first with every ``DEL_VALUE`` cleared
     - 0
     - 3 passed, 15 failed
   * - DELAYG with ``DEL_MODE`` only (``DEL_VALUE`` 0 from ``read_slang``)
     - 0
     - 3 passed, 15 failed
   * - no DELAYG (``rgmii_rx.sv`` of 80bc082)
     - 0
     - 3 passed, 15 failed

.. code-block:: text

   rgmii_a_rx_ctl   N5 R46C0 IOLOGICD          IDDRX1_ODDRX1  39 taps
   rgmii_a_rxd[0]   L4 R44C0 IOLOGICB          IDDRX1_ODDRX1  39 taps
   ...
   rgmii_p_rxc      H25 R49C126 IOLOGICC       -              no delay (0 taps)
   18 passed, 0 failed

The check reads settings, not timing. It does not follow the routing, so it does not show which clock drives each IDDRX1F, and it takes the tile of each IOLOGIC from the rule that nextpnr's bitstream writer uses. That the delay line then sits between the pad and the IDDRX1F is the Trellis model of the I/O logic and has not been measured.

Budget
^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
     - Source
   * - data valid around RXC at the PHY pins, with the PHY's 2 ns clock delay
     - 1.2
     - 1.2
     - assumed, RGMII 2.0 figures for a transmitter with internal delay
   * - board skew between RXC and RXD or RX_CTL
     - -0.1
     - -0.1
     - assumed, lengths matched within about 15 mm
   * - data valid around RXC at the FPGA pins
     - 1.1
     - 1.1
     -
   * - IDDRX1F requirement at the pins, clock on a PCLK pin, data delay ``SCLK_CENTERED``
     - 0.52
     - 0.52
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics (GDDRX1_RX.SCLK.Centered)
   * - margin
     - 0.58
     - 0.58
     -

The data sheet figure already contains the clock injection delay and the data delay, so it is the figure we sign off against. It holds only with the delay that the mode sets. The check above shows that setting in the routed receive captures, and the full card is still to be checked. We apply the figure, which the data sheet gives at the interface's maximum rate, at 125 MHz.

The parts inside the FPGA show how much the delay matters. Take the data valid window at the pins, a data delay *d* and a clock injection delay *c* from the RXC pin to the IDDRX1F clock, with the input buffers of clock and data equal. The slack at the IDDRX1F is then 1.1 + (c - d) - 0.353 ns for setup and 1.1 - (c - d) - 0.215 ns for hold, so capture works while c - d lies between -0.75 and +0.89 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - delay per tap
     - 25 ps
     - assumed, the figure the LiteEth ECP5 RGMII PHY uses; no Lattice figure was read
   * - data delay *d*, 39 taps
     - 0.975 ns
     - 39 x 25 ps
   * - IDDRX1F setup and hold at its own pins (DI to CLK), speed grade 7
     - 0.353 and 0.215 ns
     - Project Trellis timing database, cell IOLOGIC in mode IDDRX1F
   * - clock injection delay *c*
     - not known
     - nextpnr times neither the clock network nor the delay line, and the Trellis timing database holds no global clock delays
   * - range of *c* that captures with *d* = 0.975 ns
     - 0.23 to 1.86 ns
     - from the slack above
   * - range of *c* that captures with no delay
     - up to 0.89 ns
     - from the slack above

The cell figures are single values of a timing model and leave out the spread between the clock tree and the delay line, so we do not sign off against them. Note that the data sheet asks for 0.52 ns on each side at the pins, against a cell window of 0.57 ns in all. If the data sheet figure counts on about 0.975 ns of data delay, leaving the delay out moves the requirement at the pins to about -0.46 ns of setup and 1.50 ns of hold, and hold then misses by about 0.40 ns. That was the state of the design before the delays were added.

Port P's receive side carries only the in-band status, which holds still between frames, so a capture error there shows only while P receives a frame.

The IDDRX1F pairing of Q0 and Q1 is taken from the behavioural model in ``sim/ecp5_io_models.sv``, which pairs each rising-edge sample with the falling-edge sample after it. It has not been compared with hardware.

RGMII transmit (ports A, B and P)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rgmii_tx.sv`` registers the byte in ``clk_tx`` and drives TXD and TX_CTL from one ODDRX1F each, bits 3:0 and TX_EN while ``clk_tx`` is high and bits 7:4 and TX_EN xor TX_ER while it is low. TXC comes from another ODDRX1F on the same clock with D0 = 1 and D1 = 0, so TXC leaves edge-aligned with the data. The design assumes that each PHY adds the 2 ns transmit clock delay itself. The three ports share ``clk_tx`` but each TXC is formed in its own bank, so skew between ports does not matter.

.. list-table::
   :header-rows: 1

   * - Item
     - Skew (ns)
     - Source
   * - data transition around TXC at the FPGA pins (ODDRX1F, edge-aligned)
     - ±0.3
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics (GDDRX1_TX.SCLK.Aligned)
   * - board skew between TXC and TXD or TX_CTL
     - ±0.1
     - assumed
   * - at the PHY pins
     - ±0.4
     -
   * - PHY requirement with its transmit delay on
     - ±0.5
     - assumed, RGMII 2.0 data-to-clock skew at the transmitter
   * - margin
     - 0.1
     -

The data sheet gives both ±0.3 ns and the 0.52 ns of the receive table at the interface's maximum rate, and we apply them at 125 MHz. The ±0.3 ns holds only while TXC and its data have the same I/O settings. They do today, because ``constraints/fh_top.lpf`` sets neither drive strength nor slew rate on any output. TXC's duty cycle follows ``clk_tx`` and is not given in the data sheet.

If a PHY cannot add the delays, the transmit side needs TXC from a 90 degree PLL output (CLKOS2) and the receive side a larger data delay or a shifted clock. Neither is built.

SPI
~~~

The microcontroller drives SPI mode 0. ``spi_target.sv`` samples SCK, CS_N and MOSI at 25 MHz in ``ctrl`` and takes MOSI on the same control edge that first sees SCK high, because both pass the same number of flops. MISO moves two control cycles after the rise is seen, from a fabric flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - SCK high and low time
     - at least 45 ns
     - one control period (40 ns) plus the flop window and input skew (assumed 5 ns), so each level is sampled at least once
   * - MOSI sampled
     - 0 to 45 ns after SCK rises at the pin
     - first control edge that sees SCK high
   * - MOSI setup and hold at the pins
     - valid from SCK rising to 45 ns after it
     - mode 0 holds MOSI until SCK falls, 100 ns after the rise at 5 MHz
   * - MISO change after SCK rises
     - 80 to 135 ns
     - two control cycles after the first edge that sees SCK high, plus an assumed 10 ns from the fabric flop to the pin
   * - MISO setup before the next SCK rise, at 5 MHz
     - 65 ns
     - 200 - 135, against an assumed 10 ns that the microcontroller needs
   * - CS_N low before the first SCK rise
     - at least 45 ns
     - CS_N and SCK pass the same number of flops. MISO is driven about 100 ns after CS_N falls, which is harmless because byte 0 carries no information.
   * - CS_N high between transactions
     - at least 80 ns
     - two control edges
   * - write status ready
     - 2.08 us after byte 6
     - 48-cycle access time-out and four cycles of handshake, against 16 SCK periods (3.2 us at 5 MHz) before byte 9 is loaded

MISO limits SCK to about 6.9 MHz (145 ns period), and the write status to about 7.5 MHz. The interface document allows up to 5 MHz (Feed handler interface, SPI protocol), which keeps 55 ns of MISO setup in hand. The microcontroller's output delay and input setup are assumed.

MDIO
~~~~

``mdio_master.sv`` divides ``ctrl`` by 12 for MDC, 2.083 MHz with 240 ns high and 240 ns low. IEEE 802.3 clause 22 asks for at least 160 ns high, 160 ns low and a 400 ns period. MDC runs only during a transfer and switches between the two buses only while it is low (Feed handler interface, Management buses).

The oscillator's tolerance is not known until the board is, and we assume ±100 ppm. At +100 ppm the ``ctrl`` period is 40 / 1.0001 = 39.996 ns, so MDC has a period of 12 x 39.996 = 479.95 ns and high and low times of 239.98 ns. The period stays at or above 400 ns for an oscillator up to 20 % fast (480 / 400 = 1.2). An oscillator more than about 1 % off would already put every monitored clock outside its window and hold the receive domains in reset, so the divider leaves a wide margin at any tolerance the card can run with. The unit testbench runs the master at +100 ppm.

MDIO changes on the control edge that takes MDC low, and the PHY samples it on the rising edge 240 ns later, against the 10 ns of setup and hold that clause 22 asks for.

On a read the PHY drives MDIO between 0 and 300 ns after MDC rises (clause 22). The master samples ``mdio_in`` on the control edge that raises MDC, 480 ns after the previous rise. The setup margin is 480 - 300 - 10 (MDC from its fabric flop to the pin, assumed) - 2 (board, both ways, assumed) = 168 ns, less the fabric path from the pin to the flop. Hold needs no margin, because MDC reaches the PHY after the sampling edge. The read path is a pin, a multiplexer between the two buses and a fabric flop, and nothing times it, which the 168 ns covers.

Status and reset lines
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Timing
   * - ``board_rst_n``
     - Any low level resets every domain at once, asynchronously. There is no filter, so the board must drive it from a clean supervisor output (assumed). ``ctrl`` leaves reset 200 ns after the pin rises.
   * - ``phy_a_rst_n``, ``phy_b_rst_n``, ``phy_p_rst_n``
     - Static register bits (``CONTROL`` bits 8 to 10), set at power-on. The reset width and the wait before the first MDIO access are set by the host software to suit the PHY.
   * - ``irq_n``
     - A register of ``IRQ_STATUS`` and ``IRQ_ENABLE``, low three to four control cycles after the event's toggle reaches ``ctrl``, so it cannot glitch. Any delay is tolerated, because the host reads ``IRQ_STATUS``.
   * - ``led[3:0]``
     - Static.
   * - ``pps_in``
     - Not used yet, with no budget.

Floorplan
---------

Each book side is placed against its own block RAM row, the bid side at row 22 and the ask side at row 82. A side is built as 25 slices (levels 0 to 23 and the floor word), and each slice sits on the columns of its own two blocks, so that the 72-bit read and write buses of a word stay inside a few columns. Level 0 is at the right end of the row, beside the publisher, and the floor word at the left end. A band of logic rows around each block RAM row holds that side's slices and nothing else, because a nextpnr region keeps its own cells in but no other cells out. Every other cell of the card is constrained to a region outside both bands:

- the control logic (registers, clock monitors, MDIO, SPI) and the bid side's control in the rows above the bid band, the control at the left beside bank 0;
- feed ports A and B at the left edge on either side of the block RAM row at 46, beside banks 7 and 6, with both port buffers at the left end of that row;
- the publisher, its record store, its frame FIFO and transmit MAC P at the right edge beside bank 3, between the result registers of the two sides;
- the ask side's control in the rows above the ask band, in the middle columns;
- the arbiter, the lanes and the merge in the rest of the rows between the bands.

``flow/floorplan_regions.py`` holds the rules that give every cell its region and the block RAM sites. The rectangles come from ``flow/floorplan_table.py``, which ``flow/floorplan_plan.py`` writes from the packed cell counts (below). Before placement ``flow/floorplan.py`` fixes the block RAMs to their sites and constrains every cell to its region. After placement ``flow/floorplan_legalise.py`` moves back the cells that the placer's refinement pushed out, and ``flow/floorplan_check.py`` checks the result before routing. ``flow/pnr.sh`` runs all three on the card, and ``flow/ooc.sh`` runs them on the book side alone with the bid side's band, sites and regions.

Device
~~~~~~

We read the geometry from nextpnr's chip database through its Python API. Logic occupies columns 2 to 124, so a logic row holds 123 tiles of 8 LUTs and 8 flops, 984 of each. Rows 2 to 93 carry logic except the block RAM rows 22, 46, 70 and 82 and the DSP rows 10, 34 and 58, which leaves 85 logic rows and 83,640 LUTs. A block RAM row holds 52 DP16KD in 13 groups of four. A group starts at column 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 or 114, its blocks are placed two columns apart, and each block takes its pins from its own column and the two to its right.

Block RAM sites
~~~~~~~~~~~~~~~

The two blocks of a word form a pair, either the first two or the last two blocks of a group, and a pair reaches five columns. Slice w takes the w-th pair counted from the right edge, its lower-named block (``ram.0.0``) on the left. The pair at columns 4 and 6 stays free in both rows. Both port buffers go in the row at 46: port A's four blocks at columns 4 to 10 and port B's at columns 13 to 19, between port A's pins (rows 35 to 44) and port B's (rows 47 to 53).

A slice region spans its pair's five columns and three columns either side, eleven columns in all, over the full height of its band. The floor slice also takes columns 2 to 6 and slice 0 column 124, because no other slice reaches them and no other unit may use the band. Neighbouring slice regions share six or seven columns, except across the centre of the die, where slices 11 and 12 share four, so each slice can spread over about two and a half pitches of the row. The taps, slices 0, 3 and so on to 21 and the floor, carry about 130 more LUTs than their neighbours for the correction XOR, and with one column either side (seven in all) the static placer's strict legalisation of the side alone was still running after eight minutes when it was stopped, while with three the whole run, routing included, took under ten minutes (``runs/ooc-f0519ec``). The cells of each slice are given in the region table below.

.. list-table::
   :header-rows: 1

   * - Slice
     - Block RAM columns
     - Region columns
   * - 0, level 0 (tap)
     - 118, 120
     - 115 to 124
   * - 1, level 1
     - 114, 116
     - 111 to 121
   * - 2, level 2
     - 109, 111
     - 106 to 116
   * - 3, level 3 (tap)
     - 105, 107
     - 102 to 112
   * - 4, level 4
     - 100, 102
     - 97 to 107
   * - 5, level 5
     - 96, 98
     - 93 to 103
   * - 6, level 6 (tap)
     - 91, 93
     - 88 to 98
   * - 7, level 7
     - 87, 89
     - 84 to 94
   * - 8, level 8
     - 82, 84
     - 79 to 89
   * - 9, level 9 (tap)
     - 78, 80
     - 75 to 85
   * - 10, level 10
     - 73, 75
     - 70 to 80
   * - 11, level 11
     - 69, 71
     - 66 to 76
   * - 12, level 12 (tap)
     - 62, 64
     - 59 to 69
   * - 13, level 13
     - 58, 60
     - 55 to 65
   * - 14, level 14
     - 53, 55
     - 50 to 60
   * - 15, level 15 (tap)
     - 49, 51
     - 46 to 56
   * - 16, level 16
     - 44, 46
     - 41 to 51
   * - 17, level 17
     - 40, 42
     - 37 to 47
   * - 18, level 18 (tap)
     - 35, 37
     - 32 to 42
   * - 19, level 19
     - 31, 33
     - 28 to 38
   * - 20, level 20
     - 26, 28
     - 23 to 33
   * - 21, level 21 (tap)
     - 22, 24
     - 19 to 29
   * - 22, level 22
     - 17, 19
     - 14 to 24
   * - 23, level 23
     - 13, 15
     - 10 to 20
   * - 24, floor word (tap)
     - 8, 10
     - 2 to 15

Cell counts
~~~~~~~~~~~

The regions are sized from nextpnr's packed logic cells (``TRELLIS_COMB``), in which a carry cell counts as two and a DPR16X4 as six, and from the flops and block RAMs. ``flow/floorplan_plan.py`` packs a synthesized netlist with ``nextpnr-ecp5 --pack-only``, gives every packed cell its region by the same rules as the placement scripts and derives the rectangles from the counts. It writes ``flow/floorplan_table.py`` and ``doc/floorplan_table.rst`` with ``--write``, and it exits with an error when a region is over its limit. The savings that the cell budget expects can be given as changes per instance. The committed table was made from the card's netlist of 863437b (62,945 packed cells, 75.3 %) without changes:

.. code-block:: text

   python3 flow/floorplan_plan.py build/synth/fh_top.json --write

Without ``--write`` it prints the same figures, a line for each band and the room left in the core, and writes nothing. The rectangles must be derived again whenever the cell counts change.

Bands
~~~~~

A band holds its side's slices and nothing else. The check holds the whole band to 75 % of its LUT sites and each slice region in it to the 80 % of every region. ``flow/floorplan_plan.py`` gives each band the fewest logic rows that hold its side's slice LUTs at 75 % across the 123 logic columns, 738 LUTs a row. The bid slices take 9,619 LUTs and need 14 logic rows, since 13 would hold 9,594. The ask slices take 9,312 and need 13.

The placer does not spread a side evenly over its band, because the taps carry more LUTs than their neighbours. In the side alone with seven-column slice regions the fullest slice region came to 1.14 to 1.16 times the band's fill (Book side alone). We do not size the band for that spread. A row added to either band is taken from the core, and one logic row fewer would put the core over its limit (29,314 LUTs in 36,584 sites, 80.1 %). The band is sized for its own 75 %, and the check after placement decides whether the slice regions hold.

The control logic and the bid side's control take 4,043 LUTs, more than five logic rows hold at 80 % (3,936), so they take the top six logic rows (rows 2 to 7) and fill them to 68.5 %. The rows are split in proportion to the LUTs, columns 2 to 40 for the control and 41 to 124 for the bid side's control. The bid band takes the next 14 logic rows (rows 8 to 23), 13 above its block RAM row and one below. The ask band takes the bottom 13 logic rows (rows 80 to 93), two above its block RAM row and eleven below.

.. list-table::
   :header-rows: 1

   * - Band
     - Rows
     - Logic rows
     - LUT sites
     - Slice LUTs
     - Fill
   * - bid
     - 8 to 23
     - 14
     - 13,776
     - 9,619
     - 69.8 %
   * - ask
     - 80 to 93
     - 13
     - 12,792
     - 9,312
     - 72.8 %

For comparison the generator also prints an even-spread estimate, in which every slice's cells are spread evenly over the seven columns around its pair, so that those columns also take a share of the neighbouring slices' cells. The fullest come to 95.0 % (bid, slice 21) and 102.5 % (ask, slice 9). The placer uses the four further columns of each region instead, and in the side alone every bid slice region stayed within 80 % (Book side alone). The group copies of the broadcast registers and the result register ``res_levels`` are flops without LUTs and stay in the band (Assignment).

Regions
~~~~~~~

The regions outside the bands hold only their own cells, so their fill is known before placement. The generator sizes each at no more than 80 % and leaves the rest of the rows between the bands to the arbiter, lanes and merge (``core``):

- The control and the bid side's control share the top six rows in proportion to their cells (Bands).
- Each feed region is 20 columns wide (2 to 21), so that both port buffers' pin columns lie inside it, and takes as many rows as its cells need next to the block RAM row at 46, port A above it (rows 30 to 45) and port B below (rows 47 to 62). Port A's buffer takes the block RAM group at column 4 and port B's the group at 13. The frame status FIFO of each buffer and the port's request FIFO (three blocks) take the first pair of the groups at 22 and 31 for port A and the second pair for port B.
- The publisher needs 24 block RAMs, the three groups at the right end of rows 46 and 70, so its region is columns 96 to 124 over rows 46 to 70.
- The ask side's control takes the seven rows above its band (rows 73 to 79), 66 columns wide (26 to 91), as many as its cells need at 80 %, centred between the feed columns and the publisher's.
- The core takes the rest of rows 24 to 79 in nine rectangles, with 64 block RAM sites in rows 46 and 70 for its 54 blocks.

.. include:: floorplan_table.rst

With the card's netlist of 863437b every region is under its limit. The core holds 29,314 LUTs in 37,568 sites (78.0 %), and the regions around it are at 67.8 to 79.8 %. At 80 % the core holds 30,054 LUTs, so with the other units as counted the card may pack to 63,685 cells (76.1 %), 740 more than it does now. The budget's ceiling of 65,200 cells is 1,515 more than this partition holds.

Assignment
~~~~~~~~~~

Every placed cell (LUT, flop, LUT RAM and block RAM) must take a region, and ``flow/floorplan.py`` stops with the names of any that no rule places. The rules are tried in order:

- By name: a cell under ``g_slice[W].slice`` goes to slice W, ``res_levels`` to the result region and the rest of the side to its control. The other units go by their instance names, and the few cells named at the top level (the transmit answer registers, the reset synchronizers, pad buffers) by the nets they drive.
- Group copies: synthesis keeps no group index in the names of the broadcast registers and names some of them after the first slice they feed. A flop of the side that feeds only slices and is named outside them, or that feeds four slices or more, goes to the group holding most of its loads. A group region spans the columns of its six slices over the band.
- Copies at the core's level: a flop named at the level of the core but outside its units (the register bus copies) goes to the region of most of its loads.
- Carry chains: the packer renames some carry cells, so a chain takes the region that most named cells on its inputs and outputs have, a slice before any other region.
- Control LUTs named after a slice: synthesis names some of the control's own logic after the slice net it reads first, such as the gather of the floor slice's pending flag into the fix hold. A LUT that the name rule gives to a slice but whose every load sits in its side's control goes to the control, so its path crosses the band once instead of out and back (``runs/ooc-f0519ec``).
- Neighbours: a cell that no rule above names takes the region of most of its neighbours (the drivers of its inputs and the loads of its outputs).
- Packed pairs: nextpnr packs a flop with the LUT or carry cell on its DI pin, so the pair must share a region, and the flop takes its driver's.

The group copies and the result register sit inside the band. Both are flops that the band's slices load or feed and that the control only drives through one register, so placing them in the control would draw every broadcast and the 320 result bits across the band boundary. They use no LUT site, and the band's flops are about 50 % used. The result register sits under slices 0 to 4, where its words come from, and its path to the publisher at the right edge starts at a flop.

Nets across regions
~~~~~~~~~~~~~~~~~~~

A net with many loads in several regions is routed as one tree across the die. ``flow/floorplan_plan.py NETLIST --nets 64`` lists every net of the packed card with more than 64 loads, clocks left out, whose loads lie in more than one region by the rules above. Before the changes here, three of them joined units that the RTL means to keep apart:

- The low four address bits of the bid, ask and lane copies of the core register request were taken from the publisher's copy (255 and 194 loads), and the register read logic of the two book sides was shared. Yosys folds a plain address flop into the read port of a register array behind it and then merges the identical flops that it maps back out. The copies in ``fh_core`` are now cleared asynchronously by ``por_core``, which Yosys never folds, and in the new netlist no copy has a load outside its own unit.
- The three transmit ports' counters took their request registers from one merged copy, so a decode term of 97 loads ran from port P at the right edge to ports A and B at the left. Each port now takes its own copy of the request in ``fh_top`` (``g_tx_request``), one ``tx`` cycle later.
- ``reset_tx`` fed the three ports' reset copies across the die. Each port now has its own synchronizer (Resets).

In the netlist of 863437b these remain, and their drivers or loads lie in files outside the floorplan:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
   * - ``por_core``
     - ``reset_core`` in ``fh_top``
     - 2,402, 2,387 of them LSR, in the core, publisher, feed and control regions
   * - ``commit_second`` of each side
     - the side's control (``book_side.sv``)
     - 339 (bid) and 338 (ask), 320 of them clock enables of ``res_levels`` in the band
   * - ``push`` of each side
     - the side's control
     - 90, 10 of them in the core's region

``rst_core`` no longer appears, because every unit takes its own registered copy (Resets). The largest copy, that of the parse lanes, has 2,017 loads, all in the core but one.

Checks
~~~~~~

nextpnr's annealing refinement, which runs after each of its placers, swaps a cell into an occupied site and moves the displaced cell to the old site without testing that cell's region. In the book side alone this left 139 to 202 cells outside their regions. ``flow/floorplan_legalise.py`` moves each back to the nearest free site of its region that keeps its slice legal. It leaves carry chains and LUT RAM, which move as clusters, to the check.

``flow/floorplan_check.py`` fails the run when:

- a cell has no region;
- a block RAM with a site is not placed on it, or another block RAM lies outside its unit's region;
- a LUT or flop inside a band belongs to no region of that band's side (its slices, group copies and result);
- any cell of a band region lies outside it, or more than 1 % of the cells of another region do;
- any region, each slice region included, is filled above 80 % of its LUT or flop sites, counting every LUT and every flop placed in its rectangles, whatever its unit, against the sites there;
- a whole band is filled above 75 % of its LUT sites.

With ``UNIT_MAP`` set (``flow/pnr.sh`` and ``flow/ooc.sh`` set it), the check also writes the region of each used tile for ``flow/picture.py --units``. nextpnr runs the ``--pre-route`` scripts only when it routes, so a run with ``--no-route`` is neither legalised nor checked.

``tests/unit/floorplan_check`` (part of ``make unit``) feeds the check small placements on the card's regions: one that keeps every rule, and one for each kind of fault (a core cell in the bid band, a slice cell in another slice's columns, a slice's block RAM on the free pair, a lane's block RAM in the bid side's row, a slice region at 82 %, the bid band at 78 % with every slice region under 80 %, the control region at 82 % and a cell that no rule names). Each faulty placement must fail with its own message and the good one must pass.

Book side alone
~~~~~~~~~~~~~~~

The side alone, with the bid side's sites and regions, must route at 100 MHz or better, and we aim at 115 MHz. Before the slices, the side's routing did not finish within an hour (``runs/ooc-6b1dea8``), so no routed path exists for it, and its placement estimate was 80.0 MHz. With the slices on their sites it routes in about four minutes, but at 53 MHz (``runs/ooc-5cccf6b``, RTL of 5cccf6b, whose book side files are unchanged at 2f450a7):

.. list-table::
   :header-rows: 1

   * - Run
     - Placer
     - After placement
     - Routed
     - Worst path (nextpnr's report)
   * - 6b1dea8, one block of logic
     - heap
     - 80.0 MHz
     - not finished in 3,600 s
     - none, routing stopped
   * - 5cccf6b, slices
     - static
     - 42.34 MHz
     - 53.31 MHz in 224 s
     - ``g_slice[17].slice.pending`` to ``fix_tap_copy``, 18.76 ns, 12.71 ns of it routing
   * - 5cccf6b, slices
     - heap
     - 40.15 MHz
     - 53.89 MHz in 227 s
     - ``g_slice[16].slice.pending`` to ``g_slice[0].slice.fix_xor``, 18.56 ns, 13.03 ns of it routing

The side now routes quickly, and what remained at 5cccf6b was logic depth in the control. The worst path starts at a slice's pending flag, passes the group pick of the syndrome chain into ``fix_index_next`` and then the divide and remainder by 3 of the word index (``accept_tap``, ``accept_from_better``, ``accept_from_worse``, five or six carry chains), and ends at the group copies of the fix controls. A listing of the longest routed paths to every flop input shows the same depth at the other copies of the fix controls and, about 0.7 ns shorter, from ``queue_head`` through ``op_same_next``, ``row_dbe`` and the stage decision to ``scrub_start``, ``fetch_start`` and the read enable and address copies. The side misses 100 MHz, and these paths belong to the RTL, not to the floorplan. With each word's tap and side carried on the chain (b3ce1c3) the side routes at 73.8 MHz and the load broadcast sets the worst path (``runs/ooc-b3ce1c3``).

The side alone keeps the card's bid band, its sites and regions, and its control's region. The regions of 6e867d4 gave each slice region seven columns and held it to 75 %, and put the side's control in the top five rows at columns 43 to 124. With those we first placed and routed the side with a bid band of 14 logic rows (rows 7 to 22) (``flow/ooc.sh book_side 100``, static placer, seed 1, RTL of 6e867d4). These runs are not kept under ``runs/``. Every cell stayed in its region once the legaliser had moved back 137 cells, and every block RAM sat on its site, but five slice regions came out above 75 % of their LUTs, so the check failed:

.. list-table::
   :header-rows: 1

   * - Region
     - LUTs
     - Fill
   * - bid band
     - 9,513 of 13,776
     - 69.1 %
   * - slices 0 to 18, 23 and 24
     -
     - 38.2 to 74.9 %
   * - slices 9, 19, 20, 21, 22
     - 592 to 629 of 784
     - 75.5 to 80.2 %
   * - bid control
     - 2,578 of 3,280
     - 78.6 %

.. code-block:: text

   floorplan check: bid_slice21 filled with 629 of 784 TRELLIS_COMB sites, limit 75 %
   floorplan check: 5 failures, written to build/ooc_book/floorplan_check.failed; routing goes on

The side routed in 239 s at 67.15 MHz (47.28 MHz after placement), below the 73.8 MHz of b3ce1c3 with the control inside the band. The worst path (14.89 ns, 12.77 ns of it routing) starts at ``group_any``, runs through the stage decision across the control's strip (columns 80 to 117) and ends on ``fetch_start``, which drives ``g_slice[24].slice.read_enable`` at column 12 directly (4.50 ns) instead of through a group register. The control's five rows spread it over 82 columns, so its decision chain crosses the strip several times.

We then placed and routed the side with its band one and two logic rows taller (rows 7 to 23 and 7 to 24, the rest unchanged). The check passed on both:

.. list-table::
   :header-rows: 1

   * - Bid band
     - Band fill
     - Fullest slice region
     - Ratio
     - Cells moved back
     - After placement
     - Routed
   * - rows 7 to 22, 14 logic rows
     - 69.1 %
     - 80.2 % (slice 21)
     - 1.16
     - 137
     - 47.28 MHz
     - 67.15 MHz in 239 s
   * - rows 7 to 23, 15 logic rows
     - 64.5 %
     - 74.6 % (slice 21)
     - 1.16
     - 96
     - 48.91 MHz
     - 67.42 MHz in 284 s
   * - rows 7 to 24, 16 logic rows
     - 60.4 %
     - 68.8 % (slice 21)
     - 1.14
     - 101
     - 46.65 MHz
     - 64.03 MHz in 175 s

The table of 6e867d4 sized both bands for these ratios (15 logic rows each). That sizing was dropped when the regions were derived from the netlist of 863437b, because the extra rows came out of the core (Bands). These runs were placed at seed 1 only. The side misses 100 MHz in all three by the same control paths, so the band height does not set its clock.

With the committed regions (the bid band of 14 logic rows at rows 8 to 23 and slice regions of eleven columns) and the RTL of 863437b, the static placer legalised the side at seeds 1 and 2 and the check passed on both, with the band at 69.6 % of its LUT sites. The side routed at 78.38 and 82.44 MHz (``runs/ooc-f0519ec``). The worst path of seed 1 ran from the control across the band to a LUT that synthesis had named after the floor slice's pending flag and back. With every such LUT whose loads all lie in the control moved to the control's region, the side routed at 83.42 and 80.70 MHz, and the compare and stage decisions into the group copies now set the worst path.

Card
~~~~

We tried the regions of 6e867d4 on the full card of f5bce88 (70,718 packed cells), seed 1 and ``--no-route``, with the rectangles derived before the band measurements above (bid band of 14 logic rows, ask band of 13). The core's region held 37,256 LUTs in 38,424 sites (97.0 %), and with bands of 15 logic rows it would have held them in 35,472 (105 %).

- The static placer spread the card for 1,806 iterations in 40 minutes without getting the LUT overlap below 26 % (it rose from 23.7 % to 28.6 % over the last 1,300 iterations), so it was stopped. It never reached its final legalisation.
- The heap placer stopped in its first legalisation: ``Unable to find legal placement for cell 'core.bid_side.queue_ahead[3]_TRELLIS_FF_Q'`` after 10,001 attempts, in the bid side's control at 79.5 %. Sized at 70 % for the controls (bid band of 13 rows), it stopped the same way on a flop of ``g_slice[14]`` in the band at 74.7 %. With ``--placer-heap-cell-placement-timeout 0`` both stayed in the legalisation of their second iteration for more than 12 minutes and were stopped.

No placement of the card with these regions exists, so the fill that nextpnr reaches in each region and the card's clock estimates are not known for them. The card has since shrunk to 62,945 packed cells and the regions were derived again from it (Regions), and with the committed regions the card does not place either (``runs/seeds-2834612``).

With the committed regions and the eleven-column slice regions, the static placer's analytical phase ends after about ten minutes at 16 to 17 % overlap on every seed, and its strict legalisation then ran for 78, 94 and 116 minutes on seeds 3, 1 and 4 before it stopped with ``Unable to find legal placement for all cells``; seed 2 was still legalising after three hours. We then took constraints away one kind at a time (``FLOORPLAN_MODE`` in ``flow/floorplan.py``, and copies of the table with one region for everything outside the bands):

- Every variant that holds the band cells in their regions stalled in the same legalisation, also with one region for all other cells, with carry chains and LUT RAM held and the rest free (``loose``), and with only the band cells held (``bands``) over the tall bands of 33 and 28 rows that the baseline of f5bce88 placed with.
- The heap placer finished no analytical iteration in 30 minutes, and the annealing placer's initial placement stopped at 71,000 and 88,500 of 103,204 cells.
- With only the block RAM sites fixed (``sites``) the card placed in 15 minutes, and with no floorplan at all in 10.

The solver of the static placer does not see regions, so it leaves other units in the bands and pulls the slices towards their loads, and the strict legaliser then looks for sites around each cell's solver position and rips up only cells outside clusters. The side alone, whose other loads are only its own control, legalises in about a minute with the same band and slice regions (Book side alone). What remains to separate is why the baseline's netlist placed with bands held while this netlist does not. The next step is to fix the bands' cells on the sites that a placement of the side alone gives before the card is placed, so that the solver sees the bands as full.

Without regions, with only the block RAM sites fixed, the card routes: router1 finished in 2,806 and 3,407 s on seeds 1 and 2, with ``clk_core`` at 63.27 and 60.53 MHz, ``clk_tx`` at 96.93 and 99.88 MHz, every receive clock and the control clock met and no hold violation (``runs/pnr-sites-fa34990``, RTL of 863437b). The core clock is held back by the arbiter requester's one enable net to its 512-bit map copy and the transmit clock by the publish port's reset synchronizer placed away from its loads; the second is what the publish region is for.

The card with the frame-ahead arbiter (d120cdf, 76.7 %) routes the same way on seeds 2 to 4 in 2,135 to 3,533 s. ``clk_core`` meets on seed 3 (75.11 MHz, +0.020 ns) and reaches 71.64 and 66.93 MHz on seeds 2 and 4, ``clk_tx`` reaches 90.53 to 92.53 MHz, each receive clock misses on one seed by 45 ps to 0.78 ns, and no hold check fails; seed 1 was stopped with 113,747 arcs left (``runs/pnr-sites-d120cdf``). Its worst core paths are the publish FIFO's ``write_open`` into the publisher's frame builder and the requester's map enable, its transmit paths are again those of the publish port, and port A's receive clock misses in the port buffer's Gray-to-binary conversion.

Path report
-----------

nextpnr reports only the worst path of each pair of clocks. ``flow/worst_paths.py`` lists the 20 worst endpoints of ``clk_core`` and the 5 worst of every other clock, each with its start and end cell and their units (the instance prefixes of ``flow/unit_cells.py``), its delay split into logic, routing and clock skew, the number of logic levels and the slack against the clock's target in ``flow/timing_report.py``. The 3 longest paths of every pair of different clocks are listed apart, without a slack, because nextpnr sets no limit on them. ``make paths SEED=n`` reads ``build/pnr/seedn``. For a unit run out of context, ``--target`` gives the frequency of the run and ``--instance`` the unit's instance path (for example ``core.bid_side.``).

The script takes every delay from nextpnr itself, so no arc is assumed. ``flow/pnr.sh`` and ``flow/ooc.sh`` have nextpnr write three files beside its log:

.. list-table::
   :header-rows: 1

   * - File
     - Option
     - Used for
   * - ``timing.sdf``
     - ``--sdf``
     - every net arc, cell arc, clock-to-out and setup time, in the figures of nextpnr's timing analysis (routed delays, or estimates from the placement before routing)
   * - ``routed.json``
     - ``--write``
     - the net names, which give the clock domain of each register and the bus of each flop
   * - ``report.json``
     - ``--report``, ``--detailed-timing-report``
     - nextpnr's critical paths and the arrival time at every endpoint, for the checks below

Arrival times are propagated per launch clock and edge in the way nextpnr propagates them. The largest arrival wins, the clock net delay to the launching flop is added and that to the capturing flop is taken off (both are 0 on a global clock), and a path between the two edges of one clock gets half the period. Between two different clocks both clock net delays are left out. Pad inputs start at time 0 without a clock. Their paths are timed for the checks but not listed, and paths that end at a pad are neither listed nor compared. A clock-to-out arc whose clock pin has no setup check would need its edge taken from ``CLKMUX``, and the script prints how many such arcs there are.

A register bus is listed once, at its worst bit, with the number of its bits. A flop belongs to the bus named by its cell name up to ``_TRELLIS_FF_Q``. Any other endpoint belongs to its cell and pin names without their closing digits, which joins the four LUT RAM cells of one RAM and the address bits of a block RAM. Copies made in generate blocks (``g_slice[3]``, ``g_prefetch[1]``) are separate registers and are listed separately. Every LUT and every half of a carry cell counts as one level.

Checks
~~~~~~

The script fails on a missing or empty file, a missing report section, an SDF line that it does not parse, a design whose cells differ from those of the SDF, a combinational loop, or any disagreement with nextpnr beyond the tolerance (2 %):

- after routing, for every clock pair in the report, the delay of the worst path, its end cell (or another end at equal delay) and its start cell, and every segment of nextpnr's path against the graph's arc;
- after routing, every arrival time of the detailed report, within 2 ps and 0.1 %;
- the Fmax of every clock, from the report after routing and from the log's last Fmax lines after placement.

nextpnr writes no timing into its report when it runs with ``--no-route``, so a placed-only run is checked on Fmax alone. Note also that nextpnr runs no ``--pre-route`` script with ``--no-route``, so such a run is neither legalised nor checked against the floorplan, and its paths are those of the placer's own result.

We ran these on the RTL of 2d2b3ae:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path, nextpnr / here
     - Arrivals equal
   * - ``frame_fifo`` alone, 167 MHz, routed
     - ``clk_core`` 4.963 / 4.963 ns, ``clk_tx`` 3.910 / 3.910 ns, both crossings equal
     - 416 of 416
   * - ``port_buffer`` alone, 167 MHz, routed
     - ``clk_core`` 5.523 / 5.523 ns, ``clk_rx`` 4.927 / 4.927 ns, both crossings equal
     - 857 of 857
   * - ``arbiter`` alone, 100 MHz, routed
     - 7.914 / 7.914 ns
     - 3,567 of 3,567
   * - ``publisher`` alone, 100 MHz, routed
     - 8.654 / 8.654 ns
     - 3,647 of 3,647
   * - book side alone, 100 MHz, static placer, routed
     - 15.627 / 15.627 ns (63.99 MHz), ``row_checking`` to ``read_address_copy``
     - 17,933 of 17,933
   * - the three receive captures on the card's pins, routed
     - 2.308, 2.308 and 2.173 ns on both sides
     - 48 of 48
   * - ``arbiter`` alone, placed only
     - 112.55 / 112.55 MHz
     - not reported
   * - book side alone, static placer, placed only
     - 46.95 / 46.95 MHz
     - not reported

Every routed path above has the same end and start cells on both sides and every segment equal. A copy of the ``frame_fifo`` run with one net arc of the worst ``clk_core`` path raised by 0.3 ns in the SDF failed (4.963 against 5.263 ns, 65 endpoint pins differ), and so did copies with the report cut short, without ``detailed_net_timings``, with a misspelt SDF line, with the SDF cut short, without ``routed.json``, and a placed-only copy without Fmax lines in its log.

No full card has been read, because no run of it has written these files yet. Five copies of the routed book side joined into one design of 102,225 cells took 21 s and 1.1 GB.

Open points
-----------

Each point stays here until a change or a run closes it.

- The receive budget rests on the data sheet's centred figures and on nextpnr's 39 taps for ``SCLK_CENTERED``, which was not compared with Lattice's tools. The clock injection delay is not known from any tool, and the 25 ps tap is assumed.
- No pad timing is checked by any tool, and ``constraints/fh_top.lpf`` sets no drive strength or slew rate on the RGMII outputs.
- The data sheet figures (0.52 ns, ±0.3 ns and the VCO range of 400 to 800 MHz) were not read from the data sheet itself and must be checked against its current revision.
- The PHYs, microcontroller, oscillator and board are not fixed, so every figure marked assumed is open. In particular each PHY must be strapped or programmed for internal receive and transmit delays.
- A register bridge can act on a request that has already timed out. If a far clock stops after ``req_meta`` has taken the request and restarts later, ``reg_bridge`` acts on the old request within two edges, before its domain's reset arrives on the third edge. It then reads the shared request fields, which the hub may be changing for a new access at that moment. The tag check rejects the answer, but a write can land.
- MDC runs at exactly the 802.3 minimum period. It also runs continuously and is switched between the two buses by ``bus_p`` in ``fh_ctrl.sv`` with no regard to its phase, so the bus that is switched in or out can see a high pulse shorter than 160 ns.
- ``mdio`` and ``mdio_p`` have only the internal pull-up. A board pull-up sized for the bus load is assumed. The MDIO master is tested alone (``tests/unit/mdio``), not through ``fh_ctrl``.
- The specification's clock table lists five domains and leaves out ``rx_p`` (Feed handler specification, Clocks).
- ``flow/cdc_report.py`` has been run only on the card routed without regions (``runs/pnr-sites-fa34990``): 60 of 64 crossings pass, the answer fields from ``bridge_rx_b`` and ``bridge_tx`` exceed one 125 MHz period by 0.35 to 0.89 ns, and the answer fields from ``bridge_rx_a`` and ``core.bridge`` are not found in the routed design.
- The PLL's placement at the upper-left corner, and with it the dedicated oscillator path, follows from how nextpnr packs and has not been confirmed from a full-size log.
- No placement of the card with the band regions exists: every placer of nextpnr 0.11.1 stalls or fails in legalisation with the band cells held in their regions (Card, ``runs/seeds-2834612``). The partition keeps every region under its limit up to 63,685 packed cells, 740 more than the card packs to now.
- ``por_core`` (2,402 loads) still runs from its one synchronizer into the core, publisher, feed and control regions.
- Each band is sized for its own 75 % and not for the spread of the taps, and the slice regions have passed the check only in the bid side alone at seeds 1 and 2 (``runs/ooc-f0519ec``).
