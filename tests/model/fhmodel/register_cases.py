from . import card, config
from .venue import NS, US, Case

MERGE = config.MERGE
ARBITER = config.ARBITER
LANES = config.LANES
PUBLISHER = config.PUBLISHER
TRANSMIT = config.TRANSMIT
FEED_A = config.FEED_BASE['a']
FEED_B = config.FEED_BASE['b']
BID = config.SIDE_BASE['bid']
ASK = config.SIDE_BASE['ask']

COMMON_READS = [MERGE + 0x10, MERGE + 0x11, MERGE + 0x13, ARBITER + 0x10, ARBITER + 0x12,
                config.STALE_MAP]
TRANSMIT_READS = [TRANSMIT + 0x10, TRANSMIT + 0x11, TRANSMIT + 0x12, TRANSMIT + 0x13]
FOUR_SYMBOLS = [('BTCUSD', 0, 2, 4), ('ETHUSD', 1, 2, 4), ('SOLUSD', 2, 3, 2), ('XRPUSD', 3, 4, 0)]

STATUS = card.STATUS
MDIO_CMD = card.MDIO_CMD
MDIO_STATUS = card.MDIO_STATUS
IRQ_STATUS = card.IRQ_STATUS
IRQ_ENABLE = card.IRQ_ENABLE
CONTROL_RESET = 1 << card.CONTROL_RESET_BIT
MDIO_READ_A = (1 << 21) | (1 << 16)                  # PHY 1, register 1, bus A
MDIO_READ_P = (1 << 31) | (2 << 21) | (3 << 16)      # PHY 2, register 3, bus P
FIRST_SERVED_GAP = 1 * US


def opening(case):
    for symbol in case.config.symbols:
        if symbol.enable:
            case.message(case.snapshot_text(symbol.name.decode()), spacing=3)


def traffic_until(case, stop):
    """Updates on both feeds, and so publications, until the feed time reaches stop."""
    names = [s.name.decode() for s in case.config.symbols if s.enable]
    while case.now < stop:
        name = case.rng.choice(names)
        case.drift_skew()
        case.message(case.update_text(name, case.rng.randint(1, 3), case.random_style()),
                     spacing=case.rng.uniform(2.0, 5.0))


# CONTROL RESET

