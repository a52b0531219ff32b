from . import config, wire
from .start_cases import COMMON_READS, damaged, worst_text
from .venue import HEADERS, NS, US, Case

ARBITER = config.ARBITER
LAG_READS = [ARBITER + 0x11, ARBITER + 0x13, ARBITER + 0x19]    # DUPLICATES, CONTROL_FRAMES, RETRIES
ROUND_QUIET = 20 * US

# Keeps the next message of the symbol out of the latency probe's 10 us window.
PROBE_CLEAR = 12 * US

# ns from the last byte of B's ping to A's last byte of the update behind it
PING_AHEAD = (1500, 1000, 700, 400, 250, 150, 80, 30, 0, -100, -400)

# ns from A's failed copy to B's good copy, last byte to last byte
FAILED_COPY_LAG = (200, 600, 1000)

# ns from the last byte of B's first frame to A's last byte of the message's last frame
CONTINUATION_AHEAD = (1312, 816, 416, 168, 16, -288)
BEHIND_AHEAD = (1496, 1000, 600, 296, 96, 0, -304)

# ns from the last byte of B's frame k to A's last byte of the round's last frame
ENDED_AHEAD = (1500, 1000, 600, 300, 100, 0, -300)
OPEN_AHEAD = (1500, 1000, 600, 300, 0, -300, -1000)

# B's copies after a failed frame k wait this long, so that the gap time-out runs out first
GAP_WAIT = 30 * US

# DUPLICATES, CONTROL_FRAMES, BAD_HEADS, RETRIES, ABANDONED
ENDED_READS = [ARBITER + 0x11, ARBITER + 0x13, ARBITER + 0x18, ARBITER + 0x19, ARBITER + 0x1A]

# APPLIED_UPDATES, DISABLED_SYMBOL, ACCEPTED, GAPS, and the rest of ENDED_READS
MIX_READS = [config.MERGE + 0x10, config.MERGE + 0x14, ARBITER + 0x10, ARBITER + 0x12] + ENDED_READS


def last_byte(payload, period):
    """Time from the first preamble byte to the last WebSocket byte."""
    return (wire.PREAMBLE_BYTES + HEADERS + len(payload) - 1) * period


def frame_time(data, period):
    return (wire.PREAMBLE_BYTES + len(data) + wire.IDLE_BYTES) * period


def padded_update(name, size):
    """An update of exactly size bytes: 14 bids at prices 1 to 14 with the quantities padded
    by zeros."""
    def text(quantities):
        levels = ','.join('[%d,%s]' % (k + 1, q) for k, q in enumerate(quantities))
        return '{"s":"%s","b":[%s]}' % (name, levels)

    quantities = ['1'] * 14
    spare = size - len(text(quantities))
    for k in range(len(quantities)):
        extra = min(spare, 9)
        quantities[k] += '0' * extra
        spare -= extra
    assert len(text(quantities)) == size
    return text(quantities)


def symbol_first(text):
    """worst_text with its symbol key moved to the front, which keeps its length."""
    head, key = text[:-1].rsplit(',"s":', 1)
    return '{"s":%s,%s}' % (key, head[1:])


def steady_traffic(case, count, names):
    """Venue updates with the skew left as it is, where Case.traffic lets it drift."""
    for _ in range(count):
        name = case.rng.choice(names)
        case.message(case.update_text(name, case.rng.randint(1, 4), case.random_style()),
                     spacing=case.rng.uniform(1.0, 2.0))


def lag_round(case, snapshot, frames, ahead, a_copies, b_copies=None, anchor=0):
    """A snapshot, then frames on both ports back to back from ROUND_QUIET on. A sends the
    copies in a_copies and B those in b_copies (every frame whole by default), where None
    loses a frame and leaves its slot empty. B is late enough that the last byte of its frame
    at anchor comes ahead ns before A's last byte of the last frame, and the snapshot has the
    same lag."""
    periods = case.stim.periods
    b_copies = b_copies or [data for _, data in frames]
    a_first = case.now + ROUND_QUIET
    a_last = a_first + sum(frame_time(data, periods['a']) for _, data in frames[:-1])
    b_first = (a_last + last_byte(frames[-1][0], periods['a']) - ahead * NS
               - last_byte(frames[anchor][0], periods['b'])
               - sum(frame_time(data, periods['b']) for _, data in frames[:anchor]))
    case.stim.frame('a', case.now, snapshot)
    case.stim.frame('b', case.now + b_first - a_first, snapshot)

    a_time, b_time = a_first, b_first
    for (_, data), a_copy, b_copy in zip(frames, a_copies, b_copies):
        if a_copy is not None:
            case.stim.frame('a', a_time, a_copy)
        if b_copy is not None:
            case.stim.frame('b', b_time, b_copy)
        a_time += frame_time(data, periods['a'])
        b_time += frame_time(data, periods['b'])
    case.now = a_time
    return b_time


