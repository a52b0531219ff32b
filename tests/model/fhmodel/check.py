import argparse
import math
import os
import sys

from . import card, config, interrupts, publish, wire
from .stim import RESET_DOMAINS, FormatError, load_observation, load_stimulus

US = card.US
NS = card.NS
LATENCY_LIMIT = 2 * US
LATENCY_BYTES = 256
IDLE_AFTER_DA = 1264 * NS
RESET_WINDOW = 150 * US
RESET_LEAD = 5 * US
REQUEST_SLACK = 50 * US
TX_CUT_SLACK = 100 * NS          # a frame cut by the reset still shows its first bytes
SPI_STEP = 10 * NS                # the testbench starts queued SPI transactions on this step
LOW64 = (1 << 64) - 1
SWEEP_PS = card.SWEEP_CYCLES * card.CORE_PS
EVENT_FLAGS = ('snapshot', 'corrected', 'rejected')

# Clause 22 management timing, and the PHY reset pins against the CONTROL write.
MDC_PERIOD = 400 * NS
MDC_HIGH = 160 * NS
MDC_LOW = 160 * NS
PIN_LEAD = 600 * NS
PIN_SLACK = 500 * NS


class Report:
    def __init__(self):
        self.passed = 0
        self.failures = []
        self.notes = []

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failures.append(text)
        return ok


# FEED FRAMES

def check_sent(stim, obs, report):
    problems = []
    free = {'a': 0, 'b': 0}
    for index, (port, t, data) in enumerate(stim.frames):
        if index not in obs.sent:
            continue
        seen_port, t_first, period = obs.sent[index]
        earliest = max(t, free[port]) + wire.PREAMBLE_BYTES * period
        if seen_port != port or t_first < earliest - period:
            problems.append('frame %d on %s at %d ps, no earlier than %d ps on %s'
                            % (index, seen_port, t_first, earliest, port))
        free[port] = t_first + (len(data) + wire.IDLE_BYTES) * period
    report.check(not problems, 'sent lines disagree with the stimulus: %s' % '; '.join(problems[:3]))


# COMMITS

def check_commits(model, obs, report):
    for side in ('bid', 'ask'):
        expected = model.commits[side]
        seen = obs.commits[side]
        report.check(len(seen) == len(expected),
                     '%s: %d commits seen, model has %d' % (side, len(seen), len(expected)))
        for i, (commit, (t, sym, words)) in enumerate(zip(expected, seen)):
            want = [(p << 32) | q for p, q in commit.words]
            got = [w & LOW64 for w in words]
            if commit.injection is not None and got != want:
                word, mask = commit.injection
                want[word] ^= mask & LOW64
            same = sym == commit.sym and got == want
            report.check(same, '%s commit %d at %d ps: symbol %d, model symbol %d%s'
                         % (side, i, t, sym, commit.sym, first_difference(got, want)))
            if not same:
                break


def first_difference(got, want):
    for k, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return ', word %d is %016x, model %016x' % (k, a, b)
    return ''


# PUBLICATIONS

def reset_windows(model, domain):
    # A frame that is cut started on the wire before the reset reached its domain.
    return [(start - RESET_LEAD, (stop or start) + RESET_WINDOW) for name, start, stop in model.resets
            if name == domain]


def epochs_at(model, t):
    """Epochs a frame seen at t may belong to, given the core resets."""
    # Windows of resets close together overlap, and a frame may then belong to any epoch
    # between the last window it is past and the last one it has entered.
    windows = reset_windows(model, 'core')
    low = sum(1 for start, stop in windows if t >= stop)
    high = sum(1 for start, stop in windows if t >= start)
    return set(range(low, high + 1))


def in_window(windows, t):
    return any(start <= t <= stop for start, stop in windows)


