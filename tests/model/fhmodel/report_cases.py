from . import config
from .start_cases import AFTER_SWEEP_PS, after_reset
from .venue import US, Case

MERGE = config.MERGE

REPORT_SYMBOLS = [('BTCUSD', 0, 2, 4), ('ETHUSD', 1, 2, 4), ('SOLUSD', 2, 2, 4), ('XRPUSD', 3, 2, 4)]
BLOCKER = 'XRPUSD'
BLOCKER_LEVELS = 300
DOUBLE_MASK = (0, 0, 0x11)         # INJECT_MASK high, middle and low: bits 0 and 4 of the word
INJECT_WORD = 5
KEYS = {'bid': 'b', 'ask': 'a'}


def snapshot(name):
    return '{"s":"%s","type":"snapshot","b":[["100.5","1"]],"a":[["101.5","1"]]}' % name


def report_round(case, side, names, blocked, interleaved):
    """Each named symbol takes a double-bit error in its row at a commit, and then aborted
    messages of all of them follow in a row, each finding its error at the OPEN, with a
    snapshot of every symbol right behind them. Interleaved, each aborted message is
    followed at once by the snapshot of its symbol, whose OPEN then falls between the
    report and its scrub-clear unit. With blocked, a long message on the other side holds
    the merge while all of them reach their lanes, so they reach the side at the merge's
    own rate."""
    # A core reset starts the scrub walk from row 0, and the walk has passed rows 0 to 3
    # before the first error is written, so only the OPENs can find the errors.
    case.now = after_reset(case) + AFTER_SWEEP_PS
    base = config.SIDE_BASE[side]
    key = KEYS[side]
    for name in names:
        case.write(base + 0x20, (1 << 31) | INJECT_WORD)
        case.now = case.spi_end() + 5 * US
        case.message('{"s":"%s","%s":[["100.25","3"]]}' % (name, key), spacing=4)

    if blocked:
        other = KEYS['ask' if side == 'bid' else 'bid']
        levels = ','.join('["%d","1"]' % (1000 + k) for k in range(BLOCKER_LEVELS))
        case.message('{"s":"%s","%s":[%s]}' % (BLOCKER, other, levels), spacing=0)
    aborted = ['{"s":"%s","%s":[["100.5","2"],["99.123","1"]]}' % (name, key) for name in names]
    snapshots = [snapshot(name) for name in names]
    if interleaved:
        order = [text for pair in zip(aborted, snapshots) for text in pair]
    else:
        order = aborted + snapshots
    for text in order:
        case.message(text, spacing=0)
    case.wait(10)


def report_case(name, seed, rounds):
    case = Case(name, seed=seed, symbols=REPORT_SYMBOLS)
    case.configure()

    # The masks keep their value through a core reset.
    for side in sorted({r[0] for r in rounds}):
        for offset, value in zip((0x21, 0x22, 0x23), DOUBLE_MASK):
            case.write(config.SIDE_BASE[side] + offset, value)
    for side, names, blocked, interleaved in rounds:
        report_round(case, side, names, blocked, interleaved)
    case.finish([MERGE + 0x10, MERGE + 0x11, MERGE + 0x16, MERGE + 0x23, config.STALE_MAP], quiet=30)
    return case


TWO = ['BTCUSD', 'ETHUSD']
THREE = ['BTCUSD', 'ETHUSD', 'SOLUSD']

REPORT_CASES = {
    'abort_reports_two': lambda: report_case('abort_reports_two', 88, [
        ('bid', TWO, False, False), ('bid', TWO, True, False), ('ask', TWO[::-1], True, True)]),
    'abort_reports_three': lambda: report_case('abort_reports_three', 89, [
        ('bid', THREE, False, False), ('bid', THREE, True, False), ('ask', THREE[::-1], True, True)]),
}
