class FormatError(Exception):
    pass


class Stimulus:
    def __init__(self):
        self.periods = {'a': 8000, 'b': 8000, 'p': 8000, 'osc': 40000}
        self.spi = []             # (t, 'w'|'r', addr, data)
        self.spi_gaps = {}        # index in spi -> ps from the previous spi_cs_n rise
        self.spi_bytes = {}       # index in spi -> bytes of a transaction cut short
        self.next_gap = None
        self.next_bytes = None
        self.windows = []         # (side, sym, messages): scrub reports the case aims at
        self.frames = []          # (port, t, bytes)
        self.links = []           # (port, t, up)
        self.clocks = []          # (port, t, running)
        self.rates = []           # (port, t, period): the receive clock's period from t on
        self.boards = []          # (t, ps): board_rst_n held low from t for ps
        self.holds = []           # (port, t): frames wait for the port's receive reset
        self.end = None
        self.comments = []

    # BUILDING

    def period(self, port, ps):
        self.periods[port] = ps

    def write(self, t, addr, data):
        self.take_gap()
        self.spi.append((t, 'w', addr, data & 0xFFFFFFFF))

    def read(self, t, addr):
        self.take_gap()
        self.spi.append((t, 'r', addr, None))

    def spi_gap(self, ps):
        """The next SPI transaction waits this long after the previous one ends."""
        self.next_gap = int(ps)

    def cut_short(self, count):
        """The next SPI transaction ends after this many bytes."""
        self.next_bytes = int(count)

    def take_gap(self):
        if self.next_gap is not None:
            self.spi_gaps[len(self.spi)] = self.next_gap
            self.next_gap = None
        if self.next_bytes is not None:
            self.spi_bytes[len(self.spi)] = self.next_bytes
            self.next_bytes = None

    def scrub_window(self, side, sym, messages):
        self.windows.append((side, int(sym), int(messages)))

    def frame(self, port, t, data):
        self.frames.append((port, int(t), bytes(data)))
        return len(self.frames) - 1

    def link(self, port, t, up):
        self.links.append((port, int(t), up))

    def clock(self, port, t, running):
        self.clocks.append((port, int(t), running))

    def clock_period(self, port, t, ps):
        self.rates.append((port, int(t), int(ps)))

    def board_reset(self, t, ps):
        self.boards.append((int(t), int(ps)))

    def hold(self, port, t):
        self.holds.append((port, int(t)))

    # TEXT

    def lines(self):
        out = ['# ' + c for c in self.comments]
        for port in ('a', 'b', 'p', 'osc'):
            out.append('period %s %d' % (port, self.periods[port]))
        events = []
        for order, (t, kind, addr, data) in enumerate(self.spi):
            text = 'spi %d w %04x %08x' % (t, addr, data) if kind == 'w' else 'spi %d r %04x' % (t, addr)
            if order in self.spi_bytes:
                text = 'spibytes %d\n%s' % (self.spi_bytes[order], text)
            if order in self.spi_gaps:
                text = 'spigap %d\n%s' % (self.spi_gaps[order], text)
            events.append((t, 0, order, text))
        for order, (port, t, up) in enumerate(self.links):
            events.append((t, 1, order, 'link %s %d %s' % (port, t, 'up' if up else 'down')))
        for order, (port, t, running) in enumerate(self.clocks):
            events.append((t, 2, order, 'clock %s %d %s' % (port, t, 'run' if running else 'stop')))
        for order, (port, t, ps) in enumerate(self.rates):
            events.append((t, 2, len(self.clocks) + order, 'clock %s %d %d' % (port, t, ps)))
        for order, (t, ps) in enumerate(self.boards):
            events.append((t, 5, order, 'board %d %d' % (t, ps)))
        for order, (port, t) in enumerate(self.holds):
            events.append((t, 3, order, 'hold %s %d' % (port, t)))
        for order, (port, t, data) in enumerate(self.frames):
            events.append((t, 4, order, 'frame %s %d %s' % (port, t, data.hex())))
        # SPI lines keep their own order, since a queued transaction follows the one before it.
        spi = [e for e in events if e[1] == 0]
        rest = sorted((e for e in events if e[1] != 0), key=lambda e: (e[0], e[1], e[2]))
        merged = []
        while spi or rest:
            if rest and (not spi or rest[0][0] < spi[0][0]):
                merged.append(rest.pop(0))
            else:
                merged.append(spi.pop(0))
        out += [e[3] for e in merged]
        out += ['scrubwindow %s %d %d' % window for window in self.windows]
        if self.end is not None:
            out.append('end %d' % self.end)
        return out

    def save(self, path):
        with open(path, 'w') as handle:
            handle.write('\n'.join(self.lines()) + '\n')