def lagging_port_sweep():
    """Frame k is a ping that only the lagging port B delivers, and frame k+1 the 254-byte
    update of symbol_last_worst on both ports, with A's copy where its lost ping would have
    ended. B's ping ends from 1,500 ns before to 400 ns after A's last WebSocket byte of the
    update, so that the part of the update that waits in A's buffer sweeps its length. A
    snapshot 20 us ahead of each round gives the update levels to set again."""
    case = Case('lagging_port_sweep', seed=89, symbols=[('LATE01', 0, 0, 0)])
    case.configure()
    periods = case.stim.periods
    for ahead in PING_AHEAD:
        case.now += PROBE_CLEAR
        snapshot = wire.feed_payload(case.seq, wire.websocket_frame(case.snapshot_text('LATE01')))
        ping = wire.feed_payload(case.seq + 1, wire.websocket_frame(b'', opcode=9))
        update = wire.feed_payload(case.seq + 2, wire.websocket_frame(worst_text('b', 'LATE01').encode()))
        case.seq += 3
        snapshot_data, ping_data, update_data = (case.datagram(p) for p in (snapshot, ping, update))

        # A's ping is lost, and B lags by whatever puts its ping's last byte at the step
        a_ping = case.now + ROUND_QUIET
        a_update = a_ping + frame_time(ping_data, periods['a'])
        b_ping = a_update + last_byte(update, periods['a']) - ahead * NS - last_byte(ping, periods['b'])
        case.stim.frame('a', case.now, snapshot_data)
        case.stim.frame('b', case.now + b_ping - a_ping, snapshot_data)
        case.stim.frame('a', a_update, update_data)
        case.stim.frame('b', b_ping, ping_data)
        case.stim.frame('b', b_ping + frame_time(ping_data, periods['b']), update_data)
        case.now = a_update + frame_time(update_data, periods['a'])
    case.finish(COMMON_READS + LAG_READS)
    return case


def failed_copy_midtraffic():
    """In mid-traffic, A's copy of the 254-byte update of symbol_last_worst fails its FCS,
    and B's good copy ends 200 to 1,000 ns behind it. A snapshot of the symbol and traffic on
    other symbols come before, a ping on both ports right ahead of the update, and traffic
    after it."""
    traffic = ['BTCUSD', 'ETHUSD']
    symbols = [(name, index, 0, 0) for index, name in enumerate(traffic + ['FAIL01'])]
    case = Case('failed_copy_midtraffic', seed=90, symbols=symbols)
    case.configure()
    periods = case.stim.periods
    for lag in FAILED_COPY_LAG:
        case.set_skew(0, lag / 1000)
        case.message(case.snapshot_text('FAIL01'), spacing=2)
        steady_traffic(case, 4, traffic)

        # publish port idle again before the update
        case.wait(6)
        ping = wire.feed_payload(case.seq, wire.websocket_frame(b'', opcode=9))
        update = wire.feed_payload(case.seq + 1, wire.websocket_frame(worst_text('b', 'FAIL01').encode()))
        case.seq += 2
        ping_data = case.datagram(ping)
        update_data = case.datagram(update)
        a_update = case.now + frame_time(ping_data, periods['a'])
        b_update = a_update + last_byte(update, periods['a']) + lag * NS - last_byte(update, periods['b'])
        case.stim.frame('a', case.now, ping_data)
        case.stim.frame('a', a_update, damaged(update_data, bad_fcs=True))
        case.stim.frame('b', b_update - frame_time(ping_data, periods['b']), ping_data)
        case.stim.frame('b', b_update, update_data)
        case.now = a_update + frame_time(update_data, periods['a']) + 2 * US
        steady_traffic(case, 3, traffic)
        case.wait(ROUND_QUIET / US)
    case.finish(COMMON_READS + LAG_READS + [config.FEED_BASE['a'] + 0x11])
    return case


