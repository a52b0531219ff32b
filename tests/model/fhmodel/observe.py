import argparse
import os
import sys

from . import card, interrupts, publish
from .stim import RESET_DOMAINS, load_stimulus

US = card.US
NS = card.NS
BYTE_PS = 8000
BUILD_DELAY = 900 * NS
REQUEST_DELAY = 2 * US
MDC_PS = 400 * NS


def publications(model):
    """Publish port timing: one frame per 166 byte times, changes merged while queued."""
    changes = sorted(((v.time, sym, i) for sym, vs in model.versions.items()
                      for i, v in enumerate(vs)), key=lambda c: (c[0], c[2]))
    queue, pending, last = [], {}, {}
    out = []
    free = 0
    position = 0
    counter = 0
    while position < len(changes) or queue:
        next_change = changes[position][0] if position < len(changes) else None
        start = max(free, queue[0][0] + BUILD_DELAY) if queue else None
        if start is None or (next_change is not None and next_change <= start):
            t, sym, index = changes[position]
            position += 1
            if sym not in pending:
                queue.append((t, sym))
            pending[sym] = index
            continue
        held = tx_release(model, start)
        if held != start:
            free = held
            continue
        _, sym = queue.pop(0)
        index = pending.pop(sym)
        versions = model.versions[sym]
        previous = last.get(sym, -1)
        if previous >= 0 and versions[previous].epoch != versions[index].epoch:
            previous = min(i for i, v in enumerate(versions) if v.epoch == versions[index].epoch) - 1
        merged = versions[previous + 1:index + 1]
        flags = publish.flag_word(versions[index].record, any(v.snapshot for v in merged),
                                  any(v.corrected for v in merged), any(v.rejected for v in merged))
        payload = publish.publish_payload(sym, flags, index - previous - 1, versions[index].record,
                                          counter)
        out.append((start, publish.publish_frame(model.regs, payload, counter)))
        counter += 1
        last[sym] = index
        free = start + publish.FRAME_BYTE_TIMES * BYTE_PS
    return out


def tx_release(model, t):
    """The first time from t on at which tx is not held in reset."""
    for start, stop in model.reset_spans('tx'):
        if start <= t < stop:
            return stop
    return t


def requests(model, end):
    """Snapshot requests: one as soon as the map turns non-empty, then one per interval."""
    history = model.stale_history
    interval = model.regs.get(card.config.ARBITER + 1, 75000) * card.CORE_PS
    core = [(start, stop) for name, start, stop in model.resets if name == 'core']
    moments = sorted({h for h, _, _ in history} | {t for r in core for t in r if t is not None})
    out = []
    counter, turn, epoch = 1, 'a', 0
    due = None
    for k, moment in enumerate(moments):
        following = moments[k + 1] if k + 1 < len(moments) else end
        stale = [s for h, _, s in history if h <= moment][-1]
        if not stale or model.in_reset('core', moment):
            due = None
            continue
        resets = sum(1 for start, _ in core if start <= moment)
        if resets != epoch:
            counter, turn, epoch = 1, 'a', resets
        if due is None:
            due = moment + REQUEST_DELAY
        while due < min(following, end):
            ports = [p for p in 'ab' if model.port_up(p, due)]
            if not ports:
                due += US
                continue
            if tx_release(model, due) != due:
                due = tx_release(model, due)
                continue
            port = turn if turn in ports else ports[0]
            turn = 'b' if port == 'a' else 'a'
            gap = [g for g in model.gap_history if g[0] <= due and g[3] == model.epoch]
            payload = publish.request_payload(stale, counter, gap[-1][1:3] if gap else (0, 0))
            out.append((port, due, publish.request_frame(model.regs, payload, counter & 0xFFFF)))
            counter += 1
            due += interval
    return out


