from . import config, wire
from .venue import NS, US, Case

MERGE = config.MERGE
ARBITER = config.ARBITER
BID = config.SIDE_BASE['bid']
ASK = config.SIDE_BASE['ask']
CORRECTED = 0x15

COMMON_READS = [MERGE + 0x10, MERGE + 0x11, MERGE + 0x13, ARBITER + 0x10, ARBITER + 0x12,
                config.STALE_MAP]
FOUR_SYMBOLS = [('BTCUSD', 0, 2, 4), ('ETHUSD', 1, 2, 4), ('SOLUSD', 2, 3, 2), ('XRPUSD', 3, 4, 0)]

BYTE_PS = 8000                     # one byte time on a feed port
RESET_LEAD_PS = 352 * NS           # SPI schedule against the release the card takes
SWEEP_CYCLES = 512


def core_cycles(count):
    return count * 40_000_000 // 3 // 1000


SCRUB_PERIOD_PS = core_cycles(64)


def opening(case):
    for symbol in case.config.symbols:
        if symbol.enable:
            case.message(case.snapshot_text(symbol.name.decode()), spacing=3)


def colliding_names(count, length=6, prefix='Q'):
    """The first `count` names of this form that share one symbol-table slot."""
    slots = {}
    for number in range(10 ** (length - len(prefix))):
        name = '%s%0*d' % (prefix, length - len(prefix), number)
        group = slots.setdefault(wire.symbol_slot(name.encode()), [])
        group.append(name)
        if len(group) == count:
            return group
    raise ValueError('no %d names share a slot' % count)


def arm_injection(case, side, word, t=None):
    case.write(config.SIDE_BASE[side] + 0x20, (1 << 31) | word, t)
    return case.spi_effect(len(case.stim.spi) - 1)


def core_reset(case):
    """A core reset pulse from now; returns the release as the SPI schedule places it."""
    case.reset_pulse('core')
    return case.spi_effect(len(case.stim.spi) - 1)


# ARBITRATION