def continuation_lag_sweep():
    """The 254-byte update of symbol_last_worst in two frames, the first 20 bytes as a text
    frame without FIN and the other 234 as a continuation with FIN. B's copy of the first frame
    ends from 1,312 ns before to 288 ns after A's last WebSocket byte of the continuation. The
    sweep runs three times: with A's copy of the first frame lost, with it failing its FCS, and
    with both frames on both ports behind a ping that only B delivers and that ends at the same
    steps."""
    case = Case('continuation_lag_sweep', seed=93, symbols=[('FRAG01', 0, 0, 0)])
    case.configure()
    text = worst_text('b', 'FRAG01').encode()
    for plan in ('lost', 'bad_fcs', 'ping'):
        for ahead in CONTINUATION_AHEAD:
            case.now += PROBE_CLEAR
            snapshot = wire.feed_payload(case.seq, wire.websocket_frame(case.snapshot_text('FRAG01')))
            case.seq += 1
            websockets = [wire.websocket_frame(text[:20], fin=False),
                          wire.websocket_frame(text[20:], opcode=0)]
            if plan == 'ping':
                websockets.insert(0, wire.websocket_frame(b'', opcode=9))
            payloads = [wire.feed_payload(case.seq + i, w) for i, w in enumerate(websockets)]
            case.seq += len(payloads)
            frames = [(payload, case.datagram(payload)) for payload in payloads]

            copies = [data for _, data in frames]
            copies[0] = damaged(copies[0], bad_fcs=True) if plan == 'bad_fcs' else None
            lag_round(case, case.datagram(snapshot), frames, ahead, copies)
    case.finish(COMMON_READS + LAG_READS + [config.FEED_BASE['a'] + 0x11])
    return case


def behind_ahead_sweep():
    """A ping that only B delivers, then a frame on both ports that publishes nothing (a ping,
    an update of a name missing from the symbol table, an update of a disabled symbol), then
    the 254-byte update of symbol_last_worst on both ports. B's ping ends from 1,496 ns before
    to 304 ns after A's last WebSocket byte of the update, for each of the three middle frames."""
    symbols = [('LATE02', 0, 0, 0), ('OFF02', 1, 0, 0, False)]
    case = Case('behind_ahead_sweep', seed=94, symbols=symbols)
    case.configure()
    middles = [wire.websocket_frame(b'', opcode=9),
               wire.websocket_frame(b'{"s":"NOSUCH","b":[[3,3]]}'),
               wire.websocket_frame(b'{"s":"OFF02","b":[[3,3]]}')]
    update = wire.websocket_frame(worst_text('b', 'LATE02').encode())
    for middle in middles:
        for ahead in BEHIND_AHEAD:
            case.now += PROBE_CLEAR
            snapshot = wire.feed_payload(case.seq, wire.websocket_frame(case.snapshot_text('LATE02')))
            websockets = [wire.websocket_frame(b'', opcode=9), middle, update]
            payloads = [wire.feed_payload(case.seq + 1 + i, w) for i, w in enumerate(websockets)]
            case.seq += 1 + len(payloads)
            frames = [(payload, case.datagram(payload)) for payload in payloads]
            copies = [None] + [data for _, data in frames[1:]]
            lag_round(case, case.datagram(snapshot), frames, ahead, copies)
    case.finish(COMMON_READS + LAG_READS)
    return case


def fragment_ahead_sweep():
    """A ping that only B delivers, then the 254-byte update of symbol_last_worst in two
    frames on both ports, the first 120 bytes as a text frame without FIN and the other 134 as
    a continuation with FIN. B's ping ends from 1,500 ns before to 300 ns after A's last
    WebSocket byte of the continuation, so that A's first frame ends ahead and its
    continuation follows into the same lane."""
    case = Case('fragment_ahead_sweep', seed=95, symbols=[('FRAGA1', 0, 0, 0)])
    case.configure()
    text = worst_text('b', 'FRAGA1').encode()
    websockets = [wire.websocket_frame(b'', opcode=9),
                  wire.websocket_frame(text[:120], fin=False),
                  wire.websocket_frame(text[120:], opcode=0)]
    for ahead in ENDED_AHEAD:
        case.now += PROBE_CLEAR
        snapshot = wire.feed_payload(case.seq, wire.websocket_frame(case.snapshot_text('FRAGA1')))
        payloads = [wire.feed_payload(case.seq + 1 + i, w) for i, w in enumerate(websockets)]
        case.seq += 1 + len(payloads)
        frames = [(payload, case.datagram(payload)) for payload in payloads]
        copies = [None] + [data for _, data in frames[1:]]
        lag_round(case, case.datagram(snapshot), frames, ahead, copies)
    case.finish(COMMON_READS + ENDED_READS)
    return case


