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


def last_byte(payload, period):
    """Time from the first preamble byte to the last WebSocket byte."""
    return (wire.PREAMBLE_BYTES + HEADERS + len(payload) - 1) * period


def frame_time(data, period):
    return (wire.PREAMBLE_BYTES + len(data) + wire.IDLE_BYTES) * period


def steady_traffic(case, count, names):
    """Venue updates with the skew left as it is, where Case.traffic lets it drift."""
    for _ in range(count):
        name = case.rng.choice(names)
        case.message(case.update_text(name, case.rng.randint(1, 4), case.random_style()),
                     spacing=case.rng.uniform(1.0, 2.0))


def lag_round(case, snapshot, frames, ahead, a_copies):
    """A snapshot, then frames on both ports back to back from ROUND_QUIET on. A sends the
    copies in a_copies, where None loses a frame and leaves its slot empty. B sends every frame
    whole, late enough that the last byte of its first frame comes ahead ns before A's last
    byte of the last frame, and the snapshot with the same lag."""
    periods = case.stim.periods
    a_first = case.now + ROUND_QUIET
    a_last = a_first + sum(frame_time(data, periods['a']) for _, data in frames[:-1])
    b_first = (a_last + last_byte(frames[-1][0], periods['a']) - ahead * NS
               - last_byte(frames[0][0], periods['b']))
    case.stim.frame('a', case.now, snapshot)
    case.stim.frame('b', case.now + b_first - a_first, snapshot)

    a_time, b_time = a_first, b_first
    for (_, data), copy in zip(frames, a_copies):
        if copy is not None:
            case.stim.frame('a', a_time, copy)
        case.stim.frame('b', b_time, data)
        a_time += frame_time(data, periods['a'])
        b_time += frame_time(data, periods['b'])
    case.now = a_time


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


LAG_CASES = {
    'lagging_port_sweep': lagging_port_sweep,
    'failed_copy_midtraffic': failed_copy_midtraffic,
    'continuation_lag_sweep': continuation_lag_sweep,
    'behind_ahead_sweep': behind_ahead_sweep,
}
