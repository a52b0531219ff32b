#!/usr/bin/env python3
# usage: tests/top/latency_report.py [--messages] BUILD_TOP CASE...   (after PROBE=1 tests/top/run_cases.sh BUILD_TOP CASE...)
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'tests', 'model'))

from fhmodel import card, check  # noqa: E402
from fhmodel.stim import FormatError, load_observation, load_stimulus  # noqa: E402

CORE_PS = 40000 / 3              # 75 MHz from the 25 MHz oscillator
TX_PS = 8000
WINDOW_PS = 10_000_000           # no step of a timed message is looked for beyond this

# Each step ends at an event and is counted in the clock of the unit that takes that event.
STEPS = [
    ('fcs', 'rx', 'four FCS bytes on the wire'),
    ('pb_status', 'rx', 'capture, FCS compare, end word and status written to the port buffer'),
    ('status_seen', 'core', 'status entry readable in core'),
    ('li_frame_end', 'core', 'arbiter writes LI_FRAME_END to the lane'),
    ('head', 'core', 'lane head symbol and type valid'),
    ('lookup', 'core', 'merge symbol lookup done'),
    ('open_offered', 'core', 'OPEN offered to the side'),
    ('open', 'core', 'OPEN taken by the side'),
    ('first_set_offered', 'core', 'first SET offered'),
    ('first_set', 'core', 'first SET taken'),
    ('last_set', 'core', 'last SET taken'),
    ('commit', 'core', 'COMMIT taken'),
    ('result', 'core', 'side result taken by the publisher'),
    ('queue_push', 'core', 'symbol queued in the publisher'),
    ('queue_pop', 'core', 'builder pops the symbol'),
    ('frame_write', 'core', 'first frame word written to the frame FIFO'),
    ('fifo_tx', 'tx', 'first word readable in tx'),
    ('mac_take', 'tx', 'MAC takes the first word'),
    ('mac_start', 'tx', 'MAC starts the preamble'),
    ('pins_preamble', 'tx', 'first preamble byte at the publish pins'),
    ('pins_da', 'tx', 'first destination-address byte at the publish pins'),
]

SET_OPS = ('set', 'delete')


class ProbeError(Exception):
    pass


def load_probe(path):
    events = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            part = line.split()
            if not part:
                continue
            try:
                t = int(part[0])
                kind = part[1]
                fields = part[2:]
                if kind == 'op':
                    fields = [fields[0], fields[1], int(fields[2]), int(fields[3])]
                elif kind in ('pb_status', 'status_seen', 'status_pop', 'result'):
                    fields = [fields[0]] + [int(f) for f in fields[1:]]
                else:
                    fields = [int(f) for f in fields]
                expected = {'pb_status': 2, 'status_seen': 1, 'status_pop': 1, 'li_start': 1,
                            'li_frame_end': 4, 'li_frame_drop': 1, 'li_abandon': 1, 'head': 1,
                            'lookup': 3, 'op': 4, 'result': 2, 'token': 3, 'queue_push': 1,
                            'queue_pop': 1, 'frame_write': 0, 'fifo_tx': 0, 'mac_take': 0,
                            'mac_start': 0, 'pins_preamble': 0}
                if expected.get(kind) != len(fields):
                    raise ValueError('unknown event or wrong field count')
            except (ValueError, IndexError) as error:
                raise ProbeError('%s:%d: %s: %s' % (path, number, error, line.strip()[:80]))
            events.append((t, kind, fields))
    events.sort(key=lambda e: e[0])
    return events


def timed_messages(stim, obs):
    """(seq, port, t_last, period, t_pub, t_from) of the messages that the checker's latency
    check times. The target runs from t_from, which is the last WebSocket byte or, for a
    message that came during the book sweep after a core reset, the end of the sweep."""
    model = card.simulate(stim, obs.sent, None, obs.resets)
    stats = {}
    check.check_publications(model, obs, check.Report(), stats)
    return [(unit.seq, first.port, first.last_websocket_byte(), first.period, t_pub, t_from)
            for unit, first, t_from, t_pub in check.timed_messages(model, obs, stats)]