def ended_frames_mix():
    """Frame k missing on A while A's next two frames end ahead and a third waits behind them.
    Frames k+1 to k+3 come on both ports: a ping, a short update of MIXS01 and the 254-byte
    update of symbol_last_worst on MIXW01, then again with an update of the disabled MIXOFF
    and a pong in front of it, each over the sweep of B's frame k. Frame k is a ping that only
    B delivers, once a 200-byte update of MIXS01, and in the last two rounds B's copy fails its
    FCS and no good copy comes: with B's copies of k+1 to k+3 right behind it, so that both
    heads hold good frames, and with them held back past the gap time-out. The counters are
    read once at the end, because the configuration and the reads take most of the case's
    length."""
    symbols = [('MIXW01', 0, 0, 0), ('MIXS01', 1, 0, 0), ('MIXOFF', 2, 0, 0, False)]
    case = Case('ended_frames_mix', seed=96, symbols=symbols)
    case.configure()
    case.message(case.snapshot_text('MIXS01'), spacing=3)
    periods = case.stim.periods
    ping = wire.websocket_frame(b'', opcode=9)
    pong = wire.websocket_frame(b'', opcode=10)
    disabled = wire.websocket_frame(b'{"s":"MIXOFF","b":[[3,3]]}')
    worst = wire.websocket_frame(worst_text('b', 'MIXW01').encode())

    def round_frames(first, middles):
        snapshot = wire.feed_payload(case.seq, wire.websocket_frame(case.snapshot_text('MIXW01')))
        websockets = [first] + middles + [worst]
        payloads = [wire.feed_payload(case.seq + 1 + i, w) for i, w in enumerate(websockets)]
        case.seq += 1 + len(payloads)
        frames = [(payload, case.datagram(payload)) for payload in payloads]
        return case.datagram(snapshot), frames

    def short():
        return wire.websocket_frame(case.update_text('MIXS01', 1))

    # sweeps with a ping at k
    for plan in ('ping_update', 'disabled_pong'):
        for ahead in ENDED_AHEAD:
            case.now += PROBE_CLEAR
            middles = [ping, short()] if plan == 'ping_update' else [disabled, pong]
            snapshot, frames = round_frames(ping, middles)
            copies = [None] + [data for _, data in frames[1:]]
            lag_round(case, snapshot, frames, ahead, copies)

    # frame E takes a lane itself
    case.now += PROBE_CLEAR
    snapshot, frames = round_frames(wire.websocket_frame(padded_update('MIXS01', 200).encode()),
                                    [ping, short()])
    lag_round(case, snapshot, frames, 300, [None] + [data for _, data in frames[1:]])

    # B's copy of k fails and the gap rules fire, once on both heads and once on the time-out
    for plan in ('both_heads', 'time_out'):
        case.now += PROBE_CLEAR
        if plan == 'both_heads':
            snapshot, frames = round_frames(ping, [ping, short()])
        else:
            snapshot, frames = round_frames(wire.websocket_frame(padded_update('MIXS01', 200).encode()),
                                            [disabled, pong])
        a_copies = [None] + [data for _, data in frames[1:]]
        b_copies = [damaged(frames[0][1], bad_fcs=True)]
        b_copies += [data for _, data in frames[1:]] if plan == 'both_heads' else [None] * 3
        b_time = lag_round(case, snapshot, frames, 300, a_copies, b_copies)
        if plan == 'time_out':
            b_time += GAP_WAIT
            for _, data in frames[1:]:
                case.stim.frame('b', b_time, data)
                b_time += frame_time(data, periods['b'])
            case.now = max(case.now, b_time)
    case.finish(MIX_READS, quiet=40)
    return case