RESET_DOMAINS = ('rx_a', 'rx_b', 'core', 'tx')


def words(line):
    return line.split('#', 1)[0].split()


def load_stimulus(path):
    stim = Stimulus()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            part = words(line)
            if not part:
                continue
            try:
                parse_stim_line(stim, part)
            except (ValueError, IndexError, KeyError) as error:
                raise FormatError('%s:%d: %s' % (path, number, error))
    if stim.next_gap is not None:
        raise FormatError('%s: spigap with no SPI line after it' % path)
    if stim.next_bytes is not None:
        raise FormatError('%s: spibytes with no SPI line after it' % path)
    return stim


def parse_stim_line(stim, part):
    kind = part[0]
    if kind == 'period' and len(part) == 3 and part[1] in stim.periods:
        stim.period(part[1], int(part[2]))
    elif kind == 'spi' and len(part) == 5 and part[2] == 'w':
        stim.write(int(part[1]), int(part[3], 16), int(part[4], 16))
    elif kind == 'spi' and len(part) == 4 and part[2] == 'r':
        stim.read(int(part[1]), int(part[3], 16))
    elif kind == 'spigap' and len(part) == 2 and stim.next_gap is None and int(part[1]) >= 0:
        stim.spi_gap(int(part[1]))
    elif kind == 'spibytes' and len(part) == 2 and stim.next_bytes is None and 1 <= int(part[1]) <= 14:
        stim.cut_short(int(part[1]))
    elif kind == 'scrubwindow' and len(part) == 4 and part[1] in ('bid', 'ask'):
        stim.scrub_window(part[1], int(part[2]), int(part[3]))
    elif kind == 'frame' and len(part) == 4 and part[1] in 'ab':
        stim.frame(part[1], int(part[2]), bytes.fromhex(part[3]))
    elif kind == 'link' and len(part) == 4 and part[1] in ('a', 'b', 'p') and part[3] in ('up', 'down'):
        stim.link(part[1], int(part[2]), part[3] == 'up')
    elif kind == 'clock' and len(part) == 4 and part[1] in 'ab' and part[3] in ('run', 'stop'):
        stim.clock(part[1], int(part[2]), part[3] == 'run')
    elif kind == 'clock' and len(part) == 4 and part[1] in 'ab' and int(part[3]) > 0:
        stim.clock_period(part[1], int(part[2]), int(part[3]))
    elif kind == 'board' and len(part) == 3 and int(part[2]) > 0:
        stim.board_reset(int(part[1]), int(part[2]))
    elif kind == 'hold' and len(part) == 3 and part[1] in ('a', 'b'):
        stim.hold(part[1], int(part[2]))
    elif kind == 'end' and len(part) == 2:
        stim.end = int(part[1])
    else:
        raise ValueError('unknown command %r' % ' '.join(part))


# OBSERVATION FILE

class Observation:
    def __init__(self):
        self.sent = {}            # frame index -> (port, t, period)
        self.pubs = []            # (t, bytes)
        self.reqs = []            # (port, t, bytes)
        self.commits = {'bid': [], 'ask': []}     # (t, sym, [25 words])
        self.regs = []            # (t, addr, status, data)
        self.write_errors = []    # (t, addr, status)
        self.resets = []          # (domain, first cycle held, first cycle released)
        self.pins = []            # (name, t, level)
        self.mdio = []            # (bus, t_start, t_end, fields) of whole frames
        self.mdio_cuts = []       # (bus, t_start, t_reset, bits)
        self.mdc = {}             # bus -> (rising edges, (shortest period, high, low), (their times))
        self.mdc_frame = {}       # bus -> (shortest MDC period inside a frame, its time)
        self.mdio_idle = []       # (t_held, t_released, cycles with MDC high, cycles with MDIO driven or None)
        self.scrubs = []          # (side, sym, t_report, t_taken, t_clear, messages)
        self.asserts = []         # (name, words)