def first_event(events, start, kind, t_min, t_max, match=lambda f: True):
    for i in range(start, len(events)):
        t, k, fields = events[i]
        if t > t_max:
            return None
        if t >= t_min and k == kind and match(fields):
            return t, fields
    return None


def follow(events, seq, port, t_last, period, t_pub):
    """Times of the steps of one message, or the name of the first step not found."""
    stop = t_last + WINDOW_PS
    start = next((i for i, e in enumerate(events) if e[0] >= t_last), len(events))
    steps = {'pins_last': t_last, 'fcs': t_last + 4 * period}

    def need(name, found):
        if found is None:
            raise ProbeError('seq %d: no %s event' % (seq, name))
        steps[name] = found[0]
        return found[1]

    need('pb_status', first_event(events, start, 'pb_status', t_last, stop, lambda f: f[0] == port))
    need('status_seen', first_event(events, start, 'status_seen', steps['pb_status'], stop,
                                    lambda f: f[0] == port))
    lane = need('li_frame_end', first_event(events, start, 'li_frame_end', steps['status_seen'], stop,
                                            lambda f: f[1] == seq))[0]
    need('head', first_event(events, start, 'head', steps['li_frame_end'], stop, lambda f: f[0] == lane))
    found = need('lookup', first_event(events, start, 'lookup', steps['head'], stop, lambda f: f[0] == lane))
    if not found[1]:
        raise ProbeError('seq %d: symbol not found by the lookup' % seq)
    sym = found[2]

    # Operations of this message on the symbol, from its first OPEN to each side's COMMIT.
    ops = [(t, f) for t, k, f in events[start:] if k == 'op' and f[2] == sym and steps['lookup'] <= t <= stop]
    opens = [(t, f) for t, f in ops if f[1] == 'open']
    if not opens:
        raise ProbeError('seq %d: no OPEN of symbol %d' % (seq, sym))
    sides = []
    for t, f in opens:
        if f[0] not in sides:
            sides.append(f[0])
    steps['open'], steps['open_offered'] = opens[0][0], opens[0][1][3]
    commits, sets = {}, []
    for side in sides:
        side_ops = [(t, f) for t, f in ops if f[0] == side]
        commit = next(((t, f) for t, f in side_ops if f[1] in ('commit', 'abort')), None)
        if commit is None or commit[1][1] != 'commit':
            raise ProbeError('seq %d: %s side of symbol %d has no COMMIT' % (seq, side, sym))
        commits[side] = commit[0]
        sets += [(t, f) for t, f in side_ops if f[1] in SET_OPS and t < commit[0]]
    if not sets:
        raise ProbeError('seq %d: no SET or DELETE of symbol %d' % (seq, sym))
    sets.sort(key=lambda e: e[0])
    steps['first_set'], steps['first_set_offered'] = sets[0][0], sets[0][1][3]
    steps['last_set'] = sets[-1][0]
    steps['commit'] = max(commits.values())
    results = []
    for side, t_commit in commits.items():
        found = first_event(events, start, 'result', t_commit, stop, lambda f, s=side: f[0] == s and f[1] == sym)
        if found is None:
            raise ProbeError('seq %d: no %s result of symbol %d' % (seq, side, sym))
        results.append(found[0])
    steps['result'] = max(results)

    need('queue_push', first_event(events, start, 'queue_push', steps['result'], stop, lambda f: f[0] == sym))
    need('queue_pop', first_event(events, start, 'queue_pop', steps['queue_push'], stop, lambda f: f[0] == sym))
    need('frame_write', first_event(events, start, 'frame_write', steps['queue_pop'], stop))
    need('fifo_tx', first_event(events, start, 'fifo_tx', steps['frame_write'], stop))
    need('mac_take', first_event(events, start, 'mac_take', steps['fifo_tx'], stop))
    need('mac_start', first_event(events, start, 'mac_start', steps['mac_take'], stop))
    need('pins_preamble', first_event(events, start, 'pins_preamble', steps['mac_start'], stop))
    steps['pins_da'] = t_pub

    previous = 'pins_last'
    for name, _, _ in STEPS:
        if steps[name] < steps[previous]:
            raise ProbeError('seq %d: %s at %d ps comes before %s at %d ps'
                             % (seq, name, steps[name], previous, steps[previous]))
        previous = name
    return steps, lane, sym