def ended_open_message():
    """An update of OPENX1 left open across frames when a frame ahead ends. On both ports
    frame k-1 starts the update without FIN, and frame k+1 is the 254-byte update of
    symbol_last_worst on OPENY1, which abandons the open message when it comes in order
    behind a ping at k that only B delivers. In the second sweep frame k is the continuation
    with FIN instead, so OPENX1 completes and OPENY1 follows. B's frame k ends from 1,500 ns
    before to 1,000 ns after A's last WebSocket byte of frame k+1."""
    case = Case('ended_open_message', seed=97, symbols=[('OPENX1', 0, 0, 0), ('OPENY1', 1, 0, 0)])
    case.configure()
    case.message(case.snapshot_text('OPENY1'), spacing=3)
    text = symbol_first(worst_text('b', 'OPENX1')).encode()
    start = wire.websocket_frame(text[:120], fin=False)
    middles = {'abandon': wire.websocket_frame(b'', opcode=9),
               'complete': wire.websocket_frame(text[120:], opcode=0)}
    update = wire.websocket_frame(worst_text('a', 'OPENY1').encode())
    for plan in ('abandon', 'complete'):
        for ahead in OPEN_AHEAD:
            case.now += PROBE_CLEAR
            snapshot = wire.feed_payload(case.seq, wire.websocket_frame(case.snapshot_text('OPENX1')))
            websockets = [start, middles[plan], update]
            payloads = [wire.feed_payload(case.seq + 1 + i, w) for i, w in enumerate(websockets)]
            case.seq += 1 + len(payloads)
            frames = [(payload, case.datagram(payload)) for payload in payloads]
            copies = [frames[0][1], None, frames[2][1]]
            lag_round(case, case.datagram(snapshot), frames, ahead, copies, anchor=1)
    case.finish(COMMON_READS + ENDED_READS + [config.MERGE + 0x20])
    return case


def ended_middles(name, seed, plans):
    """A ping that only B delivers, then the frames of a plan on both ports, then the 254-byte
    update of symbol_last_worst on both ports, over the ENDED_AHEAD sweep of B's ping for each
    plan. The frames of a plan publish nothing."""
    symbols = [('LATE03', 0, 0, 0), ('OFF03', 1, 0, 0, False)]
    case = Case(name, seed=seed, symbols=symbols)
    case.configure()
    kinds = {'ping': wire.websocket_frame(b'', opcode=9),
             'unknown': wire.websocket_frame(b'{"s":"NOSUCH","b":[[3,3]]}'),
             'disabled': wire.websocket_frame(b'{"s":"OFF03","b":[[3,3]]}')}
    update = wire.websocket_frame(worst_text('b', 'LATE03').encode())
    for plan in plans:
        for ahead in ENDED_AHEAD:
            case.now += PROBE_CLEAR
            snapshot = wire.feed_payload(case.seq, wire.websocket_frame(case.snapshot_text('LATE03')))
            websockets = [kinds['ping']] + [kinds[kind] for kind in plan] + [update]
            payloads = [wire.feed_payload(case.seq + 1 + i, w) for i, w in enumerate(websockets)]
            case.seq += 1 + len(payloads)
            frames = [(payload, case.datagram(payload)) for payload in payloads]
            copies = [None] + [data for _, data in frames[1:]]
            lag_round(case, case.datagram(snapshot), frames, ahead, copies)
    case.finish(COMMON_READS + ENDED_READS + [config.MERGE + 0x14])
    return case


def ended_messages_sweep():
    """Two updates of NOSUCH, a name missing from the symbol table, between B's ping and the
    update of LATE03."""
    return ended_middles('ended_messages_sweep', 98, [['unknown', 'unknown']])


def ended_three_messages_sweep():
    """Updates of NOSUCH, the disabled OFF03 and NOSUCH between B's ping and the update of
    LATE03, so that four message frames follow the missing one."""
    return ended_middles('ended_three_messages_sweep', 102, [['unknown', 'disabled', 'unknown']])


def ended_pings_sweep():
    """Three pings between B's ping and the update of LATE03, and in a second sweep a ping, an
    update of NOSUCH and a ping. These sweeps and those of ended_messages_sweep are two cases
    because together they would run past the length allowed for a case."""
    return ended_middles('ended_pings_sweep', 101, [['ping', 'ping', 'ping'], ['ping', 'unknown', 'ping']])