def down_port_buffer():
    case = Case('down_port_buffer', seed=51, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.traffic(3)
    case.wait(10)

    # B's copy of frame E fails its FCS and is padded so that it ends last. A's good copy
    # arrives whole behind it and A's link drops before B's copy ends, so A's frame waits
    # in the buffer of a port that is down. The message is a snapshot longer than 256 bytes,
    # because its good copy waits for the padded one and is outside the latency target.
    payload = wire.feed_payload(case.seq, wire.websocket_frame(case.snapshot_text('BTCUSD')))
    good = case.datagram(payload)
    body = good[:-4] + bytes(600)
    bad = bytearray(body + wire.crc32_fcs(body))
    bad[-2] ^= 0x10
    start = case.now
    case.stim.frame('b', start, bytes(bad))
    case.stim.frame('a', start + 500 * NS, good)
    a_end = start + 500 * NS + (wire.PREAMBLE_BYTES + len(good)) * BYTE_PS
    case.stim.link('a', a_end + 300 * NS, False)
    case.seq += 1
    case.now = start + (wire.PREAMBLE_BYTES + len(bad) + wire.IDLE_BYTES) * BYTE_PS + 1 * US

    case.traffic(4, ports='b')
    case.wait(20)
    case.stim.link('a', case.now, True)
    case.wait(5)
    case.traffic(4)
    case.finish(COMMON_READS + [ARBITER + 0x11, ARBITER + 0x18, ARBITER + 0x19, MERGE + 0x22])
    return case


# LATENCY

WORST_VARIANTS = 36
WORST_WORD = 1                     # the word the side's correction takes longest over
FLOOR_WORD = 24
FLOOR_EVERY = 12                   # one variant in this many puts the error in the floor word


def worst_latency_scan(part):
    """Worst 256-byte message on a fourth-probe name with its own row carrying a single-bit
    error, in variants whose arrival steps by one byte time against the scrub period. The
    error sits in word 1, which the side corrects last, and in every twelfth variant in the
    floor word."""
    names = colliding_names(4)
    symbols = [(name, index, 0, 0, index == 3) for index, name in enumerate(names)]
    keys = [('s', 'symbol'), ('b', 'bids'), ('a', 'asks')]
    case = Case('worst_latency_scan_%d' % part, seed=60, keys=keys, symbols=symbols)
    case.configure()
    target = names[3]
    case.message('{"s":"%s","b":[[1,1]],"a":[[50,1]]}' % target)
    case.write(BID + 0x23, 1 << 5)
    case.wait(30)

    # Each variant comes 27 scrub periods and one more byte time after the one before,
    # and the three parts together cover one scrub period.
    spacing = 27 * SCRUB_PERIOD_PS + BYTE_PS
    first = case.now + 30 * US + part * WORST_VARIANTS * BYTE_PS
    levels = ','.join('[%d,%d]' % (1 + k % 9, 1 + k // 9) for k in range(39))
    worst = '{"b":[%s],"s":"%s"}' % (levels, target)
    assert len(worst) <= 256
    for variant in range(WORST_VARIANTS):
        t = first + variant * spacing
        word = FLOOR_WORD if variant % FLOOR_EVERY == FLOOR_EVERY - 1 else WORST_WORD
        effect = arm_injection(case, 'bid', word, t - 20 * US)
        assert t - 19 * US < effect < t - 7.5 * US, 'injection outside its window'
        case.now = t - 7 * US
        case.message('{"s":"%s","b":[[%d,1]]}' % (target, 10 + variant % 5))
        case.now = t
        case.message(worst)
    case.finish([MERGE + 0x10, BID + CORRECTED], quiet=20)
    return case


# BOOK RAM ERRORS

def abort_after_correction():
    case = Case('abort_after_correction', seed=52, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.wait(20)

    # A single-bit error in BTC's bid row, found by the OPEN of a message that is then
    # rejected, and read again by the next message.
    case.write(BID + 0x23, 1 << 9)
    case.now = arm_injection(case, 'bid', 2) + 5 * US
    case.message('{"s":"BTCUSD","b":[["100.5","2"]]}')
    case.wait(5)
    case.message('{"s":"BTCUSD","b":[["100.01","1"],["99.123","1"]]}')
    case.wait(30)
    case.read(BID + CORRECTED)
    case.wait(30)
    case.message('{"s":"BTCUSD","b":[["98.5","3"]]}')
    case.wait(5)
    case.message('{"s":"BTCUSD","b":[["98.4","3"]]}')
    case.wait(30)
    case.read(BID + CORRECTED)
    case.finish(COMMON_READS + [MERGE + 0x16])
    return case


# BOOK SIDE PIPELINE

def book_forward_xyx():
    symbols = [('BTCUSD', 0, 0, 0), ('ETHUSD', 1, 0, 0), ('SOLUSD', 2, 0, 0)]
    case = Case('book_forward_xyx', seed=54, symbols=symbols)
    case.configure()
    opening(case)
    case.wait(10)

    # A long message on the other side holds the merge while X, Y and X reach their
    # lanes, so the three follow one another on one side at the merge's own rate.
    rounds = [('a', 'b', [(101, 5), (201, 5), (102, 6)]),
              ('b', 'a', [(9101, 5), (9201, 5), (9102, 6)]),
              ('a', 'b', [(101, 0), (202, 7), (103, 2)])]
    for blocker_side, side, levels in rounds:
        block = ','.join('[%d,1]' % (1000 + k) for k in range(150))
        case.message('{"s":"SOLUSD","%s":[%s]}' % (blocker_side, block), spacing=0)
        for name, (price, quantity) in zip(('BTCUSD', 'ETHUSD', 'BTCUSD'), levels):
            case.message('{"s":"%s","%s":[[%d,%d]]}' % (name, side, price, quantity), spacing=0)
        case.wait(20)
    case.message('{"s":"BTCUSD","b":[[100,1]],"a":[[9100,1]]}')
    case.message('{"s":"ETHUSD","b":[[200,1]],"a":[[9200,1]]}')
    case.finish(COMMON_READS + [BID + 0x10, ASK + 0x10])
    return case


SCRUB_VARIANTS = 16
SCRUB_STEP_PS = 3 * BYTE_PS
SCRUB_SYMBOL = 4
COMMIT_LEAD_PS = 780 * NS          # last byte of a one-level update to its COMMIT


def scrub_after_commit():
    """A commit of X meets the scrub walk at X, which a core reset starts from index 0."""
    symbols = [('BTCUSD', SCRUB_SYMBOL, 0, 0), ('ETHUSD', 1, 0, 0)]
    case = Case('scrub_after_commit', seed=55, symbols=symbols)
    case.configure()
    opening(case)
    case.wait(10)
    scrub = core_cycles(SWEEP_CYCLES + 64 * SCRUB_SYMBOL)
    for variant in range(SCRUB_VARIANTS):
        release = core_reset(case) - RESET_LEAD_PS
        offset = (variant - SCRUB_VARIANTS // 2) * SCRUB_STEP_PS
        text = '{"s":"BTCUSD","b":[[%d,2]]}' % (50 + variant)
        size = len(wire.feed_payload(0, wire.websocket_frame(text.encode())))
        last = 42 + size - 1
        case.now = release + scrub - COMMIT_LEAD_PS + offset - (wire.PREAMBLE_BYTES + last) * BYTE_PS
        case.message(text, ports='a')
        case.now = release + 12.5 * US
        case.message('{"s":"BTCUSD","b":[[%d,3]]}' % (80 + variant), ports='a')
        case.now = release + 11.5 * US
    case.wait(30)
    case.message('{"s":"BTCUSD","type":"snapshot","b":[[10,1]],"a":[[20,1]]}')
    case.finish(COMMON_READS)
    return case


REPORT_SYMBOL = 22
REPORT_MESSAGES = 1                # the most that the merge's order allows (specification, Book RAM errors)
OPEN_LEAD_CYCLES = 33              # last byte of a message to its first OPEN
REPORT_ASK_LEVELS = 150
REPORT_INSIDE_CYCLES = 150         # the scrub of Y's bid row falls this far into Y's ask levels


def scrub_report_messages():
    """A scrub's double-bit report for Y's bid row rises while the merge applies a message on
    Y, so that messages on Y fall between the report and its scrub-clear unit. The walk is
    started from index 0 by a core reset, and the message's long run of ask levels keeps the
    bid side idle until the scrub has written its report."""
    symbols = [('BTCUSD', REPORT_SYMBOL, 0, 0), ('ETHUSD', 1, 0, 0)]
    case = Case('scrub_report_messages', seed=57, symbols=symbols)
    case.configure()
    opening(case)
    case.wait(10)

    # The injection registers keep their value through a core reset, so the double-bit
    # error is armed first and lands at the first bid commit after the release.
    case.write(BID + 0x23, 0x3)
    arm_injection(case, 'bid', 1)
    release = core_reset(case) - RESET_LEAD_PS
    scrub = release + core_cycles(SWEEP_CYCLES + 64 * REPORT_SYMBOL + 1)
    case.now = release + 7.5 * US
    case.message('{"s":"BTCUSD","b":[[10,1]]}', ports='a')
    asks = ','.join('[%d,1]' % (1000 + k) for k in range(REPORT_ASK_LEVELS))
    text = '{"s":"BTCUSD","a":[%s],"b":[[11,2]]}' % asks
    size = len(wire.feed_payload(0, wire.websocket_frame(text.encode())))
    case.now = (scrub - core_cycles(OPEN_LEAD_CYCLES + REPORT_INSIDE_CYCLES)
                - (wire.PREAMBLE_BYTES + 42 + size - 1) * BYTE_PS)
    case.message(text, ports='a', spacing=0)
    case.message('{"s":"BTCUSD","b":[[12,3]]}', ports='a', spacing=0)
    case.stim.scrub_window('bid', REPORT_SYMBOL, REPORT_MESSAGES)
    case.wait(20)
    case.message('{"s":"BTCUSD","b":[[13,4]]}', ports='a')
    case.wait(10)
    case.message('{"s":"BTCUSD","type":"snapshot","b":[[10,1]],"a":[[20,1]]}')
    case.message('{"s":"ETHUSD","type":"snapshot","b":[[10,1]],"a":[[20,1]]}')
    case.finish(COMMON_READS + [MERGE + 0x23, BID + 0x16])
    return case


def delete_best_of_two():
    symbols = [('BTCUSD', 0, 0, 0), ('ETHUSD', 1, 0, 0)]
    case = Case('delete_best_of_two', seed=56, symbols=symbols)
    case.configure()
    case.wait(10)
    for spacing in (3, 0):
        case.message('{"s":"BTCUSD","type":"snapshot","b":[[20,1],[10,1]],"a":[[30,1],[40,1]]}',
                     spacing=spacing)
        case.message('{"s":"BTCUSD","b":[[20,0]]}', spacing=spacing)
        case.message('{"s":"BTCUSD","a":[[30,0]]}', spacing=spacing)
        case.message('{"s":"BTCUSD","b":[[15,2]],"a":[[35,2]]}', spacing=spacing)
        case.message('{"s":"BTCUSD","b":[[15,0],[12,1]],"a":[[35,0],[38,1]]}', spacing=spacing)
        case.message('{"s":"ETHUSD","type":"snapshot","b":[[5,1],[4,1]],"a":[[6,1],[7,1]]}',
                     spacing=spacing)
        case.message('{"s":"ETHUSD","b":[[5,0],[4,0]],"a":[[6,0]]}', spacing=spacing)
        case.message('{"s":"ETHUSD","b":[[3,1]],"a":[[7,0],[8,1]]}', spacing=spacing)
        case.wait(10)
    case.finish(COMMON_READS + [BID + 0x11, BID + 0x12, ASK + 0x11, ASK + 0x12])
    return case


REVIEW_CASES = {
    'down_port_buffer': down_port_buffer,
    'worst_latency_scan_0': lambda: worst_latency_scan(0),
    'worst_latency_scan_1': lambda: worst_latency_scan(1),
    'worst_latency_scan_2': lambda: worst_latency_scan(2),
    'abort_after_correction': abort_after_correction,
    'book_forward_xyx': book_forward_xyx,
    'scrub_after_commit': scrub_after_commit,
    'scrub_report_messages': scrub_report_messages,
    'delete_best_of_two': delete_best_of_two,
}
