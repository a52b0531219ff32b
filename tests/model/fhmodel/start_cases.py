from . import card, config, wire
from .review_cases import BYTE_PS, RESET_LEAD_PS, core_reset
from .venue import HEADERS, NS, US, Case

MERGE = config.MERGE
ARBITER = config.ARBITER

COMMON_READS = [MERGE + 0x10, MERGE + 0x11, MERGE + 0x13, ARBITER + 0x10, ARBITER + 0x12,
                config.STALE_MAP]
FIRST_READS = [ARBITER + 0x18, ARBITER + 0x19]   # BAD_HEADS and RETRIES
TWO_SYMBOLS = [('BTCUSD', 0, 0, 0), ('ETHUSD', 1, 0, 0)]
SWEEP_PS = card.SWEEP_CYCLES * card.CORE_PS
AFTER_SWEEP_PS = 3 * US            # first frames start this long after the sweep ends
QUIET_PS = 20 * US                 # no frame on either port this long before a core reset


def worst_text(side='b', name='BTCUSD'):
    """The 254-byte update of symbol_last_worst: 39 six-byte levels, the symbol key last."""
    levels = ','.join('[%d,%d]' % (1 + k % 9, 1 + k // 9) for k in range(39))
    text = '{"%s":[%s],"s":"%s"}' % (side, levels, name)
    assert len(text) == 254
    return text


def frame_bytes(case, seq, text):
    return case.datagram(wire.feed_payload(seq, wire.websocket_frame(text.encode())))


def damaged(good, bad_fcs=False, seq_corrupt=False):
    data = bytearray(good)
    if seq_corrupt:
        # bit 32 of the sequence, so the copy reads about four billion above the good one
        data[HEADERS + 3] ^= 0x01
    if bad_fcs or seq_corrupt:
        data[-6] ^= 0x20
    return bytes(data)


def wire_time(data):
    return (len(data) + wire.PREAMBLE_BYTES + wire.IDLE_BYTES) * BYTE_PS


def after_reset(case):
    """A core reset in a quiet window; returns the time at which the sweep has ended."""
    case.now = max(case.now + QUIET_PS, case.spi_end())
    release = core_reset(case) - RESET_LEAD_PS
    return release + SWEEP_PS


def start_round(case, first, lead, lag, offset, text, **damage):
    """The first frame of text on port lead at first, with damage, and a good copy on port
    lag offset later. Three ordinary messages follow on both ports."""
    seq = case.seq
    case.seq += 1
    good = frame_bytes(case, seq, text)
    bad = damaged(good, **damage)
    case.stim.frame(lead, first, bad)
    case.stim.frame(lag, first + offset, good)
    case.now = first + max(0, offset) + wire_time(good) + 2 * US
    case.set_skew(0, 0.3)
    case.traffic(3, spacing=(2.0, 3.0))
    case.wait(10)


# START RULE

def start_bad_fcs():
    """The first frame after configuration or a core reset fails its FCS, and the other port
    holds a good copy: behind it during its transfer, after it has failed, and ahead of it."""
    case = Case('start_bad_fcs', seed=81, symbols=TWO_SYMBOLS)
    case.configure()
    start_round(case, case.now, 'a', 'b', 600 * NS, worst_text('b'), bad_fcs=True)
    rounds = [('b', 'a', 600 * NS, 'a'), ('a', 'b', 1200 * NS, 'b'), ('b', 'a', 3 * US, 'b'),
              ('a', 'b', -400 * NS, 'a')]
    for lead, lag, offset, side in rounds:
        first = after_reset(case) + AFTER_SWEEP_PS
        start_round(case, first, lead, lag, offset, worst_text(side), bad_fcs=True)
    case.finish(COMMON_READS + FIRST_READS)
    return case


def start_corrupt_sequence():
    """The first frame carries a sequence number about 2^32 above the good copy's and a bad
    FCS. The good copy on the other port arrives during its transfer, so it must be held."""
    case = Case('start_corrupt_sequence', seed=82, symbols=TWO_SYMBOLS)
    case.configure()
    start_round(case, case.now, 'a', 'b', 500 * NS, worst_text('b'), seq_corrupt=True)
    rounds = [('b', 'a', 500 * NS, 'a'), ('a', 'b', 1800 * NS, 'b'), ('b', 'a', 80 * NS, 'b'),
              ('a', 'b', -300 * NS, 'a')]
    for lead, lag, offset, side in rounds:
        first = after_reset(case) + AFTER_SWEEP_PS
        start_round(case, first, lead, lag, offset, worst_text(side), seq_corrupt=True)
    case.finish(COMMON_READS + FIRST_READS)
    return case


def start_held_copies():
    """The rounds of start_bad_fcs and start_corrupt_sequence with a snapshot longer than
    256 bytes, which the latency target leaves out, so that a good copy lost behind a failed
    first frame shows here even while those cases are listed misses for their latency."""
    case = Case('start_held_copies', seed=88, symbols=TWO_SYMBOLS)
    case.configure()
    rounds = [('a', 'b', 500 * NS, 'seq_corrupt'), ('b', 'a', 500 * NS, 'seq_corrupt'),
              ('a', 'b', 600 * NS, 'bad_fcs'), ('b', 'a', 80 * NS, 'bad_fcs'),
              ('a', 'b', 1800 * NS, 'seq_corrupt')]
    for step, (lead, lag, offset, damage) in enumerate(rounds):
        first = case.now if step == 0 else after_reset(case) + AFTER_SWEEP_PS
        text = case.snapshot_text('BTCUSD' if step % 2 else 'ETHUSD', depth=12).decode()
        assert len(text) > 256
        start_round(case, first, lead, lag, offset, text, **{damage: True})
    case.finish(COMMON_READS + FIRST_READS)
    return case


def start_port_down():
    """The port of the first frame goes down while the frame arrives. A lost link leaves the
    frame whole, so it must be applied. A stopped receive clock cuts it, and the good copy
    on the other port must be applied after the stall time-out. That message is longer than
    256 bytes, because the stall time-out alone takes 2 us."""
    case = Case('start_port_down', seed=83, symbols=TWO_SYMBOLS)
    case.configure()

    # link A lost in the middle of the first frame
    first = case.now
    data = frame_bytes(case, case.seq, worst_text('b'))
    case.stim.frame('a', first, data)
    case.stim.frame('b', first + 700 * NS, data)
    case.stim.link('a', first + wire_time(data) // 2, False)
    case.seq += 1
    case.now = first + wire_time(data) + 3 * US
    case.set_skew(0, 0.3)
    case.traffic(3, ports='b', spacing=(2.0, 3.0))
    case.wait(20)
    case.stim.link('a', case.now, True)
    case.wait(10)
    case.traffic(3, spacing=(2.0, 3.0))

    # the same for B after a core reset
    first = after_reset(case) + AFTER_SWEEP_PS
    data = frame_bytes(case, case.seq, worst_text('a'))
    case.stim.frame('b', first, data)
    case.stim.frame('a', first + 700 * NS, data)
    case.stim.link('b', first + wire_time(data) // 2, False)
    case.seq += 1
    case.now = first + wire_time(data) + 3 * US
    case.traffic(3, ports='a', spacing=(2.0, 3.0))
    case.wait(20)
    case.stim.link('b', case.now, True)
    case.wait(10)
    case.traffic(3, spacing=(2.0, 3.0))

    # receive clock of A stopped in the middle of the first frame after a core reset
    first = after_reset(case) + AFTER_SWEEP_PS
    long_text = case.snapshot_text('BTCUSD', depth=12)
    assert len(long_text) > 256
    data = frame_bytes(case, case.seq, long_text.decode())
    case.stim.frame('a', first, data)
    case.stim.frame('b', first + 900 * NS, data)
    stop = first + wire_time(data) // 2
    case.stim.clock('a', stop, False)
    case.stim.clock('a', stop + 30 * US, True)
    case.seq += 1
    case.now = first + wire_time(data) + 3 * US
    case.traffic(3, ports='b', spacing=(2.0, 3.0))
    case.now = max(case.now, stop + 60 * US)
    case.traffic(3, spacing=(2.0, 3.0))
    case.finish(COMMON_READS + FIRST_READS)
    return case


# (plan, ns of B against A): copies of frame E on both ports, frame E+1 on A against E on B,
# or E on A against E+1 on B
SAME_CYCLE_STEPS = (('copies', 0), ('copies', -6), ('copies', 6), ('e_on_b', 0), ('e_on_a', 0),
                    ('e_on_b', 200), ('e_on_a', -200))


def start_same_cycle():
    """Both ports present their first frame after configuration or a core reset at the same
    time, or a few nanoseconds apart. Both receive clocks run at 125 MHz in phase, so that
    headers read at the same moment on both ports reach the arbiter in the same core cycle.
    With frame E on one port and E+1 on the other, the lower sequence must go first, and
    E+1 goes first only when it comes clearly earlier, in which case E is a duplicate."""
    case = Case('start_same_cycle', seed=84, symbols=TWO_SYMBOLS, periods={'a': 8000, 'b': 8000})
    case.configure()
    names = ['BTCUSD', 'ETHUSD']
    for step, (plan, offset) in enumerate(SAME_CYCLE_STEPS):
        first = (case.now if step == 0 else after_reset(case) + AFTER_SWEEP_PS)
        seq = case.seq
        case.seq += 2
        texts = ['{"s":"%s","b":[[%d,%d]]}' % (names[i], 100 + step, 1 + i) for i in range(2)]
        e_frame = frame_bytes(case, seq, texts[0])
        next_frame = frame_bytes(case, seq + 1, texts[1])
        assert len(e_frame) == len(next_frame)
        frames = {'copies': {'a': [e_frame, next_frame], 'b': [e_frame, next_frame]},
                  'e_on_b': {'a': [next_frame], 'b': [e_frame, next_frame]},
                  'e_on_a': {'a': [e_frame, next_frame], 'b': [next_frame]}}[plan]
        for port, queue in frames.items():
            t = first + (offset * NS if port == 'b' else 0)
            for data in queue:
                case.stim.frame(port, t, data)
                t += wire_time(data)
        case.now = first + 2 * wire_time(e_frame) + 3 * US
        case.set_skew(0, 0.3)
        case.traffic(2, spacing=(2.0, 3.0))
        case.wait(10)
    case.finish(COMMON_READS)
    return case


def start_skew():
    """The first frames after configuration and after core resets come with path A ahead of
    B and B ahead of A, by less than the gap time-out, with several frames queued on the
    early port before the late copy of the first arrives."""
    case = Case('start_skew', seed=85, symbols=TWO_SYMBOLS)
    case.configure()
    for step, (a, b) in enumerate(((0, 12), (12, 0), (0, 4), (17, 0), (0, 17))):
        if step:
            case.now = after_reset(case) + AFTER_SWEEP_PS
        case.set_skew(a, b)
        case.message(worst_text('ab'[step % 2]), spacing=2)
        for _ in range(4):
            case.message(case.update_text('BTCUSD' if step % 2 else 'ETHUSD', 2), spacing=1)
        case.wait(max(a, b))
        case.set_skew(0, 0.3)
        case.traffic(2, spacing=(2.0, 3.0))
        case.wait(10)
    case.finish(COMMON_READS)
    return case


def start_gap():
    """A gap right behind the first frame: frame E+1 is lost on both ports, then on one
    port while the other stops delivering, after configuration and after a core reset."""
    case = Case('start_gap', seed=86, symbols=TWO_SYMBOLS)
    case.configure()
    for step in range(4):
        if step:
            case.now = after_reset(case) + AFTER_SWEEP_PS
        case.set_skew(0, 0.4)
        case.message(worst_text('b'), spacing=1)
        case.seq += 1

        # The message behind the gap waits for it to be declared, so it is a snapshot longer
        # than 256 bytes, which the latency target leaves out.
        name = 'BTCUSD' if step < 2 else 'ETHUSD'
        if step % 2 == 0:
            case.message(case.snapshot_text(name, depth=12), spacing=2)
            case.traffic(2, spacing=(2.0, 3.0))
        else:
            # B delivers nothing more until the gap time-out has run on A's head.
            case.message(case.snapshot_text(name, depth=12), ports='a', spacing=2)
            case.traffic(1, ports='a', spacing=(2.0, 3.0))
            case.wait(30)
            case.traffic(2, spacing=(2.0, 3.0))
        case.wait(10)
        case.read(ARBITER + 0x20)
        case.read(ARBITER + 0x21)
        case.read(ARBITER + 0x23)
    case.finish(COMMON_READS)
    return case


# FIRST-MESSAGE LATENCY

def first_message_latency():
    """The 254-byte update of symbol_last_worst as the first message after configuration,
    and as the first message after core resets once the book sweep has ended."""
    case = Case('first_message_latency', seed=87, symbols=[('BTCUSD', 0, 0, 0)])
    case.configure()
    case.message(worst_text('b'), spacing=20)
    for side, lead in (('a', 2 * US), ('b', 15 * US), ('a', 40 * US)):
        text = worst_text(side)
        size = len(wire.feed_payload(0, wire.websocket_frame(text.encode())))
        last = after_reset(case) + lead
        case.now = last - (wire.PREAMBLE_BYTES + HEADERS + size - 1) * BYTE_PS
        case.message(text, spacing=20)
    case.finish(COMMON_READS)
    return case


START_CASES = {
    'start_bad_fcs': start_bad_fcs,
    'start_corrupt_sequence': start_corrupt_sequence,
    'start_held_copies': start_held_copies,
    'start_port_down': start_port_down,
    'start_same_cycle': start_same_cycle,
    'start_skew': start_skew,
    'start_gap': start_gap,
    'first_message_latency': first_message_latency,
}