def cycles(delta, domain, period):
    unit = {'rx': period, 'core': CORE_PS, 'tx': TX_PS}[domain]
    return delta / unit


# A missing file, an unread probe line, a case with no timed message and a message that
# misses a step or passes one out of order all fail the run.
def main(argv):
    listing = argv[:1] == ['--messages']
    if listing:
        argv = argv[1:]
    if len(argv) < 2:
        print('usage: tests/top/latency_report.py [--messages] BUILD_TOP CASE...', file=sys.stderr)
        return 2
    build, cases = argv[0], argv[1:]
    followed = []
    errors = []
    for case in cases:
        stim_path = os.path.join(ROOT, 'tests', 'cases', case, 'stim.txt')
        obs_path = os.path.join(build, 'cases', case, 'obs.txt')
        probe_path = os.path.join(build, 'cases', case, 'probe.txt')
        try:
            stim = load_stimulus(stim_path)
            obs = load_observation(obs_path)
            events = load_probe(probe_path)
            messages = timed_messages(stim, obs)
            if not messages:
                raise ProbeError('no message held to the latency target')
            for seq, port, t_last, period, t_pub, t_from in messages:
                steps, lane, sym = follow(events, seq, port, t_last, period, t_pub)
                steps['from'] = t_from
                followed.append((case, seq, port, period, lane, sym, steps))
        except (OSError, FormatError, ProbeError) as error:
            errors.append('%s: %s' % (case, error))
            continue
        worst = max((f for f in followed if f[0] == case), key=total)
        print('%s: %d timed messages, worst seq %d at %.0f ns'
              % (case, sum(1 for f in followed if f[0] == case), worst[1], total(worst) / 1000))

    for text in errors:
        print('error: ' + text)
    if not followed:
        print('latency_report: nothing measured')
        return 1

    if listing:
        print()
        print('case seq total_ns ' + ' '.join(name for name, _, _ in STEPS))
        for entry in followed:
            case, seq, port, period, lane, sym, steps = entry
            spans, previous = [], 'pins_last'
            for name, domain, _ in STEPS:
                spans.append('%.1f' % cycles(steps[name] - steps[previous], domain, period))
                previous = name
            print('%s %d %.0f %s' % (case, seq, total(entry) / 1000, ' '.join(spans)))

    case, seq, port, period, lane, sym, steps = max(followed, key=total)
    print()
    print('worst message: case %s, seq %d, port %s, lane %d, symbol %d' % (case, seq, port, lane, sym))
    if steps['from'] != steps['pins_last']:
        print('it is timed from %.1f ns after its last WebSocket byte, the end of the book sweep after a '
              'core reset or the last byte of an earlier frame' % ((steps['from'] - steps['pins_last']) / 1000))
    print('%-70s %5s %9s %9s %10s  %s' % ('step (ends at)', 'clock', 'cycles', 'ns', 'max cycles', 'max in'))
    previous = 'pins_last'
    for name, domain, text in STEPS:
        delta = steps[name] - steps[previous]
        spans = [(cycles(f[6][name] - f[6][previous], domain, f[3]), f) for f in followed]
        high, where = max(spans, key=lambda s: s[0])
        print('%-70s %5s %9.1f %9.1f %10.1f  %s seq %d'
              % (text, domain, cycles(delta, domain, period), delta / 1000, high, where[0], where[1]))
        previous = name
    print('%-70s %5s %9s %9.1f' % ('total, last WebSocket byte to destination address', '', '',
                                   (steps['pins_da'] - steps['pins_last']) / 1000))
    over = [f for f in followed if total(f) > check.LATENCY_LIMIT]
    for case, seq, *_ in over:
        print('over %.0f ns: case %s, seq %d' % (check.LATENCY_LIMIT / 1000, case, seq))
    return 1 if errors or over else 0


def total(followed_message):
    """Latency of a followed message, from where the target starts to the destination address."""
    steps = followed_message[6]
    return steps['pins_da'] - steps['from']


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