def check_publications(model, obs, report, stats):
    ends = publish.endpoint(model.regs, config.PUBLISHER)
    ttl = model.regs.get(config.PUBLISHER + 7, 64)
    tx_windows = reset_windows(model, 'tx')
    core_windows = reset_windows(model, 'core')
    last = {}
    carried = {}
    previous = None
    unsure = set()
    stats['matches'] = []
    for number, (t, data) in enumerate(obs.pubs):
        where = 'pub %d at %d ps' % (number, t)
        excused = in_window(tx_windows, t)
        if not wire.fcs_good(data) and excused:
            report.notes.append('%s: cut by the tx reset' % where)
            continue
        pub = publish.Publication(data)
        gram = pub.gram
        fields = [
            (wire.fcs_good(data), 'bad FCS'),
            (gram.header_problem() is None, 'header: %s' % gram.header_problem()),
            (pub.size_ok, 'frame of %d bytes' % len(data)),
            (gram.dont_fragment, 'DF clear'),
            (gram.udp_checksum == 0, 'UDP checksum not zero'),
            (gram.ttl == ttl, 'TTL %d' % gram.ttl),
            ((gram.dst_mac, gram.src_mac, gram.src_ip, gram.dst_ip, gram.src_port, gram.dst_port)
             == (ends.dst_mac, ends.src_mac, ends.src_ip, ends.dst_ip, ends.src_port, ends.dst_port),
             'addresses or ports differ from the configuration'),
            (pub.magic == publish.PUBLISH_MAGIC, 'magic %04x' % pub.magic),
            (pub.sym < card.NUM_SYMBOLS, 'symbol %d' % pub.sym),
        ]
        bad = [text for ok, text in fields if not ok]
        if not report.check(not bad, '%s: %s' % (where, ', '.join(bad))):
            # The next publication of that symbol may merge what this one carried.
            previous = None
            unsure.update([pub.sym] if pub.magic == publish.PUBLISH_MAGIC and pub.sym < card.NUM_SYMBOLS
                          else range(card.NUM_SYMBOLS))
            continue
        if excused or in_window(core_windows, t):
            previous = None
        elif previous is not None:
            follows = ((pub.counter - previous[0]) & 0xFFFF == 1
                       and (gram.ident - previous[1]) & 0xFFFF == 1)
            report.check(follows, '%s: frame counter %d and identification %d do not follow %d and %d'
                         % ((where, pub.counter, gram.ident) + previous))
        if not (excused or in_window(core_windows, t)):
            previous = (pub.counter, gram.ident)
        match_publication(model, pub, t, where, last, report, stats, excused, pub.sym in unsure, carried)
        unsure.discard(pub.sym)

    for sym, versions in model.versions.items():
        final = [i for i, v in enumerate(versions) if v.epoch == model.epoch]
        if final:
            seen = last.get((sym, model.epoch))
            report.check(seen == final[-1], 'symbol %d: last record change (%s at unit %s) never '
                         'published' % (sym, versions[final[-1]].kind, versions[final[-1]].unit))


def event_flags_ok(pub, window, carried=None):
    """The snapshot, rejected and corrected flags of a publication against the changes it
    merges. A symbol queued again after a tx reset keeps the flags of the frame it lost, so
    there the flags of the publication before it may be added, and a repeat carries them."""
    wanted = {name: any(getattr(v, name) for v in window) for name in EVENT_FLAGS}
    loose = any(v.corrected_optional for v in window)
    choices = [wanted]
    if carried is not None:
        choices.append({name: wanted[name] or carried[name] for name in EVENT_FLAGS})
    for choice in choices:
        if all(pub.flag(name) == choice[name] or (name == 'corrected' and loose) for name in EVENT_FLAGS):
            return True
    return False


def shown_flags(flags):
    return ', '.join(name for name in EVENT_FLAGS if flags[name]) or 'none of snapshot, corrected, rejected'


def match_publication(model, pub, t, where, last, report, stats, excused, unsure=False, carried=None):
    versions = model.versions[pub.sym]
    state = pub.state()
    best = None
    for epoch in sorted(epochs_at(model, t)):
        indices = [i for i, v in enumerate(versions) if v.epoch == epoch]
        if not indices:
            continue
        before = last.get((pub.sym, epoch), indices[0] - 1)
        first = before if excused else before + 1
        kept = carried.get((pub.sym, epoch)) if excused and carried is not None else None
        for i in range(max(first, indices[0]), indices[-1] + 1):
            if versions[i].record.key() != state:
                continue
            window = versions[before + 1:i + 1]
            if window:
                flags_ok = event_flags_ok(pub, window, kept)
            elif kept is not None:
                flags_ok = all(pub.flag(name) == kept[name] for name in EVENT_FLAGS)
            else:
                flags_ok = event_flags_ok(pub, versions[i:i + 1])
            merged_ok = pub.merged == min(i - before - 1, 0xFFFF) or excused or unsure
            if flags_ok and merged_ok:
                best = (epoch, i, True, '')
                break
            if best is None and not window and kept is not None:
                best = (epoch, i, False, 'a repeat after the tx reset with flags %02x, where the frame '
                        'it repeats carried %s' % (pub.flags, shown_flags(kept)))
            elif best is None:
                best = (epoch, i, False, 'flags %02x or merged count %d (model %d)'
                        % (pub.flags, pub.merged, i - before - 1))
        if best and best[2]:
            break
    if best is None:
        report.check(False, '%s: symbol %d seq %d matches no record of the model%s'
                     % (where, pub.sym, pub.seq, nearest(versions, pub)))
        return
    epoch, index, ok, text = best
    report.check(ok, '%s: symbol %d seq %d: %s' % (where, pub.sym, pub.seq, text))
    last[(pub.sym, epoch)] = index
    if carried is not None:
        carried[(pub.sym, epoch)] = {name: pub.flag(name) for name in EVENT_FLAGS}
    stats['matches'].append((t, pub.sym, index, pub.merged))