def lines(case_dir):
    stim = load_stimulus(os.path.join(case_dir, 'stim.txt'))
    model = card.simulate(stim)
    out = []
    for frame in model.frames:
        out.append('sent %s %d %d %d' % (frame.port, frame.index, frame.t_first, frame.period))
    for domain in RESET_DOMAINS:
        for start, stop in model.reset_spans(domain):
            out.append('reset %s %d %d' % (domain, start, stop))
    ctrl = stim.periods['osc']
    for edge in model.control_edges:
        start = edge + card.CONTROL_RESET_FIRST * ctrl
        out.append('reset ctrl %d %d' % (start, start + card.CONTROL_RESET_CYCLES * ctrl))
    for held, released in model.boards:
        out.append('reset ctrl %d %d' % (held, released + card.CONTROL_RESET_FIRST * ctrl))
    for side in ('bid', 'ask'):
        for commit in model.commits[side]:
            words = ['%018x' % ((p << 32) | q) for p, q in commit.words]
            out.append('commit %s %d %d %s' % (side, commit.time, commit.sym, ' '.join(words)))
    pubs = publications(model)
    reqs = requests(model, stim.end or 0)
    for t, data in pubs:
        out.append('pub %d %s' % (t, data.hex()))
    for port, t, data in reqs:
        out.append('req %s %d %s' % (port, t, data.hex()))

    # The transmit counters follow the frames above.
    model = card.simulate(stim, transmitted=[('p', t, data) for t, data in pubs] + reqs)
    values = []
    for start, addr, expect, status in model.reads:
        if isinstance(expect, card.Unchanged):
            value = values[expect.index]
        else:
            value = min(expect) if expect else 0
        values.append(value)
        out.append('reg %d %04x %02x %08x' % (start + 25 * US, addr, status, value))
    for start, addr, status in model.write_status:
        if status:
            out.append('reg %d %04x %02x write' % (start + 25 * US, addr, status))
    return out + probes(model, stim)


def probes(model, stim):
    """The status pins, the management buses and the testbench's own assertions."""
    out = pins(model, stim.end or 0) + management(model)
    out.append('assert irq_registered pass 1000 0 -1')
    for side in ('bid', 'ask'):
        windows = sum(1 for _, _, s in model.abort_reports if s == side)
        out.append('assert reportflags %s pass %d %d 0 0 -1' % (side, windows, windows))
    for side, sym, messages in stim.windows:
        out.append('assert scrubwindow %s %d pass %d' % (side, sym, messages))
    return out


def pins(model, end):
    out = []
    level = 1
    out.append('pin irq_n 0 1')
    for start, _, value in interrupts.irq_segments(model, end):
        if value is not None and value != level:
            out.append('pin irq_n %d %d' % (start, value))
            level = value
    for phy, name in enumerate(('phy_a_rst_n', 'phy_b_rst_n', 'phy_p_rst_n')):
        level = None
        for t, control in model.control_history:
            value = 0 if control >> (card.PHY_RESET_BIT + phy) & 1 else 1
            if value != level:
                out.append('pin %s %d %d' % (name, t, value))
                level = value
    return out


def management(model):
    out = []
    for x in model.mdio_transfers:
        if x['cut']:
            continue
        op = '10' if x['reading'] else '01'
        answered = not x['reading'] or card.PHYS.get((x['bus'], x['phy'])) is not None
        out.append('mdio %s %d %d 01 %s %d %d %s %04x 0 0' % (x['bus'], x['start'], x['start'] + 64 * MDC_PS,
                                                              op, x['phy'], x['register'],
                                                              '10' if answered else '11', x['data']))
    for bus in 'ap':
        out.append('mdc %s 100 %d 0 %d 0 %d 0' % (bus, MDC_PS, MDC_PS // 2, MDC_PS // 2))
        out.append('mdcframe %s %d 0' % (bus, MDC_PS))
    ctrl = model.stim.periods['osc']
    for edge in model.control_edges:
        start = edge + card.CONTROL_RESET_FIRST * ctrl
        out.append('mdioidle %d %d 0 0' % (start, start + card.CONTROL_RESET_CYCLES * ctrl))
    for held, released in model.boards:
        out.append('mdioidle %d %d 0 0' % (held, released + card.CONTROL_RESET_FIRST * ctrl))
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m fhmodel.observe')
    parser.add_argument('case')
    args = parser.parse_args(argv)
    sys.stdout.write('\n'.join(lines(args.case)) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