def continuation_header_sweep():
    """Frame k starts an update of the disabled OFF04 with its first 14 bytes, on B only, and
    frame k+1 is its continuation with FIN on both ports, so A's continuation has no start
    ahead of it. Frame k+2 is the 254-byte update of symbol_last_worst on both ports. B's frame
    k ends from 1,500 ns before to 300 ns after A's last WebSocket byte of frame k+2."""
    symbols = [('LATE04', 0, 0, 0), ('OFF04', 1, 0, 0, False)]
    case = Case('continuation_header_sweep', seed=99, symbols=symbols)
    case.configure()
    websockets = [wire.websocket_frame(b'{"s":"OFF04","', fin=False),
                  wire.websocket_frame(b'a":[[7,7]]}', opcode=0),
                  wire.websocket_frame(worst_text('b', 'LATE04').encode())]
    for ahead in ENDED_AHEAD:
        case.now += PROBE_CLEAR
        snapshot = wire.feed_payload(case.seq, wire.websocket_frame(case.snapshot_text('LATE04')))
        payloads = [wire.feed_payload(case.seq + 1 + i, w) for i, w in enumerate(websockets)]
        case.seq += 1 + len(payloads)
        frames = [(payload, case.datagram(payload)) for payload in payloads]
        copies = [None] + [data for _, data in frames[1:]]
        lag_round(case, case.datagram(snapshot), frames, ahead, copies)
    case.finish(COMMON_READS + ENDED_READS + [config.MERGE + 0x14, ARBITER + 0x17])
    return case


# ns by which B's frames lead A's in ended_control_wrap. At the shorter lead A's copy of
# frame n is in transfer in order when B's pong ends ahead.
WRAP_LEADS = (3500, 1150)


def ended_control_wrap():
    """B leads A and the sequence numbers cross 2^32. Each round sends back to back a 159-byte
    update whose copy on A fails its FCS, a 117-byte update, frame n, which fails on B only,
    and a pong with 16 payload bytes at n+1, then traffic. In the first round of each lead
    frame n is the first 50 bytes of an update without FIN and its continuation follows the
    pong, so the pong ends ahead while the failed start keeps its lane. In the second round
    frame n is a whole update and no message is open. The pong of the first round is 2^32."""
    names = ['WRAPX1', 'WRAPY1']
    case = Case('ended_control_wrap', seed=100, symbols=[(name, i, 0, 0) for i, name in enumerate(names)])
    case.seq = 2 ** 32 - 8
    case.configure()
    case.set_skew(WRAP_LEADS[0] * NS / US, 0)
    periods = case.stim.periods
    for name in names:
        case.message(case.snapshot_text(name), spacing=3)
    steady_traffic(case, 3, names)
    pong = wire.websocket_frame(b'pong' * 4, opcode=10)
    for lead in WRAP_LEADS:
        case.set_skew(lead * NS / US, 0)
        for plan in ('open', 'closed'):
            case.wait(ROUND_QUIET / US)
            text = case.update_text('WRAPX1', 5)
            assert len(text) > 60
            websockets = [wire.websocket_frame(padded_update('WRAPX1', 159).encode()),
                          wire.websocket_frame(padded_update('WRAPY1', 117).encode())]
            if plan == 'open':
                websockets += [wire.websocket_frame(text[:50], fin=False), pong,
                               wire.websocket_frame(text[50:], opcode=0)]
            else:
                websockets += [wire.websocket_frame(text), pong]
            payloads = [wire.feed_payload(case.seq + i, w) for i, w in enumerate(websockets)]
            case.seq += len(payloads)
            frames = [case.datagram(payload) for payload in payloads]
            a_copies = list(frames)
            b_copies = list(frames)
            a_copies[0] = damaged(frames[0], bad_fcs=True)
            b_copies[2] = damaged(frames[2], bad_fcs=True)

            b_time = case.now
            a_time = case.now + lead * NS
            for data, a_copy, b_copy in zip(frames, a_copies, b_copies):
                case.stim.frame('b', b_time, b_copy)
                case.stim.frame('a', a_time, a_copy)
                b_time += frame_time(data, periods['b'])
                a_time += frame_time(data, periods['a'])
            case.now = b_time + 2 * US
            steady_traffic(case, 4, names)
    case.finish(COMMON_READS + ENDED_READS + [config.MERGE + 0x20, ARBITER + 0x17,
                                              config.FEED_BASE['a'] + 0x11, config.FEED_BASE['b'] + 0x11])
    return case


LAG_CASES = {
    'lagging_port_sweep': lagging_port_sweep,
    'failed_copy_midtraffic': failed_copy_midtraffic,
    'continuation_lag_sweep': continuation_lag_sweep,
    'behind_ahead_sweep': behind_ahead_sweep,
    'fragment_ahead_sweep': fragment_ahead_sweep,
    'ended_frames_mix': ended_frames_mix,
    'ended_open_message': ended_open_message,
    'ended_messages_sweep': ended_messages_sweep,
    'ended_pings_sweep': ended_pings_sweep,
    'ended_three_messages_sweep': ended_three_messages_sweep,
    'continuation_header_sweep': continuation_header_sweep,
    'ended_control_wrap': ended_control_wrap,
}