def nearest(versions, pub):
    same = [v for v in versions if v.record.seq == pub.seq]
    if not same:
        return ' (no record with that sequence)'
    return '; model record after it: %r' % same[-1].record


# SNAPSHOT REQUESTS

def other_port(port):
    return 'b' if port == 'a' else 'a'


def core_release(model, t):
    """The time from which the core can act on an event at t."""
    for name, start, stop in model.resets:
        if name == 'core' and start <= t and (stop is None or t < stop):
            return math.inf if stop is None else stop
    return t


def stale_throughout(history, start, stop):
    current = [s for h, _, s in history if h <= start]
    if not current or not current[-1]:
        return False
    return all(s for h, _, s in history if start < h <= stop)


def check_requests(model, obs, report, end):
    ends = publish.endpoint(model.regs, config.ARBITER + 8)
    history = model.stale_history
    interval = model.regs.get(config.ARBITER + 1, 75000) * card.CORE_PS
    core_windows = reset_windows(model, 'core')
    tx_windows = reset_windows(model, 'tx')
    core_starts = [start for name, start, _ in model.resets if name == 'core']

    # Each state is (epoch, counter, port whose turn it is). The counter restarts at one and
    # the turn at A after every core reset.
    states = {(0, 1, 'a')}
    previous_t = None
    seen = []
    for number, (port, t, data) in enumerate(obs.reqs):
        where = 'req %d on %s at %d ps' % (number, port, t)
        lenient = previous_t is not None and any(previous_t <= stop and start <= t
                                                 for start, stop in tx_windows)
        if not wire.fcs_good(data) and in_window(tx_windows, t):
            report.notes.append('%s: cut by the tx reset' % where)
            previous_t = t
            continue
        request = publish.Request(data)
        gram = request.gram
        problems = []
        if not wire.fcs_good(data) or gram.header_problem() or not request.size_ok:
            problems.append('bad frame')
        if (gram.dst_mac, gram.src_mac, gram.src_ip, gram.dst_ip, gram.src_port, gram.dst_port) != \
                (ends.dst_mac, ends.src_mac, ends.src_ip, ends.dst_ip, ends.src_port, ends.dst_port):
            problems.append('addresses or ports')
        if request.magic != publish.REQUEST_MAGIC:
            problems.append('magic')
        if request.count != len(request.stale) or not request.stale:
            problems.append('stale count %d for %d symbols' % (request.count, len(request.stale)))
        maps = [s for i, (h, _, s) in enumerate(history)
                if h <= t and (i + 1 == len(history) or history[i + 1][0] >= t - REQUEST_SLACK)]
        if request.stale not in maps:
            problems.append('stale map %s not the model\'s' % sorted(request.stale)[:8])
        possible = epochs_at(model, t)
        allowed = set()
        for epoch in possible:
            declared = [g[1:3] for g in model.gap_history if g[0] <= t and g[3] == epoch]
            allowed.update(([(0, 0)] + declared)[-2:])
        if request.gap not in allowed:
            problems.append('gap range %r, model %s' % (request.gap, sorted(allowed)))
        if not model.port_up(port, t):
            problems.append('port %s is down' % port)

        # Counter and alternation
        both = model.port_up('a', t) and model.port_up('b', t)
        expected = set()
        for epoch, counter, turn in states:
            for now in possible:
                if now < epoch:
                    continue
                after = (counter, turn) if now == epoch else (1, 'a')
                # A tx reset can cut or lose a request, so the counter may skip.
                for step in range(3) if lenient else range(1):
                    expected.add((now, after[0] + step, after[1] if step == 0 else None))
        matched = {now for now, counter, turn in expected
                   if counter == request.counter and (not both or turn in (None, port))}
        if not matched:
            shown = sorted({(c, tr or 'either') for _, c, tr in expected})
            problems.append('counter %d on port %s, model %s'
                            % (request.counter, port, ', '.join('%d on %s' % e for e in shown)))
            matched = {max(possible)}
        states = {(now, request.counter + 1, other_port(port)) for now in matched}

        if previous_t is not None and t - previous_t < interval - REQUEST_SLACK:
            fresh = [h for i, (h, _, s) in enumerate(history)
                     if i and s and not history[i - 1][2] and previous_t < h <= t]
            restarted = any(previous_t - RESET_LEAD <= start <= t for start in core_starts)
            if not fresh and not restarted:
                problems.append('only %.1f us after the one before' % ((t - previous_t) / US))
        report.check(not problems, '%s: %s' % (where, ', '.join(problems)))
        previous_t = t
        seen.append(t)

    # A request goes out at once when the map turns non-empty.
    for i, (t, _, stale) in enumerate(history):
        if not stale or (i and history[i - 1][2]):
            continue
        start = core_release(model, t)
        if start + REQUEST_SLACK > end:
            continue
        if not (model.port_up('a', start) or model.port_up('b', start)):
            continue
        sent = [r for r in obs.reqs if t <= r[1] <= start + REQUEST_SLACK]
        report.check(bool(sent), 'no snapshot request within %d us of %d ps, when symbols %s became '
                     'stale' % (REQUEST_SLACK // US, start, sorted(stale)[:8]))

    # Another follows every interval while the map stays non-empty.
    for t in seen:
        stop = t + interval + REQUEST_SLACK
        if stop > end or not stale_throughout(history, t, stop):
            continue
        if any(t - RESET_LEAD <= start <= stop for start, _ in core_windows + tx_windows):
            continue
        if not (model.port_up('a', t + interval) or model.port_up('b', t + interval)):
            continue
        report.check(any(t < r <= stop for r in seen),
                     'no snapshot request within %.0f us after the one at %d ps, while symbols '
                     'stayed stale' % ((interval + REQUEST_SLACK) / US, t))


# REGISTERS

def check_registers(model, obs, report):
    report.check(len(obs.regs) == len(model.reads),
                 '%d register answers seen, the case reads %d' % (len(obs.regs), len(model.reads)))
    for t, addr, status in obs.write_errors:
        expected = {s for _, a, s in model.write_status if a == addr}
        report.check(status in expected, 'write to %04x at %d ps ended with status %d, model %s'
                     % (addr, t, status, sorted(expected) or 'no such write'))
    # A write that must fail shows as a line of its own, in order.
    failing = [(a, s) for _, a, s in model.write_status if s != 0]
    seen = [(a, s) for _, a, s in obs.write_errors]
    report.check(seen == failing, 'writes that did not complete: %s, model %s'
                 % (written(seen), written(failing)))
    for (t, addr, status, data), (_, want_addr, expect, want_status) in zip(obs.regs, model.reads):
        where = 'reg %04x at %d ps' % (addr, t)
        if not report.check(addr == want_addr, '%s: the case reads %04x here' % (where, want_addr)):
            continue
        if isinstance(expect, card.Unchanged):
            before = obs.regs[expect.index]
            expect = {before[3]}
            shown = '%08x as at %d ps' % (before[3], before[0])
        else:
            shown = 'any' if expect is None else ' or '.join('%08x' % v for v in sorted(expect)[:4])
        ok = status == want_status and (expect is None or data in expect)
        report.check(ok, '%s: status %d data %08x, model status %d data %s'
                     % (where, status, data, want_status, shown))


def written(pairs):
    return ', '.join('%04x status %d' % pair for pair in pairs[:6]) or 'none'



# STATUS AND RESET PINS

def level_at(changes, t):
    level = None
    for when, value in changes:
        if when > t:
            break
        level = value
    return level


def check_phy_pins(model, obs, report):
    # Each PHY reset pin is the inverse of its CONTROL bit, from the power-on value on.
    for phy, name in enumerate(('phy_a_rst_n', 'phy_b_rst_n', 'phy_p_rst_n')):
        bit = card.PHY_RESET_BIT + phy
        expected, level = [], None
        for t, control in model.control_history:
            value = 0 if control >> bit & 1 else 1
            if value != level:
                expected.append((t, value))
                level = value
        seen = [(t, v) for n, t, v in obs.pins if n == name]
        if not report.check(len(seen) == len(expected), '%s: %d levels seen, model %d (%s)'
                            % (name, len(seen), len(expected), ', '.join('%d at %d ps' % (v, t)
                                                                      for t, v in expected[:4]))):
            continue
        for (t, value), (want_t, want) in zip(seen, expected):
            early, late = (0, 0) if want_t == 0 else (PIN_LEAD, PIN_SLACK)
            report.check(value == want and want_t - early <= t <= want_t + late,
                         '%s: %d at %d ps, model %d from the write at %d ps' % (name, value, t, want, want_t))


def check_irq(model, obs, end, report):
    """irq_n against the model's IRQ_STATUS and IRQ_ENABLE, outside the windows in which the
    model cannot place an event."""
    changes = [(t, v) for n, t, v in obs.pins if n == 'irq_n']
    if not report.check(bool(changes) and changes[0][0] == 0, 'irq_n: no level logged at power-on'):
        return
    bad = []
    for start, stop, level in interrupts.irq_segments(model, end):
        if level is None:
            continue
        inside = [(t, v) for t, v in changes if start < t < stop]
        if level_at(changes, start) != level or inside:
            bad.append('%d from %d to %d ps, seen %s' % (level, start, stop,
                                                          ', '.join('%d at %d' % (v, t) for t, v in
                                                                    ([(start, level_at(changes, start))]
                                                                     + inside)[:3])))
    report.check(not bad, 'irq_n differs from the model: %s' % '; '.join(bad[:3]))


# MANAGEMENT BUSES

def check_mdio(model, obs, report):
    for bus in 'ap':
        expected = [x for x in model.mdio_transfers if x['bus'] == bus and not x['cut']]
        seen = [(t0, t1, f) for b, t0, t1, f in obs.mdio if b == bus]
        report.check(len(seen) == len(expected), 'MDIO bus %s: %d whole frames seen, model %d'
                     % (bus, len(seen), len(expected)))
        for number, (x, (t_start, t_end, frame)) in enumerate(zip(expected, seen)):
            where = 'MDIO bus %s frame %d at %d ps' % (bus, number, t_start)
            problems = []
            if frame.start != 0b01:
                problems.append('start %s' % format(frame.start, '02b'))
            if frame.op != (0b10 if x['reading'] else 0b01):
                problems.append('opcode %s' % format(frame.op, '02b'))
            if (frame.phy, frame.register) != (x['phy'], x['register']):
                problems.append('PHY %d register %d, model %d %d' % (frame.phy, frame.register, x['phy'],
                                                                   x['register']))
            if not x['reading'] and frame.turnaround != 0b10:
                problems.append('turnaround %s' % format(frame.turnaround, '02b'))
            if frame.data != x['data']:
                problems.append('data %04x, model %04x' % (frame.data, x['data']))
            if frame.other_edges:
                problems.append('%d MDC edges on the other bus during the frame' % frame.other_edges)
            if frame.unknown:
                problems.append('MDIO unknown at a rising edge')
            if t_start < x['start'] - card.REGISTER_LATENCY:
                problems.append('starts before its command at %d ps' % x['start'])
            report.check(not problems, '%s: %s' % (where, ', '.join(problems)))
    for bus, t_start, t_reset, bits in obs.mdio_cuts:
        ok = any(x['bus'] == bus and x['cut'] and x['start'] - card.REGISTER_LATENCY <= t_start
                 for x in model.mdio_transfers)
        report.check(ok, 'MDIO bus %s: frame from %d ps cut at %d ps after %d bits, but the model '
                     'cuts no transfer there' % (bus, t_start, t_reset, bits))

    for bus in 'ap':
        if not report.check(bus in obs.mdc, 'MDC %s: no timing line' % bus):
            continue
        edges, shortest, where = obs.mdc[bus]
        limits = ((MDC_PERIOD, 'period'), (MDC_HIGH, 'high time'), (MDC_LOW, 'low time'))
        for (limit, name), value, t in zip(limits, shortest, where):
            if value < 0:
                report.notes.append('MDC %s: no %s measured (%d rising edges)' % (bus, name, edges))
                continue
            report.check(value >= limit, 'MDC %s: %s of %.2f ns at %d ps, clause 22 asks for %d ns'
                         % (bus, name, value / NS, t, limit // NS))
        if not report.check(bus in obs.mdc_frame, 'MDC %s: no timing line for frames' % bus):
            continue
        value, t = obs.mdc_frame[bus]
        if value < 0:
            report.notes.append('MDC %s: no frame on the bus' % bus)
        else:
            report.check(value >= MDC_PERIOD, 'MDC %s: period of %.2f ns inside a frame at %d ps, clause 22 '
                         'asks for %d ns' % (bus, value / NS, t, MDC_PERIOD // NS))

    report.check(len(obs.mdio_idle) == len(model.control_edges) + len(model.boards),
                 'management buses: %d control resets seen, the case has %d and %d board resets'
                 % (len(obs.mdio_idle), len(model.control_edges), len(model.boards)))
    for held, released, mdc_high, driven in obs.mdio_idle:
        report.check(mdc_high == 0, 'control reset at %d ps: MDC high in %d ctrl cycles of it after its high time'
                     % (held, mdc_high))
        if driven is None:
            report.notes.append('control reset at %d ps: MDIO drive not observed on this build' % held)
        else:
            report.check(driven == 0, 'control reset at %d ps: MDIO driven in %d ctrl cycles up to '
                         '1 us after it' % (held, driven))


# TESTBENCH ASSERTIONS

def check_assertions(stim, obs, report, model):
    irq = [words for name, words in obs.asserts if name == 'irq_registered']
    if report.check(len(irq) == 1, 'irq_registered: %d assertion lines' % len(irq)):
        words = irq[0]
        if words[0] == 'skipped':
            report.notes.append('irq_registered not run: %s' % ' '.join(words[1:]))
        else:
            report.check(words[0] == 'pass', 'irq_n is not IRQ_STATUS and IRQ_ENABLE one ctrl cycle late: '
                         '%s of %s cycles, first at %s ps' % (words[2], words[1], words[3]))
    for side, sym, messages in stim.windows:
        lines = [words for name, words in obs.asserts
                 if name == 'scrubwindow' and words[:2] == [side, str(sym)]]
        shown = ', '.join(' '.join(w[2:]) for w in lines) or 'no assertion line'
        report.check(len(lines) == 1 and lines[0][2] == 'pass',
                     'scrub window of %s %d: the case aims at %d messages between the report and the '
                     'scrub-clear unit, testbench %s' % (side, sym, messages, shown))
    for side in ('bid', 'ask'):
        lines = [words for name, words in obs.asserts if name == 'reportflags' and words[:1] == [side]]
        if not report.check(len(lines) == 1, 'reportflags %s: %d assertion lines' % (side, len(lines))):
            continue
        words = lines[0]
        if words[1] == 'skipped':
            report.notes.append('reportflags %s not run: %s' % (side, ' '.join(words[2:])))
            continue
        if not report.check(len(words) == 7, 'reportflags %s: line %r' % (side, ' '.join(words))):
            continue
        _, verdict, windows, results, missing, unclosed, first = words
        report.check(verdict == 'pass', 'double-bit reports on the %s side: %s of %s results in %s report '
                     'windows lack the double-bit flag (first at %s ps), %s windows never closed'
                     % (side, missing, results, windows, first, unclosed))
        # Every double-bit error found at the OPEN of an aborted message opens a window.
        aborted = sum(1 for _, _, s in model.abort_reports if s == side)
        report.check(int(windows) >= aborted, 'double-bit reports on the %s side: %s report windows, the '
                     'model has %d aborted messages that found one' % (side, windows, aborted))
    for side, sym, reported, taken, cleared, count in obs.scrubs:
        report.notes.append('scrub report %s %d at %d ps, taken at %d ps, cleared at %d ps, %d messages '
                            'between' % (side, sym, reported, taken, cleared, count))
    known = {'irq_registered', 'scrubwindow', 'reportflags'}
    for name, words in obs.asserts:
        report.check(name in known, 'unknown assertion %s' % name)

# LATENCY

def timed_messages(model, obs, stats):
    """(unit, first good copy of its last frame, time the target runs from, publication time)
    of every message held to the latency target. The target runs from the later of the last
    WebSocket byte of the first good copy of the message's last frame and that of every frame
    accepted ahead of it since the last core reset, its own earlier fragments included. A
    message with a frame right behind a gap is not held to it. A message whose last byte comes
    during the book sweep after a core reset is timed from the end of the sweep. One that comes
    while the core is held in reset is not held to the target."""
    # A publication that merges an earlier change found that change still in the card.
    by_version = {(sym, index): t for t, sym, index, merged in stats.get('matches', []) if not merged}
    pub_times = sorted(t for t, _ in obs.pubs)
    core = [(start, stop) for name, start, stop in obs.resets if name == 'core']

    # First good copies, and the latest of them up to each accepted frame
    first_copy = {}
    for f in model.frames:
        if f.good and f.received:
            key = (f.seq, f.payload)
            if key not in first_copy or f.last_websocket_byte() < first_copy[key].last_websocket_byte():
                first_copy[key] = f
    ready, latest, current = {}, None, None
    for epoch, f in model.accepted:
        end = first_copy[(f.seq, f.payload)].last_websocket_byte()
        latest = end if epoch != current else max(latest, end)
        current = epoch
        ready[id(f)] = latest
    behind_gap = {(end, epoch) for _, _, end, epoch in model.gap_history}

    out = []
    for unit in model.units:
        if unit.kind != 'message' or unit.symbol is None:
            continue
        if unit.size > LATENCY_BYTES:
            continue
        versions = model.versions[unit.symbol]
        index = next((i for i, v in enumerate(versions) if v.unit == unit.number
                      and v.kind in ('update', 'snapshot')), None)
        if index is None or (unit.symbol, index) not in by_version:
            continue
        t_pub = by_version[(unit.symbol, index)]
        frame = unit.frames[-1]
        if any((f.seq, unit.epoch) in behind_gap for f in unit.frames):
            continue
        first = first_copy[(frame.seq, frame.payload)]
        t_last = first.last_websocket_byte()
        if any(t < t_pub and t + IDLE_AFTER_DA > t_last for t in pub_times):
            continue
        if any(start <= t_last < stop for start, stop in core):
            continue
        t_from = max([ready[id(frame)]] + [stop + SWEEP_PS for _, stop in core
                                           if stop <= t_last < stop + SWEEP_PS])
        out.append((unit, first, t_from, t_pub))
    return out


def check_latency(model, obs, report, stats):
    worst = None
    sweep_ends = {stop + SWEEP_PS for name, _, stop in obs.resets if name == 'core'}
    for unit, first, t_from, t_pub in timed_messages(model, obs, stats):
        latency = t_pub - t_from
        worst = latency if worst is None else max(worst, latency)
        own = first.last_websocket_byte()
        if t_from == own:
            start = 'its last WebSocket byte'
        elif t_from in sweep_ends:
            start = 'the end of the sweep'
        else:
            start = 'a frame ahead of it, %.0f ns after its own last WebSocket byte' % ((t_from - own) / NS)
        frames = ' (%d frames)' % len(unit.frames) if len(unit.frames) > 1 else ''
        report.check(latency <= LATENCY_LIMIT, 'latency of seq %d%s: %.0f ns from %s'
                     % (unit.seq, frames, latency / NS, start))
    if worst is not None:
        report.notes.append('worst latency %.0f ns' % (worst / NS))


# VARIANTS

def variants(model):
    """Model runs in which a scrub found a double-bit error before the next OPEN did."""
    out = []
    for number, injection in enumerate(model.injections):
        if injection['weight'] < 2:
            continue
        start = next((u.number for u in model.units if u.time >= injection['time']), len(model.units))
        # The scrub-clear unit can come up to two messages after the report.
        for detect in range(start, len(model.units) + 1):
            for position in (detect, detect + 1, detect + 2):
                if position > len(model.units):
                    continue
                variant = {'scrub_clears': [(detect, injection['sym'], injection['side'], position)]}
                out.append((variant, 'double-bit error of injection %d found by a scrub before unit %d'
                            % (number, detect)))
    for unit, sym, side in model.abort_reports:
        for delay in (1, 2):
            out.append(({'abort_clear_delay': {unit: delay}}, 'scrub-clear unit of the aborted unit %d '
                        '%d units late' % (unit, delay)))
    return out


REPORT_DELAYS = (0, 1, 2, 3)


def report_delays(stim, obs, model, report):
    """With several aborted messages that found double-bit errors, each scrub-clear unit may
    come a few units late, depending on where the merge takes its report. The delays are
    searched one report at a time, twice over, keeping the others at their best so far."""
    best, delays = report, {}
    for _ in range(2):
        for unit, _, _ in model.abort_reports:
            for delay in REPORT_DELAYS:
                trial = dict(delays)
                trial[unit] = delay
                _, other = run_checks(stim, obs, {'abort_clear_delay': trial})
                if len(other.failures) < len(best.failures):
                    best, delays = other, trial
                if not best.failures:
                    return best, delay_text(delays)
    return best, delay_text(delays)


def delay_text(delays):
    late = ', '.join('%d by %d' % item for item in sorted(delays.items()) if item[1])
    return 'scrub-clear units of the aborted units %s late' % late if late else 'every scrub-clear unit at once'


# DOMAIN RESETS

def check_resets(model, obs, report):
    # Every reset the case asks for must show in the observation, and nothing may leave a
    # transmit port while tx is held.
    for domain in RESET_DOMAINS:
        asked = [r for r in model.resets if r[0] == domain]
        seen = [r for r in obs.resets if r[0] == domain]
        # A receive clock that stops or runs off frequency resets its domain as well.
        extra = domain in ('rx_a', 'rx_b') and any(p == domain[-1] for p, _, _
                                                   in model.clock_stops() + model.off_frequency())
        ok = len(seen) >= len(asked) if extra else len(seen) == len(asked)
        report.check(ok, '%s: %d resets seen, the case asks for %d' % (domain, len(seen), len(asked)))
    check_control_resets(model, obs, report)
    for _, start, stop in (r for r in obs.resets if r[0] == 'tx'):
        sent = [t for t, _ in obs.pubs] + [t for _, t, _ in obs.reqs]
        inside = [t for t in sent if start + TX_CUT_SLACK < t < stop]
        report.check(not inside, 'frame sent at %s ps while tx was held in reset from %d to %d ps'
                     % (inside[:1], start, stop))


def check_control_resets(model, obs, report):
    # The testbench starts a queued transaction on a 10 ns step, so the edge can be up to
    # that much later than the model places it, and either cycle count is accepted.
    ctrl = model.stim.periods['osc']
    # A board reset holds ctrl as well, but that is not a control reset.
    boards = [(held, released + card.BOARD_CORE_RELEASE) for held, released in model.boards]
    seen = [(start, stop) for name, start, stop in obs.resets
            if name == 'ctrl' and not any(held <= start <= until for held, until in boards)]
    edges = model.control_edges
    report.check(len(seen) == len(edges), 'ctrl: %d resets seen, the case asks for %d'
                 % (len(seen), len(edges)))
    for edge, (start, stop) in zip(edges, seen):
        # Count the ctrl edges from spi_cs_n rising up to the first one with the reset held.
        cycles = [math.ceil((start - edge - slip) / ctrl) for slip in (0, SPI_STEP)]
        length = round((stop - start) / ctrl)
        report.check(any(card.CONTROL_RESET_FIRST <= c <= card.CONTROL_RESET_LAST for c in cycles)
                     and length == card.CONTROL_RESET_CYCLES,
                     'ctrl reset after the edge at %d ps held from cycle %s for %d cycles, '
                     'specification %d to %d for %d' % (edge, '/'.join(map(str, sorted(set(cycles)))),
                                                        length, card.CONTROL_RESET_FIRST,
                                                        card.CONTROL_RESET_LAST,
                                                        card.CONTROL_RESET_CYCLES))


def run_checks(stim, obs, variant=None):
    transmitted = [('p', t, data) for t, data in obs.pubs] + obs.reqs
    model = card.simulate(stim, obs.sent, variant, obs.resets, transmitted)
    report = Report()
    stats = {}
    report.check(len(obs.sent) == len(stim.frames),
                 '%d frames sent, the case has %d' % (len(obs.sent), len(stim.frames)))
    check_sent(stim, obs, report)
    check_commits(model, obs, report)
    check_publications(model, obs, report, stats)
    check_requests(model, obs, report, stim.end or 0)
    check_registers(model, obs, report)
    check_latency(model, obs, report, stats)
    check_resets(model, obs, report)
    check_phy_pins(model, obs, report)
    check_irq(model, obs, stim.end or 0, report)
    check_mdio(model, obs, report)
    check_assertions(stim, obs, report, model)
    return model, report


def check(case_dir, obs_path):
    stim = load_stimulus(os.path.join(case_dir, 'stim.txt'))
    obs = load_observation(obs_path)
    model, report = run_checks(stim, obs)
    doubles = any(i['weight'] >= 2 for i in model.injections) or model.abort_reports
    if report.failures and len(model.abort_reports) > 1:
        best, text = report_delays(stim, obs, model, report)
        if not best.failures:
            best.notes.append('outcome taken: ' + text)
            return best
    if report.failures and doubles:
        best, text = report, None
        for variant, label in variants(model):
            _, other = run_checks(stim, obs, variant)
            if len(other.failures) < len(best.failures):
                best, text = other, label
            if not other.failures:
                break
        if text:
            best.notes.append('outcome taken: ' + text)
        return best
    if doubles:
        report.notes.append('outcome taken: every double-bit error found at an OPEN')
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m fhmodel.check')
    parser.add_argument('case')
    parser.add_argument('obs')
    parser.add_argument('--quiet', action='store_true')
    args = parser.parse_args(argv)
    try:
        report = check(args.case, args.obs)
    except (OSError, FormatError) as error:
        print('error: %s' % error)
        print('0 passed, 1 failed')
        return 1
    for text in report.failures[:50]:
        print('FAIL ' + text)
    if len(report.failures) > 50:
        print('... %d more failures' % (len(report.failures) - 50))
    if not args.quiet:
        for text in report.notes:
            print('note: ' + text)
    print('%d passed, %d failed' % (report.passed, len(report.failures)))
    return 1 if report.failures else 0


if __name__ == '__main__':
    sys.exit(main())