PINS = ('irq_n', 'phy_a_rst_n', 'phy_b_rst_n', 'phy_p_rst_n')


class MdioFrame:
    """Fields of a management frame as the bus carried it."""

    def __init__(self, words):
        self.start = int(words[0], 2)
        self.op = int(words[1], 2)
        self.phy = int(words[2])
        self.register = int(words[3])
        self.turnaround = int(words[4], 2)
        self.data = int(words[5], 16)
        self.other_edges = int(words[6])
        self.unknown = int(words[7])


def number(text):
    return int(text, 0) if text.lower().startswith('0x') else int(text)


def load_observation(path):
    obs = Observation()
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            part = words(line)
            if not part:
                continue
            try:
                kind = part[0]
                if kind == 'sent' and len(part) == 5 and part[1] in ('a', 'b'):
                    obs.sent[int(part[2])] = (part[1], int(part[3]), int(part[4]))
                elif kind == 'pub' and len(part) == 3:
                    obs.pubs.append((int(part[1]), bytes.fromhex(part[2])))
                elif kind == 'req' and len(part) == 4 and part[1] in ('a', 'b'):
                    obs.reqs.append((part[1], int(part[2]), bytes.fromhex(part[3])))
                elif kind == 'commit' and len(part) == 29 and part[1] in ('bid', 'ask'):
                    obs.commits[part[1]].append((int(part[2]), number(part[3]),
                                                 [int(w, 16) for w in part[4:]]))
                elif kind == 'reset' and len(part) == 4 and part[1] in RESET_DOMAINS + ('ctrl',):
                    obs.resets.append((part[1], int(part[2]), int(part[3])))
                elif kind == 'reg' and len(part) == 5 and part[4] == 'write':
                    obs.write_errors.append((int(part[1]), int(part[2], 16), int(part[3], 16)))
                elif kind == 'reg' and len(part) == 5:
                    obs.regs.append((int(part[1]), int(part[2], 16), int(part[3], 16), int(part[4], 16)))
                elif kind == 'pin' and len(part) == 4 and part[1] in PINS and part[3] in ('0', '1'):
                    obs.pins.append((part[1], int(part[2]), int(part[3])))
                elif kind == 'mdio' and len(part) == 6 and part[1] in 'ap' and part[4] == 'cut':
                    obs.mdio_cuts.append((part[1], int(part[2]), int(part[3]), int(part[5])))
                elif kind == 'mdio' and len(part) == 12 and part[1] in 'ap':
                    obs.mdio.append((part[1], int(part[2]), int(part[3]), MdioFrame(part[4:])))
                elif kind == 'mdc' and len(part) == 9 and part[1] in 'ap':
                    values = [int(p) for p in part[2:]]
                    obs.mdc[part[1]] = (values[0], values[1::2], values[2::2])
                elif kind == 'mdcframe' and len(part) == 4 and part[1] in 'ap':
                    obs.mdc_frame[part[1]] = (int(part[2]), int(part[3]))
                elif kind == 'mdioidle' and len(part) == 5:
                    obs.mdio_idle.append((int(part[1]), int(part[2]), int(part[3]),
                                          None if part[4] == '-' else int(part[4])))
                elif kind == 'scrub' and len(part) == 7 and part[1] in ('bid', 'ask'):
                    obs.scrubs.append((part[1],) + tuple(int(p) for p in part[2:]))
                elif kind == 'assert' and len(part) >= 3:
                    obs.asserts.append((part[1], part[2:]))
                else:
                    raise ValueError('unknown line')
            except ValueError as error:
                raise FormatError('%s:%d: %s: %s' % (path, line_number, error, line.strip()[:80]))
    return obs
