import itertools
import math

NS = 1000
US = 1000 * NS

# IRQ_STATUS BITS
GAP, DOUBLE_ERROR, CLOCK_LOST, LINK_CHANGE = 0, 1, 2, 3
BITS = (GAP, DOUBLE_ERROR, CLOCK_LOST, LINK_CHANGE)

# WINDOWS
# The model places an event at its own time, and the card sets the bit somewhere in a
# window around it. A window covers the model's placement error, the crossing into ctrl
# and the registered irq_n.
GAP_LEAD = 2 * US
GAP_SLACK = 4 * US
UNIT_LEAD = 1 * US                 # a message's OPEN and result against the model's unit time
UNIT_SLACK = 12 * US
CLOCK_SLACK = 2 * US               # 16 quiet ctrl cycles, then clock good falls
FREQUENCY_SLACK = 5 * US           # the monitor window that first holds the new period ends
LINK_SLACK = 14 * US               # the in-band status waits for the end of a frame
RETURN_SLACK = 14 * US             # two good 64-cycle windows, the receive reset, the in-band status
RESET_LEAD = 1 * US                # a CONTROL write against the model's effect time
RESET_SLACK = 2 * US
POWER_ON_SLACK = 20 * US           # links come up once their clocks are found good
WRITE_WINDOW = 1 * US              # IRQ_STATUS and IRQ_ENABLE writes against their effect time


def link_events(card):
    """Link changes as the card sees them: in-band status, clock good and receive reset."""
    stim = card.stim
    out = []
    stops = card.clock_stops()
    off = card.off_frequency()
    boards = [released for _, released in card.boards]
    for port in 'ab':
        if abs(stim.periods[port] - 8000) > 80:
            continue
        domain = 'rx_' + port
        links = sorted((t, up) for p, t, up in stim.links if p == port)

        def inband(t):
            state = True
            for when, up in links:
                if when <= t:
                    state = up
            return state

        def running(t):
            return not any(p == port and start <= t < stop for p, start, stop in stops + off)

        for t in [0] + boards:
            if inband(t) and running(t):
                out.append((LINK_CHANGE, t, t + POWER_ON_SLACK, True))
        for t, up in links:
            if running(t) and not card.in_reset(domain, t) and up != inband(t - 1):
                out.append((LINK_CHANGE, t, t + LINK_SLACK, True))
        for p, start, stop in stops:
            if p != port:
                continue
            out.append((CLOCK_LOST, start, start + CLOCK_SLACK, True))
            if inband(start) and not card.in_reset(domain, start):
                out.append((LINK_CHANGE, start, start + CLOCK_SLACK, True))
            if stop != math.inf and inband(stop):
                out.append((LINK_CHANGE, stop, stop + RETURN_SLACK, True))
        for p, start, stop in off:
            if p != port:
                continue
            out.append((CLOCK_LOST, start, start + FREQUENCY_SLACK, True))
            if inband(start) and not card.in_reset(domain, start):
                out.append((LINK_CHANGE, start, start + FREQUENCY_SLACK, True))
            if stop != math.inf and inband(stop):
                out.append((LINK_CHANGE, stop, stop + RETURN_SLACK, True))
        for name, start, stop in card.resets:
            if name != domain:
                continue
            if inband(start) and running(start):
                out.append((LINK_CHANGE, start - RESET_LEAD, start + RESET_SLACK, True))
            if stop is not None and inband(stop) and running(stop):
                out.append((LINK_CHANGE, stop - RESET_LEAD, stop + RESET_SLACK, True))
    if abs(stim.periods['p'] - 8000) <= 80:
        links = sorted((t, up) for p, t, up in stim.links if p == 'p')
        state = True
        out.append((LINK_CHANGE, 0, POWER_ON_SLACK, True))
        for released in boards:
            up_then = [up for when, up in links if when <= released]
            if not up_then or up_then[-1]:
                out.append((LINK_CHANGE, released, released + POWER_ON_SLACK, True))
        for t, up in links:
            if up != state:
                out.append((LINK_CHANGE, t, t + LINK_SLACK, True))
            state = up
    return out


def events(card):
    if getattr(card, 'all_irq_events', None) is None:
        card.all_irq_events = card.irq_events + link_events(card)
    return card.all_irq_events


def clears(card, bit):
    return [(t - WRITE_WINDOW, t + WRITE_WINDOW) for t, ones, _ in card.irq_writes
            if ones is not None and ones >> bit & 1]


def status_bit(card, bit, t):
    """IRQ_STATUS bit at t: 0, 1, or None where the card may show either."""
    windows = clears(card, bit)
    if any(lo <= t <= hi for lo, hi in windows):
        return None
    before = [w for w in windows if w[1] < t]
    clear_lo, clear_hi = max(before, key=lambda w: w[1]) if before else (-math.inf, -math.inf)
    mine = [e for e in events(card) if e[0] == bit]
    if any(sure and lo > clear_hi and hi < t for _, lo, hi, sure in mine):
        return 1
    if any(lo <= t and hi >= clear_lo for _, lo, hi, _ in mine):
        return None
    return 0


def enable_bit(card, bit, t):
    value = 0
    for when, _, enable in card.irq_writes:
        if enable is None:
            continue
        new = enable >> bit & 1
        if when + WRITE_WINDOW < t:
            value = new
        elif when - WRITE_WINDOW <= t and new != value:
            return None
    return value


def status_values(card, t):
    """Every value IRQ_STATUS may read at t."""
    bits = [status_bit(card, bit, t) for bit in BITS]
    choices = [(0, 1) if b is None else (b,) for b in bits]
    return {sum(v << i for i, v in enumerate(combo)) for combo in itertools.product(*choices)}


def irq_level(card, t):
    """irq_n at t: 1 with no enabled status bit set, 0 with one, None where either may show."""
    unknown = False
    for bit in BITS:
        status, enable = status_bit(card, bit, t), enable_bit(card, bit, t)
        if status == 1 and enable == 1:
            return 0
        if status != 0 and enable != 0:
            unknown = True
    return None if unknown else 1


def boundaries(card):
    moments = set()
    for _, lo, hi, _ in events(card):
        moments.update((lo, hi))
    for t, _, _ in card.irq_writes:
        moments.update((t - WRITE_WINDOW, t + WRITE_WINDOW))
    return moments


def irq_segments(card, end):
    """(start, stop, level) over [0, end], level None where irq_n may change."""
    moments = sorted({0, end} | {m for m in boundaries(card) if 0 < m < end})
    out = []
    for a, b in zip(moments, moments[1:]):
        level = irq_level(card, (a + b) / 2)
        if out and out[-1][2] == level:
            out[-1] = (out[-1][0], b, level)
        else:
            out.append((a, b, level))
    return out