def reset_ctrl():
    case = Case('reset_ctrl', seed=61, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.wait(10)

    # Settings the reset must keep, and a finished MDIO read
    start = case.now
    case.write(config.SCRATCH, 0x600DCAFE)
    case.write(IRQ_ENABLE, 0x5)
    case.write(MDIO_CMD, MDIO_READ_A)
    case.stim.spi_gap(20 * US)
    for addr in (MDIO_STATUS, MDIO_CMD, STATUS, IRQ_STATUS, config.CONTROL):
        case.read(addr)

    # The transaction 400 ns after the edge is ignored, so its write never happens.
    case.write(config.CONTROL, CONTROL_RESET)
    case.write(config.SCRATCH, 0xBAD00BAD)
    case.read(config.SCRATCH)
    case.read(MDIO_STATUS)

    # From 1 us after the edge the next transaction is served, in another domain and here.
    case.write(config.CONTROL, CONTROL_RESET)
    case.stim.spi_gap(FIRST_SERVED_GAP)
    case.read(ARBITER + 0x01)
    case.write(config.CONTROL, CONTROL_RESET)
    case.stim.spi_gap(FIRST_SERVED_GAP)
    case.write(config.SCRATCH, 0x5EED1234)
    after_resets = case.spi_effect(len(case.stim.spi) - 1)

    # Everything but MDIO_STATUS reads as before, and the MDIO master works again.
    for addr in (config.SCRATCH, config.CONTROL, MDIO_STATUS, MDIO_CMD, IRQ_ENABLE, IRQ_STATUS,
                 STATUS, FEED_B + 0x03, ARBITER + 0x0C, PUBLISHER + 0x07, config.SYMBOL_CONFIG + 1,
                 config.KEY_TABLE + 4):
        case.read(addr)
    case.write(MDIO_CMD, MDIO_READ_P)
    case.stim.spi_gap(20 * US)
    case.read(MDIO_STATUS)
    case.read(MDIO_CMD)

    # Both feeds carry updates from before the first reset to well after the last.
    case.now = start
    traffic_until(case, after_resets + 60 * US)
    case.finish(COMMON_READS + TRANSMIT_READS + [FEED_A + 0x10, FEED_B + 0x14, BID + 0x10],
                quiet=40)
    return case


# ADDRESSES OUTSIDE THE MAP

UNOWNED = [0x0A00, 0x0FFF, 0x1100, 0x4200, 0x5010, 0xFFFF]
UNUSED_FAR = [FEED_A + 0x05, FEED_A + 0x16, FEED_B + 0xFF, TRANSMIT + 0x00,
              ARBITER + 0x03, ARBITER + 0x1C]
READ_ONLY = [config.ID, MDIO_STATUS, FEED_A + 0x10, FEED_B + 0x14, TRANSMIT + 0x10,
             TRANSMIT + 0x13, ARBITER + 0x05, ARBITER + 0x10, LANES + 0x10, MERGE + 0x10,
             BID + 0x10, config.STALE_MAP]
UNUSED_NEAR = [0x000C, 0x00FF, LANES + 0x01, LANES + 0x12, LANES + 0x16, LANES + 0x20,
               MERGE + 0x00, MERGE + 0x0F, MERGE + 0x25, PUBLISHER + 0x08, PUBLISHER + 0x13,
               BID + 0x00, BID + 0x18, ASK + 0x24, config.KEY_TABLE + 5, config.KEY_TABLE + 0xFF,
               config.SYMBOL_TABLE + 5, config.SYMBOL_TABLE + 0x1FFF]


def registers_unmapped():
    case = Case('registers_unmapped', seed=62, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.traffic(4)
    case.wait(20)

    # Addresses that no block owns, and unused offsets of blocks that leave them unanswered
    for addr in UNOWNED + UNUSED_FAR:
        case.read(addr)
    for addr in (0x0A00, 0xFFFF, FEED_A + 0x05, TRANSMIT + 0x00, ARBITER + 0x03):
        case.write(addr, 0xFFFFFFFF)

    # Writes to read-only registers complete and change nothing.
    for addr in READ_ONLY:
        case.write(addr, 0xA5A5A5A5)
    case.now = case.spi_end() + 10 * US
    case.traffic(4)
    case.finish(READ_ONLY, quiet=40)
    return case


def registers_unused_offsets():
    case = Case('registers_unused_offsets', seed=63, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.traffic(2)
    case.wait(20)
    for addr in UNUSED_NEAR:
        case.read(addr)
    for addr in (0x000C, LANES + 0x01, MERGE + 0x00, PUBLISHER + 0x13, BID + 0x18,
                 config.KEY_TABLE + 5, config.SYMBOL_TABLE + 5):
        case.write(addr, 0xFFFFFFFF)
    case.now = case.spi_end() + 10 * US
    case.traffic(2)
    case.finish([0x000C, config.KEY_TABLE + 5, config.SYMBOL_TABLE + 5] + COMMON_READS[:2],
                quiet=40)
    return case


# BOARD RESET

def symbol_table_board_reset():
    # Slot 9 with its valid bit clear is the last access to the symbol table before the reset.
    case = Case('symbol_table_board_reset', seed=64)
    case.write(config.CONTROL, 0, t=card.FIRST_ACCESS)
    nine = config.SYMBOL_TABLE + 8 * 9
    for word, value in enumerate(config.name_words(b'NINE')):
        case.write(nine + word, value, t=card.FIRST_ACCESS)
    case.write(nine + 4, 0x00040063, t=card.FIRST_ACCESS)
    case.read(config.CONTROL, t=card.FIRST_ACCESS)

    # Lock and the 1,024-cycle clear are over 20 us after the release.
    held = case.spi_end() + 5 * US
    case.stim.board_reset(held, 2 * US)
    case.now = held + 2 * US + 20 * US
    for slot in (5, 7, 8, 900, 9):
        case.read(config.SYMBOL_TABLE + 8 * slot + 4)
    case.read(nine)
    case.read(config.CONTROL)
    case.finish(quiet=0)
    return case


# CLOCK MONITOR

CLOCK_COUNT = card.CLOCK_COUNT
RX_B_MHZ = (2.5, 2.6, 3.0, 3.125, 4.0, 5.0, 6.25, 12.5, 25.0, 62.5)


def clock_count_rx_b():
    case = Case('clock_count_rx_b', seed=65, symbols=FOUR_SYMBOLS[:1])
    case.configure()
    opening(case)
    case.wait(20)
    for offset in range(len(card.CLOCK_PORTS)):
        case.read(CLOCK_COUNT + offset)

    # Each frequency is held 12 us before its two reads.
    for number, mhz in enumerate(RX_B_MHZ):
        start = max(case.now, case.spi_end())
        case.stim.clock_period('b', start, 2 * round(1e6 / mhz / 2))
        case.now = start + 12 * US
        case.read(CLOCK_COUNT + 1)
        case.read(CLOCK_COUNT + 1)
        if number == 0:
            case.read(IRQ_STATUS)
            case.write(IRQ_STATUS, 0xF)

    # Port B returns to 125 MHz and carries traffic again.
    start = max(case.now, case.spi_end())
    case.stim.clock_period('b', start, 8000)
    case.now = start + 30 * US
    case.read(CLOCK_COUNT + 1)
    case.read(IRQ_STATUS)
    case.now = max(case.now, case.spi_end())
    case.traffic(4)
    case.finish(COMMON_READS[:4])
    return case


REGISTER_CASES = {
    'reset_ctrl': reset_ctrl,
    'registers_unmapped': registers_unmapped,
    'registers_unused_offsets': registers_unused_offsets,
    'symbol_table_board_reset': symbol_table_board_reset,
    'clock_count_rx_b': clock_count_rx_b,
}
