import math

from . import book, config, interrupts, message, numbers, wire
from .message import Lane
from .stim import FormatError

NS = 1000
US = 1000 * NS

NUM_SYMBOLS = 512
NUM_LANES = 4
CORE_PS = 13333
SWEEP_CYCLES = 512                         # book sweep after a core reset
SCRUB_PERIOD = 64                          # core cycles from one scrub to the next

# SPI timing of the testbench: SCK at 5 MHz, 100 ns from chip select to the first bit and
# from the last bit to its release, and 400 ns between transactions unless a spigap line
# asks for a longer wait.
SCK_PS = 200_000
SPI_BYTES = 14
SPI_LEAD = 100 * NS
SPI_TAIL = 100 * NS
SPI_IDLE = 400 * NS
SPI_GAP = SPI_TAIL + SPI_IDLE
REGISTER_LATENCY = 500 * NS
ISSUE_BYTES = {'r': 3, 'w': 7}            # a read is issued after byte 2 and a write after byte 6

# CONTROL RESET
# A transaction that starts fewer than 18 ctrl cycles after the spi_cs_n edge that ended the
# CONTROL write is ignored, and one from 24 cycles on is served. The testbench pulls MISO
# up, so an ignored transaction reads all ones, status byte included.
CONTROL_MASK = 0x70F
CONTROL_RESET_BIT = 4
IGNORED_CYCLES = 18
SERVED_CYCLES = 24
CONTROL_RESET_FIRST = 5
CONTROL_RESET_LAST = 7
CONTROL_RESET_CYCLES = 16
CONTROL_RESET_END = CONTROL_RESET_LAST + CONTROL_RESET_CYCLES
IGNORED_STATUS = 0xFF
IGNORED_DATA = 0xFFFFFFFF

# MDIO
# A transfer takes 65 MDC periods of 10 ctrl cycles. The testbench holds a clause 22 PHY at
# address 1 (PHY A) and 2 (PHY B) on the feed bus and at 3 (PHY P) on the publish bus. An
# absent PHY, or one held in reset, leaves the line to its pull-up, so a read returns all
# ones. Register r of the PHY at address n resets to n << 12 | 0x0C00 | r.
MDIO_CMD = 0x0008
MDIO_STATUS = 0x0009
MDIO_CYCLES = 768           # 64 MDC periods of 12 control cycles
MDIO_ABSENT = 0xFFFF
PHYS = {('a', 1): 0, ('a', 2): 1, ('p', 3): 2}
PHY_RESET_BIT = 8                          # CONTROL bits 8 to 10 hold PHYs A, B and P in reset
STATUS = 0x0003
CLOCK_COUNT = 0x0004
IRQ_STATUS = 0x000A
IRQ_ENABLE = 0x000B

# TRANSMIT COUNTERS
# SENT_P, SENT_A and SENT_B count the frames the testbench saw end on their port since the
# last tx reset, and CUT the frames of all three ports that a tx reset cut short. A frame
# ending within TX_COUNT_SLACK of a read may be counted or not.
TX_SENT = {0x10: 'p', 0x11: 'a', 0x12: 'b'}
TX_CUT = 0x13
TX_BYTE_PS = 8000
TX_COUNT_SLACK = 1 * US
TX_CUT_BEFORE = 100 * NS
TX_CUT_AFTER = 500 * NS

# The host's first access waits until the control domain has left its power-on reset and
# the SPI target's guard time after it (Feed handler specification, Control reset). The
# wait is a whole number of 64-cycle scrub periods of the core clock, so that moving it
# keeps every frame at the same phase of the scrub walk.
FIRST_ACCESS = 3 * 64 * CORE_PS

# Feed port timing: the arbiter sees a frame's header and sequence number this long after
# byte 50 of the frame, and its status this long after the last FCS byte.
HEADER_BYTES = 50
PORT_LATENCY = 200 * NS

ID_VALUE = 0x46480001
ENTRY_WORDS = 8

MERGE_COUNTERS = ['APPLIED_UPDATES', 'APPLIED_SNAPSHOTS', 'NO_SYMBOL', 'UNKNOWN_SYMBOL',
                  'DISABLED_SYMBOL', 'OTHER_TYPE', 'REJECT_FINER', 'REJECT_RANGE',
                  'REJECT_EXPONENT', 'REJECT_SIGN', 'REJECT_EMPTY', 'REJECT_MALFORMED',
                  'REJECT_JSON', 'REJECT_BAD_LEVEL', 'REJECT_SYMBOL_TWICE', 'REJECT_LONG_SYMBOL',
                  'ABANDONED', 'BUFFER_FULL', 'GAP_MARKERS', 'SCRUB_CLEARS', 'LEVELS_APPLIED']
ARBITER_COUNTERS = ['ACCEPTED', 'DUPLICATES', 'GAPS', 'CONTROL_FRAMES', 'RSV_ERRORS',
                    'LENGTH_ERRORS', 'OPCODE_ERRORS', 'ORPHANS', 'BAD_HEADS', 'RETRIES',
                    'ABANDONED']
SIDE_COUNTERS = ['SETS', 'DELETES', 'DELETE_ABSENT', 'DROPPED', 'REFUSED', 'CORRECTED',
                 'DOUBLE_ERRORS', 'SCRUBS']
FEED_COUNTERS = ['FRAMES', 'FCS_ERRORS', 'FILTERED', 'OVERFLOWS', 'WRITTEN', 'ABORTED']

STATUS_COUNTER = {message.JSON: 'REJECT_JSON', message.BAD_LEVEL: 'REJECT_BAD_LEVEL',
                  message.SYMBOL_TWICE: 'REJECT_SYMBOL_TWICE',
                  message.LONG_SYMBOL: 'REJECT_LONG_SYMBOL', message.ABANDONED: 'ABANDONED',
                  message.BUFFER_FULL: 'BUFFER_FULL', message.OTHER_TYPE: 'OTHER_TYPE',
                  message.OK: 'NO_SYMBOL'}
NUMBER_COUNTER = {numbers.FINER: 'REJECT_FINER', numbers.RANGE: 'REJECT_RANGE',
                  numbers.EXPONENT: 'REJECT_EXPONENT', numbers.SIGN: 'REJECT_SIGN',
                  numbers.EMPTY: 'REJECT_EMPTY', numbers.MALFORMED: 'REJECT_MALFORMED'}

# BOARD RESET
# board_rst_n resets every domain and returns every register, table and counter to its
# power-on value. The core and transmit domains leave reset once ctrl sees the PLL lock
# again, and the receive domains once their clocks have been good for two whole monitor
# windows after the first, which still holds edges from before the reset. The host waits
# as after power-on before its next access.
BOARD_CORE_RELEASE = 1 * US
BOARD_RX_RELEASE = 10 * US

# CLOCK MONITORS
# CLOCK_COUNT at 0x0004 to 0x0007 counts the edges of rx_a, rx_b, tx and core in a window
# of 64 ctrl cycles. A window runs from the monitored edge that takes one gate toggle to
# the edge that takes the next, so it holds 64 ctrl periods of edges rounded down or up,
# and one more either way when a gate synchronizer takes its toggle an edge late at one
# end. The count is sampled 32 ctrl cycles after a toggle, before which the third
# monitored edge must have come, so a clock whose three periods reach 32 ctrl cycles
# (below about 2.4 MHz) is not compared. A read shows a window that began up to 160 ctrl
# cycles earlier, so a count is compared only 200 cycles after a change of the clock.
CLOCK_PORTS = ('a', 'b', 'tx', 'core')
MONITOR_WINDOW = 64
MONITOR_SAMPLE = 32
COUNT_SETTLE = 200
PLL_EDGES = {'tx': 320, 'core': 192}       # per window, from the oscillator
NOMINAL_RX_PS = 8000
RX_PPM_PS = 80                             # 1 % either way of the nominal receive period
CLOCK_RETURN = 10 * US                     # the window of the change, then two good ones

AB_GAP, AB_RSV, AB_LENGTH, AB_OPCODE, AB_NEW_MSG = 1, 2, 3, 4, 5
IDLE_MERGE = 5 * US                        # no unit for this long: the merge is idle


# RECORDS

class Record:
    """A symbol's record as the publisher holds it, without the per-change flags."""

    FIELDS = ('stale', 'crossed', 'bid_truncated', 'ask_truncated', 'seq', 'bid_count',
              'ask_count', 'bids', 'asks')

    def __init__(self, **values):
        for name in self.FIELDS:
            setattr(self, name, values[name])

    def key(self):
        return tuple(getattr(self, name) for name in self.FIELDS)

    def __eq__(self, other):
        return self.key() == other.key()

    def __repr__(self):
        return 'Record(%s)' % ', '.join('%s=%r' % (n, getattr(self, n)) for n in self.FIELDS)


class Version:
    """One record change: the record after it and what the change itself did."""

    def __init__(self, unit, epoch, record, time, snapshot=False, corrected=False, rejected=False,
                 corrected_optional=False, kind=''):
        self.unit = unit
        self.time = time
        self.epoch = epoch
        self.record = record
        self.snapshot = snapshot
        self.corrected = corrected
        self.corrected_optional = corrected_optional
        self.rejected = rejected
        self.kind = kind


class Commit:
    def __init__(self, unit, epoch, sym, words, time, injection=None):
        self.unit = unit
        self.time = time
        self.epoch = epoch
        self.sym = sym
        self.words = words        # 25 (price, quantity)
        self.injection = injection    # (word, mask) XORed into this write, if any


class FeedFrame:
    def __init__(self, index, port, data, t_first, period):
        self.index = index
        self.port = port
        self.data = data
        self.t_first = t_first
        self.period = period
        self.t_last = t_first + (len(data) - 1) * period
        self.t_header = t_first + HEADER_BYTES * period + PORT_LATENCY
        self.t_status = self.t_last + period + PORT_LATENCY
        self.datagram = wire.Datagram(data)
        self.aborted = False
        self.stall_at = None
        self.received = True
        self.seq = None
        self.payload = b''
        if self.datagram.error is None and len(self.datagram.payload) >= 8:
            self.payload = self.datagram.payload
            self.seq = int.from_bytes(self.payload[:8], 'big')

    @property
    def good(self):
        return self.datagram.fcs_ok and not self.aborted

    def last_websocket_byte(self):
        return self.t_first + (42 + len(self.payload) - 1) * self.period


class Unit:
    """A message or gap marker in message order."""

    def __init__(self, number, kind, seq, frames=(), result=None, outcome=''):
        self.number = number
        self.kind = kind
        self.seq = seq
        self.frames = list(frames)
        self.result = result
        self.outcome = outcome
        self.time = None
        self.symbol = None
        self.size = 0


# SPI SCHEDULE

def spi_schedule(stim):
    """Start and effect time of every SPI transaction, in file order."""
    out = []
    free = None
    for index, (t, kind, addr, data) in enumerate(stim.spi):
        start = t if free is None else max(t, free + stim.spi_gaps.get(index, SPI_IDLE))
        issue = start + SPI_LEAD + ISSUE_BYTES[kind] * 8 * SCK_PS
        out.append((start, issue + REGISTER_LATENCY, kind, addr, data))
        free = spi_end(start, stim.spi_bytes.get(index, SPI_BYTES))
    return out


def spi_end(start, count=SPI_BYTES):
    """Time at which spi_cs_n rises at the end of a transaction of count bytes."""
    return start + SPI_LEAD + count * 8 * SCK_PS + SPI_TAIL


def issued(stim, index):
    """Whether an SPI transaction lasts long enough to issue its access."""
    _, kind, _, _ = stim.spi[index]
    return stim.spi_bytes.get(index, SPI_BYTES) >= ISSUE_BYTES[kind]


def answered(stim, index):
    """Whether an SPI transaction reaches its status byte, which the testbench logs."""
    return stim.spi_bytes.get(index, SPI_BYTES) == SPI_BYTES


def control_resets(stim):
    """The spi_cs_n edges that start a control reset, and the SPI transactions it ignores."""
    ctrl = stim.periods['osc']
    edges, ignored = [], set()
    for index, (start, _, kind, addr, data) in enumerate(spi_schedule(stim)):
        if edges and start - edges[-1] < IGNORED_CYCLES * ctrl:
            ignored.add(index)
            continue
        if edges and start - edges[-1] < SERVED_CYCLES * ctrl:
            raise FormatError('SPI transaction %d starts %d ps after a control reset, where the '
                              'card may serve or ignore it' % (index, start - edges[-1]))
        if kind == 'w' and addr == config.CONTROL and data >> CONTROL_RESET_BIT & 1 and issued(stim, index):
            edges.append(spi_end(start, stim.spi_bytes.get(index, SPI_BYTES)))
    return edges, ignored


def board_spans(stim):
    """(held, released) of each board reset. No SPI transaction may overlap one or start
    before the first access that power-on allows after it."""
    spans = [(t, t + ps) for t, ps in sorted(stim.boards)]
    for index, (start, _, kind, _, _) in enumerate(spi_schedule(stim)):
        end = spi_end(start, stim.spi_bytes.get(index, SPI_BYTES))
        for held, released in spans:
            if start < released + FIRST_ACCESS and end > held:
                raise FormatError('SPI transaction %d at %d ps meets the board reset at %d ps'
                                  % (index, start, held))
    return spans


# THE CARD

class Unchanged:
    """A register the model does not follow, which must read as it did at an earlier read."""

    def __init__(self, index):
        self.index = index


class LateRead:
    """A read of IRQ_STATUS, worked out once the run has placed every event around it."""

    def __init__(self, t):
        self.t = t


class Card:
    def __init__(self, stim, sent=None, variant=None, resets=None, transmitted=None):
        self.stim = stim
        self.sent = sent or {}
        self.observed_resets = resets or []
        self.transmitted = transmitted
        self.control_edges, self.ignored = control_resets(stim)
        self.boards = board_spans(stim)
        self.mdio_transfers = []  # one dict per transfer, in order
        self.mdio_command = 0
        self.control_history = [(0, config.CONTROL_RESET)]   # (effect, CONTROL)
        self.phy_registers = [{} for _ in PHYS]
        self.irq_events = []      # (bit, earliest, latest, sure)
        self.irq_writes = []      # (time, IRQ_STATUS ones written, or None; IRQ_ENABLE or None)
        self.abort_reports = []   # (unit, sym, side) of double-bit errors found by an aborted OPEN
        self.abort_clears = []    # (position, sym, side) of their scrub-clear units
        self.last_reads = {}      # addr -> (index in reads, time)
        self.write_times = {}     # addr -> time of the last write
        self.variant = variant or {}
        self.regs = {}
        self.key_staging = {}
        self.symbol_staging = {}
        self.keys = [(b'', 0)] * 32
        self.key_words = [[0] * 5 for _ in range(32)]
        self.key_slot = [None] * 32    # the lanes' hash-table slot of each entry, None if not placed
        self.key_slots = {}            # slot -> entry
        self.slots = {}
        self.slot_words = {}           # slot -> the five words a host read returns
        self.symbol_config = [0] * NUM_SYMBOLS
        self.control = config.CONTROL_RESET
        self.feed_counters = {p: dict.fromkeys(FEED_COUNTERS, 0) for p in 'ab'}
        self.epoch = 0
        self.units = []
        self.accepted = []        # (epoch, frame) of every frame accepted, in order
        self.commits = {'bid': [], 'ask': []}
        self.versions = {s: [] for s in range(NUM_SYMBOLS)}
        self.reads = []           # (start, addr, expected set or None, status)
        self.write_status = []    # (start, addr, status)
        self.resets = []          # (domain, assert time, release time)
        self.injections = []
        self.gap_history = []
        self.stale_history = []   # (time, unit number, enabled stale set)
        self.ram_errors = {}      # (sym, side) -> list of injection records
        self.scrub_found = set()
        self.variant_done = set()
        self.inject_armed = {'bid': None, 'ask': None}
        self.inject_mask = {'bid': [0, 0, 0], 'ask': [0, 0, 0]}
        self.reset_core_state(power_on=True)

    # CORE DOMAIN STATE

    def reset_core_state(self, power_on=False):
        self.sides = {s: {'bid': book.Side(True), 'ask': book.Side(False)} for s in range(NUM_SYMBOLS)}
        self.seqs = [0] * NUM_SYMBOLS
        self.stale = set(range(NUM_SYMBOLS))
        self.merge_counters = dict.fromkeys(MERGE_COUNTERS, 0)
        self.arbiter_counters = dict.fromkeys(ARBITER_COUNTERS, 0)
        self.side_counters = {side: dict.fromkeys(SIDE_COUNTERS, 0) for side in ('bid', 'ask')}
        self.lane_messages = [0] * NUM_LANES
        self.expected = None
        self.provisional = False
        self.first_failures = 0
        self.open_message = None
        self.dropped_start = None
        self.loose = set()
        self.merge_loose = set()
        self.unit_lane = 0
        self.last_gap = (0, 0)
        if not power_on:
            self.epoch += 1
            self.ram_errors = {}

    def enabled(self, sym):
        return bool(self.symbol_config[sym] & 1)

    def enabled_stale(self):
        return frozenset(s for s in self.stale if self.enabled(s))

    def record(self, sym):
        bids, asks = self.sides[sym]['bid'], self.sides[sym]['ask']
        crossed = bids.best() is not None and asks.best() is not None and bids.best() >= asks.best()
        return Record(stale=sym in self.stale, crossed=crossed, bid_truncated=bids.truncated,
                      ask_truncated=asks.truncated, seq=self.seqs[sym],
                      bid_count=len(bids.levels), ask_count=len(asks.levels),
                      bids=tuple(bids.top()), asks=tuple(asks.top()))

    def change(self, sym, unit, kind, **flags):
        self.versions[sym].append(Version(unit, self.epoch, self.record(sym), self.now, kind=kind,
                                         **flags))

    def note_stale(self, unit):
        current = self.enabled_stale()
        if not self.stale_history or self.stale_history[-1][2] != current:
            self.stale_history.append((self.now, unit, current))

    # REGISTER WRITES

    def write(self, addr, data, t):
        self.regs[addr] = data
        self.write_times[addr] = t
        if addr == config.CONTROL:
            self.control_write(data, t)
        elif addr == MDIO_CMD:
            # A command written while a transfer runs is ignored.
            if not self.mdio_state(t)[0]:
                self.mdio_command = data
                self.start_mdio(data, t)
        elif addr == IRQ_STATUS:
            self.irq_writes.append((t, data & 0xF, None))
        elif addr == IRQ_ENABLE:
            self.irq_writes.append((t, None, data & 0xF))
        elif config.KEY_TABLE <= addr < config.KEY_TABLE + 0x100:
            entry, word = divmod(addr - config.KEY_TABLE, ENTRY_WORDS)
            if word < 4:
                self.key_staging[word] = data
            elif word == 4:
                name = b''.join(self.key_staging.get(i, 0).to_bytes(4, 'big') for i in range(4))
                length = data & 0x1F
                self.key_words[entry] = [self.key_staging.get(i, 0) for i in range(4)] + [data & 0xF1F]
                self.place_key(entry, name[:length], length)
                placed = self.key_slot[entry] is not None
                self.key_words[entry][4] |= 0 if placed or length == 0 else 1 << 31
                self.keys[entry] = (name[:length], (data >> 8) & 0xF if placed else 0)
        elif config.SYMBOL_TABLE <= addr < config.SYMBOL_TABLE + 0x2000:
            slot, word = divmod(addr - config.SYMBOL_TABLE, ENTRY_WORDS)
            if word < 4:
                self.symbol_staging[word] = data
            elif word == 4:
                name = b''.join(self.symbol_staging.get(i, 0).to_bytes(4, 'big') for i in range(4))
                length = (data >> 16) & 0x1F
                self.slot_words[slot] = [self.symbol_staging.get(i, 0) for i in range(4)] + [data & 0x801F01FF]
                if data >> 31:
                    self.slots[slot] = (name[:length], data & 0x1FF)
                else:
                    self.slots.pop(slot, None)
        elif config.SYMBOL_CONFIG <= addr < config.SYMBOL_CONFIG + NUM_SYMBOLS:
            sym = addr - config.SYMBOL_CONFIG
            was = self.enabled(sym)
            self.symbol_config[sym] = data & 0xFFF
            if data & 1 and not was and not self.in_reset('core', t):
                self.enable_token(sym)
        elif addr in (config.SIDE_BASE['bid'] + 0x20, config.SIDE_BASE['ask'] + 0x20):
            side = 'bid' if addr < config.SIDE_BASE['ask'] else 'ask'
            if data >> 31:
                self.inject_armed[side] = (data & 0x1F, t)
        elif addr & 0xFF00 in (0x0800, 0x0900) and 0x21 <= addr & 0xFF <= 0x23:
            side = 'bid' if addr < config.SIDE_BASE['ask'] else 'ask'
            self.inject_mask[side][(addr & 0xFF) - 0x21] = data

    def place_key(self, entry, name, length):
        """The table writer frees the slot of the entry's previous name, then places the name
        at its hash or the slot after it. A name that finds both taken, or is longer than 16
        bytes, is not placed and matches nothing."""
        if self.key_slot[entry] is not None:
            del self.key_slots[self.key_slot[entry]]
            self.key_slot[entry] = None
        if not 1 <= length <= 16:
            return
        home = wire.key_slot(name)
        for slot in (home, (home + 1) % config.KEY_SLOTS):
            if slot not in self.key_slots:
                self.key_slots[slot] = entry
                self.key_slot[entry] = slot
                return

    def control_write(self, data, t):
        for domain, bit in config.RESET_BIT.items():
            held = bool(data >> bit & 1)
            active = [r for r in self.resets if r[0] == domain and r[2] is None]
            if held and not active:
                self.resets.append([domain, t, None])
                self.reset_asserted(domain, t)
            elif not held and active:
                active[0][2] = t
        for phy in range(len(PHYS)):
            if data >> (PHY_RESET_BIT + phy) & 1:
                self.phy_registers[phy] = {}
        self.control = data & CONTROL_MASK
        self.control_history.append((t, self.control))

    def in_reset(self, domain, t):
        for name, start, stop in self.resets:
            if name == domain and start <= t and (stop is None or t < stop):
                return True
        return False

    # REGISTER READS

    def read(self, addr, t):
        domain = register_domain(addr)
        if domain is None:
            return 2, {0}
        if domain != 'ctrl' and self.in_reset(domain, t):
            return 1, None
        if not register_mapped(addr):
            return 2, {0}
        return 0, self.register_value(addr)

    def register_value(self, addr):
        if addr == config.ID:
            return {ID_VALUE}
        if addr == config.SCRATCH:
            return {self.regs.get(addr, 0)}
        if addr == config.CONTROL:
            return {self.control}
        if addr == MDIO_CMD:
            return {self.mdio_command}
        if addr == MDIO_STATUS:
            busy, data, sure = self.mdio_state(self.now)
            return {busy << 31 | data} if sure else None
        if addr == IRQ_ENABLE:
            return {self.regs.get(addr, 0) & 0xF}
        if addr == IRQ_STATUS:
            return LateRead(self.now)
        if addr == STATUS:
            return self.kept(addr)
        if CLOCK_COUNT <= addr < CLOCK_COUNT + len(CLOCK_PORTS):
            return self.clock_count(CLOCK_PORTS[addr - CLOCK_COUNT], self.now)
        if addr & 0xFF00 == config.TRANSMIT:
            return self.transmit_count(addr & 0xFF)
        base = addr & 0xFF00
        offset = addr & 0xFF
        for port, port_base in config.FEED_BASE.items():
            if base == port_base:
                if offset <= 4:
                    return {self.regs.get(addr, 0)}
                if 0x10 <= offset <= 0x15:
                    return {self.feed_counters[port][FEED_COUNTERS[offset - 0x10]] & 0xFFFFFFFF}
                return None
        if base == config.ARBITER:
            defaults = {0: 1500, 1: 75000, 2: 150}
            if offset in defaults:
                return {self.regs.get(addr, defaults[offset])}
            if 8 <= offset <= 0x0E:
                return {self.regs.get(addr, 0)}
            if offset in (4, 5):
                value = self.expected or 0
                return {value >> 32} if offset == 4 else {value & 0xFFFFFFFF}
            if offset == 6:
                return {1 if self.expected is not None and not self.provisional else 0}
            if 0x10 <= offset <= 0x1A:
                name = ARBITER_COUNTERS[offset - 0x10]
                value = self.arbiter_counters[name] & 0xFFFFFFFF
                moved = self.first_failures
                if name == 'BAD_HEADS' and moved:
                    return set(range(value - moved, value + 1))
                if name == 'RETRIES' and moved:
                    return set(range(value, value + moved + 1))
                return {value, value + 1} if name in self.loose else {value}
            if 0x20 <= offset <= 0x23:
                first, end = self.last_gap
                value = first if offset < 0x22 else end
                return {value >> 32} if offset % 2 == 0 else {value & 0xFFFFFFFF}
            return None
        if base == config.LANES:
            if offset == 0:
                return {self.regs.get(addr, 0x10)}
            if offset >= 0x10 and (offset - 0x10) % 4 == 0 and (offset - 0x10) // 4 < NUM_LANES:
                # Frames taken ahead and their empty units move units between lanes by arrival
                # timing that this model does not follow, so a lane's count only has to answer.
                return None
            return None
        if base == config.MERGE:
            if 0x10 <= offset < 0x10 + len(MERGE_COUNTERS):
                name = MERGE_COUNTERS[offset - 0x10]
                value = self.merge_counters[name] & 0xFFFFFFFF
                return {value, value + 1} if name in self.merge_loose else {value}
            return None
        if base == config.PUBLISHER:
            if offset <= 6:
                return {self.regs.get(addr, 0)}
            if offset == 7:
                return {self.regs.get(addr, 64)}
            return None
        for side, side_base in config.SIDE_BASE.items():
            if base == side_base:
                if 0x10 <= offset <= 0x16:
                    name = SIDE_COUNTERS[offset - 0x10]
                    value = self.side_counters[side][name]
                    if name == 'CORRECTED':
                        # A scrub may correct an error that no OPEN has read yet.
                        optional = sum(1 for i in self.injections
                                       if i['side'] == side and i['weight'] == 1 and i['epoch'] == self.epoch
                                       and not i.get('counted'))
                        return set(range(value, value + optional + 1))
                    if name == 'DOUBLE_ERRORS' and any(i['side'] == side and i['weight'] == 2
                                                       for i in self.injections):
                        return None
                    return {value}
                if 0x21 <= offset <= 0x23:
                    return {self.regs.get(addr, 0)}
                return None
        if config.KEY_TABLE <= addr < config.KEY_TABLE + 0x100 and addr % ENTRY_WORDS <= 4:
            entry, word = divmod(addr - config.KEY_TABLE, ENTRY_WORDS)
            return {self.key_words[entry][word]}
        if config.SYMBOL_TABLE <= addr < config.SYMBOL_CONFIG and addr % ENTRY_WORDS <= 4:
            slot, word = divmod(addr - config.SYMBOL_TABLE, ENTRY_WORDS)
            return {self.slot_words.get(slot, [0] * 5)[word]}
        if config.SYMBOL_CONFIG <= addr < config.SYMBOL_CONFIG + NUM_SYMBOLS:
            return {self.symbol_config[addr - config.SYMBOL_CONFIG]}
        if config.STALE_MAP <= addr < config.STALE_MAP + 16:
            word = addr - config.STALE_MAP
            stale = self.enabled_stale()
            return {sum(1 << b for b in range(32) if 32 * word + b in stale)}
        return None

    # CONTROL DOMAIN

    def mdio_state(self, t):
        """(busy, read data, sure) of the MDIO master at t. The answer is unsure near the
        start or end of a transfer or a control reset, and while a read shifts its data in."""
        ctrl = self.stim.periods['osc']
        length = MDIO_CYCLES * ctrl
        events = sorted([(x['start'], 'start', x) for x in self.mdio_transfers]
                        + [(edge, 'reset', None) for edge in self.control_edges + self.board_edges()],
                        key=lambda e: e[:2])
        busy_until, transfer, data = None, None, 0
        moments = []
        for when, kind, started in events:
            if when > t:
                break
            if busy_until is not None and busy_until <= when:
                data = transfer['data'] if transfer['reading'] else data
                busy_until = None
            if kind == 'reset':
                busy_until, data = None, 0
                moments += [when, when + CONTROL_RESET_END * ctrl]
            else:
                busy_until, transfer = when + length, started
                moments += [when, busy_until]
        reading = transfer is not None and transfer['reading']
        if busy_until is not None and busy_until <= t:
            data = transfer['data'] if reading else data
            busy_until = None
        busy = busy_until is not None
        sure = all(abs(t - m) > US for m in moments) and not (busy and reading)
        return int(busy), data, sure

    def start_mdio(self, command, t):
        """A transfer started by an MDIO_CMD write, as the PHY model on its bus takes it."""
        ctrl = self.stim.periods['osc']
        bus = 'p' if command >> 31 & 1 else 'a'
        transfer = {'start': t, 'bus': bus, 'reading': not command >> 26 & 1,
                    'phy': command >> 21 & 0x1F, 'register': command >> 16 & 0x1F,
                    'data': command & 0xFFFF}
        transfer['cut'] = any(t < edge < t + MDIO_CYCLES * ctrl
                              for edge in self.control_edges + self.board_edges())
        target = PHYS.get((bus, transfer['phy']))
        answering = target is not None and not self.phy_held(target)
        registers = self.phy_registers[target] if answering else {}
        default = transfer['phy'] << 12 | 0x0C00 | transfer['register']
        if transfer['reading']:
            transfer['data'] = registers.get(transfer['register'], default) if answering else MDIO_ABSENT
        elif answering and not transfer['cut']:
            registers[transfer['register']] = transfer['data']
        self.mdio_transfers.append(transfer)

    def board_edges(self):
        return [held for held, _ in self.boards]

    def phy_held(self, phy):
        return bool(self.control >> (PHY_RESET_BIT + phy) & 1)

    def kept(self, addr):
        """STATUS is not modelled, but a control reset keeps it, so a read after one must
        equal the last read before it when nothing else could move it."""
        previous = self.last_reads.get(addr)
        if previous is None:
            return None
        index, since = previous
        now = self.now
        if not any(since < edge < now for edge in self.control_edges):
            return None
        if self.write_times.get(addr, -1) > since:
            return None
        margin = 50 * US
        events = ([t for _, t, _ in self.stim.links] + [t for _, t, _ in self.stim.clocks]
                  + [t for _, t, _ in self.stim.rates] + [t for span in self.boards for t in span]
                  + [t for _, start, stop in self.resets for t in (start, stop) if t is not None]
                  + [g[0] for g in self.gap_history] + [i['time'] for i in self.injections])
        if any(since - margin <= t <= now for t in events):
            return None
        return Unchanged(index)

    # CLOCK MONITORS

    def period_at(self, port, t):
        period = self.stim.periods[port]
        for p, when, ps in sorted(self.stim.rates, key=lambda r: r[1]):
            if p == port and when <= t:
                period = ps
        return period

    def off_frequency(self):
        """(port, start, stop) of each span in which a receive clock runs more than 1 % off
        its nominal period after a period change."""
        out = []
        for port in 'ab':
            start = None
            for p, t, ps in sorted(self.stim.rates, key=lambda r: r[1]):
                if p != port:
                    continue
                off = abs(ps - NOMINAL_RX_PS) > RX_PPM_PS
                if off and start is None:
                    start = t
                elif not off and start is not None:
                    out.append((port, start, t))
                    start = None
            if start is not None:
                out.append((port, start, math.inf))
        return out

    def clock_count(self, name, t):
        ctrl = 2 * (self.stim.periods['osc'] // 2)           # the testbench waits half periods
        changes = [0] + [released for _, released in self.boards]
        if name in PLL_EDGES:
            edges = PLL_EDGES[name]
            expect = {edges - 1, edges, edges + 1}
        else:
            changes += [when for p, when, _ in self.stim.clocks + self.stim.rates if p == name]
            period = 2 * (self.period_at(name, t) // 2)
            if any(p == name and start <= t < stop for p, start, stop in self.clock_stops()):
                expect = {0}
            elif 3 * period >= MONITOR_SAMPLE * ctrl:
                return None
            else:
                edges = MONITOR_WINDOW * ctrl / period
                expect = set(range(math.floor(edges) - 1, math.ceil(edges) + 2))
        if any(t - COUNT_SETTLE * ctrl < when <= t for when in changes):
            return None
        return expect

    # TRANSMIT COUNTERS

    def transmit_count(self, offset):
        if self.transmitted is None:
            return None
        now = self.now
        spans = self.reset_spans('tx')
        low = high = 0
        for port, start, data in self.transmitted:
            end = start + len(data) * TX_BYTE_PS
            cut = [held for held, _ in spans
                   if start < held and held - TX_CUT_BEFORE <= end <= held + TX_CUT_AFTER]
            maybe_cut = bool(cut) and not wire.fcs_good(data)
            if offset == TX_CUT:
                if maybe_cut and cut[0] <= now:
                    high += 1
                    low += abs(cut[0] - now) > TX_COUNT_SLACK
                continue
            if port != TX_SENT[offset] or maybe_cut:
                continue
            release = max((stop for held, stop in spans if held <= now), default=None)
            if release is not None and end < release:
                continue
            if end <= now + TX_COUNT_SLACK:
                high += 1
                low += end < now - TX_COUNT_SLACK
        return set(range(low, high + 1))

    # RESETS

    def board_reset(self, held, released):
        for domain in config.RESET_BIT:
            stop = released + (BOARD_RX_RELEASE if domain.startswith('rx') else BOARD_CORE_RELEASE)
            active = [r for r in self.resets if r[0] == domain and r[2] is None]
            if active:
                active[0][2] = stop
            else:
                self.resets.append([domain, held, stop])
                self.reset_asserted(domain, held)
        self.flush_transfer = True
        self.queues = {'a': [], 'b': []}
        self.control = config.CONTROL_RESET
        self.control_history.append((held, self.control))
        self.phy_registers = [{} for _ in PHYS]
        self.mdio_command = 0
        self.irq_writes.append((held, 0xF, 0))
        self.regs = {}
        self.key_staging = {}
        self.symbol_staging = {}
        self.keys = [(b'', 0)] * 32
        self.key_words = [[0] * 5 for _ in range(32)]
        self.key_slot = [None] * 32
        self.key_slots = {}
        self.slots = {}
        self.slot_words = {}
        self.symbol_config = [0] * NUM_SYMBOLS
        self.feed_counters = {p: dict.fromkeys(FEED_COUNTERS, 0) for p in 'ab'}
        self.note_stale(None)

    def reset_asserted(self, domain, t):
        if domain == 'core':
            self.reset_core_state()
            self.flush_transfer = True
            self.note_stale(None)
        elif domain in ('rx_a', 'rx_b'):
            # ABORTED counts what the reset itself closes, so only power-on clears it.
            aborted = self.feed_counters[domain[-1]]['ABORTED']
            self.feed_counters[domain[-1]] = dict.fromkeys(FEED_COUNTERS, 0)
            self.feed_counters[domain[-1]]['ABORTED'] = aborted

    # MERGE

    def settle_clears(self):
        """A scrub-clear unit placed behind units that never came runs once the merge has
        been idle for a while, since the card takes the report as soon as it is idle."""
        if not self.abort_clears or not self.units or self.now - self.units[-1].time < IDLE_MERGE:
            return
        for entry in list(self.abort_clears):
            self.abort_clears.remove(entry)
            self.scrub_clear(entry[1], entry[2], len(self.units))

    def new_unit(self, kind, seq, frames=(), result=None):
        self.settle_clears()
        unit = Unit(len(self.units), kind, seq, frames, result)
        unit.time = self.now
        unit.epoch = self.epoch
        self.lane_messages[self.unit_lane] += 1
        self.unit_lane = (self.unit_lane + 1) % NUM_LANES
        self.units.append(unit)
        self.scrub_clears_before(unit.number)
        return unit

    def scrub_clears_before(self, number):
        for entry in self.variant.get('scrub_clears', ()):
            detect, sym, side, position = entry
            if detect == number and (entry, 'detect') not in self.variant_done:
                self.variant_done.add((entry, 'detect'))
                earliest = max([self.units[-1].time if self.units else 0]
                               + [i['time'] for i in self.injections if (i['sym'], i['side']) == (sym, side)])
                self.scrub_detect(sym, side, earliest)
            if position == number and (entry, 'clear') not in self.variant_done:
                self.variant_done.add((entry, 'clear'))
                self.scrub_clear(sym, side, number)
        for entry in list(self.abort_clears):
            position, sym, side = entry
            if position <= number:
                self.abort_clears.remove(entry)
                self.scrub_clear(sym, side, number)

    def scrub_detect(self, sym, side, earliest):
        # The scrub clears the row in RAM at once, and an OPEN before the scrub-clear unit
        # still reports the double-bit error, without counting it again.
        self.ram_errors.pop((sym, side), None)
        self.side_counters[side]['SCRUBS'] += 1
        self.side_counters[side]['DOUBLE_ERRORS'] += 1
        self.sides[sym][side].clear()
        self.scrub_found.add((sym, side))
        self.irq_events.append((interrupts.DOUBLE_ERROR, earliest, self.now + interrupts.UNIT_SLACK, True))

    def scrub_clear(self, sym, side, number):
        # The OPEN of the scrub-clear unit takes the pending report and may pass it on in its
        # result.
        self.scrub_found.discard((sym, side))
        self.merge_counters['SCRUB_CLEARS'] += 1
        self.commit(sym, side, number)
        self.stale.add(sym)
        self.change(sym, number, 'scrub clear')
        self.note_stale(number)
        self.irq_events.append((interrupts.DOUBLE_ERROR, self.now - interrupts.UNIT_LEAD,
                                self.now + interrupts.UNIT_SLACK, False))

    def abort_report(self, unit, sym, side):
        """A double-bit error found at the OPEN of a message that aborts is reported to the
        merge as a scrub's is, and its scrub-clear unit follows the message."""
        # The side writes the cleared row back at the OPEN, so the error leaves the RAM.
        self.ram_errors.pop((sym, side), None)
        self.sides[sym][side].clear()
        self.scrub_found.add((sym, side))
        self.abort_reports.append((unit.number, sym, side))
        delay = self.variant.get('abort_clear_delay', {}).get(unit.number, 0)
        self.abort_clears.append((unit.number + 1 + delay, sym, side))

    def lookup(self, name):
        home = wire.symbol_slot(name)
        for probe in range(config.PROBES):
            entry = self.slots.get((home + probe) % config.SLOTS)
            if entry and entry[0] == name:
                return entry[1]
        return None

    def commit(self, sym, side, unit):
        injection = None
        armed = self.inject_armed[side]
        if armed is not None:
            record = {'side': side, 'word': armed[0], 'mask': self.mask(side), 'epoch': self.epoch,
                      'time': armed[1], 'unit': unit, 'sym': sym}
            record['weight'] = bin(record['mask']).count('1')
            record['committed'] = self.now
            self.injections.append(record)
            self.inject_armed[side] = None
            injection = (armed[0], record['mask'])
            self.ram_errors.setdefault((sym, side), []).append(record)
        self.commits[side].append(Commit(unit, self.epoch, sym, self.sides[sym][side].words(), self.now,
                                         injection))

    def mask(self, side):
        high, middle, low = self.inject_mask[side]
        return ((high & 0xFF) << 64) | ((middle & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)

    def open_row(self, sym, side):
        """OPEN: read the row, with any error the injections left in it. An error that an
        earlier OPEN of an aborted message found is not counted again, and whether its row
        still shows the corrected flag depends on whether the side wrote it back."""
        errors = self.ram_errors.get((sym, side), [])
        corrected = dbe = again = found = False
        fresh = [e for e in errors if not e.get('counted')]
        scrubbed = any(self.scrub_possible(sym, e['committed']) for e in fresh)
        if (sym, side) in self.scrub_found:
            dbe = True
        elif any(e['weight'] >= 2 for e in errors):
            if any(e['weight'] >= 2 for e in fresh):
                self.side_counters[side]['DOUBLE_ERRORS'] += 1
            dbe = found = True
        elif fresh:
            self.side_counters[side]['CORRECTED'] += 1
            corrected = True
        elif errors:
            again = True
        for error in errors:
            error['counted'] = True
        # A double-bit error that a scrub found has already cleared the row in RAM, and a
        # message since may have rebuilt it, so the row is taken as it stands.
        work = self.sides[sym][side].copy()
        if dbe and (sym, side) not in self.scrub_found:
            work.clear()
        if corrected and not scrubbed:
            corrected = 'sure'
        return work, corrected, dbe, again, found

    def scrub_possible(self, sym, since):
        """Whether the scrub walk can have read row sym between since and now. After a core
        reset the walk starts at row 0 when the sweep ends and reaches row k no earlier than
        512 + 64k core cycles after the release, and only later when OPENs hold it back."""
        releases = [0] + [stop for name, _, stop in (self.observed_resets or self.resets)
                          if name == 'core' and stop is not None and stop <= since]
        first = max(releases) + (SWEEP_CYCLES + SCRUB_PERIOD * (sym - 1)) * CORE_PS
        return self.now >= first

    def enable_token(self, sym):
        number = len(self.units)
        self.scrub_clears_before(number)
        for side in ('bid', 'ask'):
            self.ram_errors.pop((sym, side), None)
            self.sides[sym][side].clear()
            self.commit(sym, side, number)
        self.stale.add(sym)
        self.change(sym, number, 'enable')
        self.note_stale(number)

    def gap_unit(self, first, end):
        unit = self.new_unit('gap', end)
        unit.outcome = 'gap'
        self.merge_counters['GAP_MARKERS'] += 1
        for sym in range(NUM_SYMBOLS):
            if self.enabled(sym) and sym not in self.stale:
                self.stale.add(sym)
                self.change(sym, unit.number, 'gap')
        self.note_stale(unit.number)

    def merge(self, payload, seq, frames, abandon=None):
        lane = Lane(self.keys, self.regs.get(config.LANES, 0x10) & 3,
                    (self.regs.get(config.LANES, 0x10) >> 4) & 3)
        result = lane.parse(payload, complete=abandon is None)
        if abandon is not None and not result.full:
            result.status = message.ABANDONED
            result.cause = abandon
        unit = self.new_unit('message', seq, frames, result)
        unit.size = len(payload)
        unit.outcome = self.apply(unit, result, seq)
        self.note_stale(unit.number)
        return unit

    def apply(self, unit, result, seq):
        count = self.merge_counters
        if result.symbol is None:
            count[STATUS_COUNTER[result.status]] += 1
            return 'no symbol' if result.status == message.OK else result.status
        sym = self.lookup(result.symbol)
        unit.symbol = sym
        if sym is None:
            count['UNKNOWN_SYMBOL'] += 1
            return 'unknown'
        if not self.enabled(sym):
            count['DISABLED_SYMBOL'] += 1
            return 'disabled'
        if result.status == message.OTHER_TYPE:
            count['OTHER_TYPE'] += 1
            return 'other type'

        word = self.symbol_config[sym]
        scales = {'price': (word >> 4) & 0xF, 'quantity': (word >> 8) & 0xF}
        work, corrected, dbe, again, found = {}, set(), set(), set(), set()
        sure = set()

        def open_side(side):
            if side not in work:
                work[side], fixed, double, repeated, new = self.open_row(sym, side)
                if fixed:
                    corrected.add(side)
                if fixed == 'sure':
                    sure.add(side)
                if double:
                    dbe.add(side)
                if repeated:
                    again.add(side)
                if new:
                    found.add(side)

        if result.snapshot:
            for side in ('bid', 'ask'):
                open_side(side)
                work[side].clear()
        reject = None
        for side, price, quantity in result.levels:
            open_side(side)
            price = numbers.scale(price, scales['price'])
            if isinstance(price, str):
                reject = NUMBER_COUNTER[price]
                break
            quantity = numbers.scale(quantity, scales['quantity'])
            if isinstance(quantity, str):
                reject = NUMBER_COUNTER[quantity]
                break
            moved = work[side].delete(price) if quantity == 0 else work[side].set(price, quantity)
            for name in moved:
                self.side_counters[side][name] += 1
            count['LEVELS_APPLIED'] += 1
        if reject is None and result.status != message.OK:
            reject = STATUS_COUNTER[result.status]

        if reject is not None:
            count[reject] += 1
            self.seqs[sym] = seq
            self.stale.add(sym)
            # A rejected message sends no side result, so a correction at its OPEN may or
            # may not reach the record.
            self.change(sym, unit.number, 'rejected', rejected=True,
                        corrected_optional=bool(corrected or again))
            for side in sorted(dbe):
                self.irq_events.append((interrupts.DOUBLE_ERROR, self.now - interrupts.UNIT_LEAD,
                                        self.now + interrupts.UNIT_SLACK, side in found))
                if side in found:
                    self.abort_report(unit, sym, side)
            return reject

        if not work:
            # An update with no level opens no side and sends no token, so the record keeps
            # its sequence and nothing is published.
            count['APPLIED_UPDATES'] += 1
            return 'empty update'

        for side, row in work.items():
            self.sides[sym][side] = row
            self.ram_errors.pop((sym, side), None)
            self.commit(sym, side, unit.number)
        self.seqs[sym] = seq
        short = any(self.sides[sym][side].short for side in work)
        if result.snapshot:
            count['APPLIED_SNAPSHOTS'] += 1
            if short or dbe:
                self.stale.add(sym)
            else:
                self.stale.discard(sym)
        else:
            count['APPLIED_UPDATES'] += 1
            if short or dbe:
                self.stale.add(sym)
        self.change(sym, unit.number, 'snapshot' if result.snapshot else 'update',
                    snapshot=result.snapshot, corrected=bool(corrected),
                    corrected_optional=bool(corrected - sure or again))
        if dbe:
            self.irq_events.append((interrupts.DOUBLE_ERROR, self.now - interrupts.UNIT_LEAD,
                                    self.now + interrupts.UNIT_SLACK, True))
        return 'snapshot' if result.snapshot else 'update'

    # DEFRAMER

    def accept(self, frame):
        counters = self.arbiter_counters
        counters['ACCEPTED'] += 1
        self.accepted.append((self.epoch, frame))
        seq = frame.seq
        ws = wire.WebSocketFrame(frame.payload[8:])
        if not ws.length_ok:
            counters['LENGTH_ERRORS'] += 1
            self.abandon(AB_LENGTH, seq)
        elif ws.rsv:
            counters['RSV_ERRORS'] += 1
            self.abandon(AB_RSV, seq)
        elif ws.opcode in (8, 9, 10):
            if ws.fin and len(ws.payload) <= 125:
                counters['CONTROL_FRAMES'] += 1
            else:
                counters['OPCODE_ERRORS'] += 1
                self.abandon(AB_OPCODE, seq)
        elif ws.opcode in (1, 2):
            self.dropped_start = None
            self.abandon(AB_NEW_MSG, seq)
            self.open_message = (bytearray(ws.payload), [frame])
            if ws.fin:
                self.finish_message(seq)
        elif ws.opcode == 0:
            if self.open_message is None:
                counters['ORPHANS'] += 1
            else:
                self.open_message[0].extend(ws.payload)
                self.open_message[1].append(frame)
                if ws.fin:
                    self.finish_message(seq)
        else:
            counters['OPCODE_ERRORS'] += 1
            self.abandon(AB_OPCODE, seq)

    def finish_message(self, seq):
        payload, frames = self.open_message
        self.open_message = None
        self.merge(bytes(payload), seq, frames)

    def note_dropped_start(self, frame):
        """A failed message start with no message open stays open in its lane for the frame's
        other copy, and a gap abandons it. When the other copy was taken ahead the design leaves
        an empty unit instead, which depends on arrival timing that this model does not follow,
        so the counts are only sure when no other copy of the frame exists."""
        ws = wire.WebSocketFrame(frame.payload[8:])
        if self.open_message is not None or not ws.length_ok or ws.rsv or ws.opcode not in (1, 2):
            return
        other = [f for f in self.frames if f.seq == frame.seq and f.port != frame.port and f.received]
        self.dropped_start = 'unsure' if other else 'sure'

    def abandon_dropped_start(self, seq):
        if self.dropped_start is None or self.open_message is not None:
            self.dropped_start = None
            return
        if self.dropped_start == 'unsure':
            self.loose.add('ABANDONED')
            self.merge_loose.add('ABANDONED')
        else:
            self.arbiter_counters['ABANDONED'] += 1
            self.merge(b'', seq, [], abandon=AB_GAP)
        self.dropped_start = None

    def abandon(self, cause, seq):
        if self.open_message is None:
            return
        payload, frames = self.open_message
        self.open_message = None
        self.arbiter_counters['ABANDONED'] += 1
        self.merge(bytes(payload), seq, frames, abandon=cause)

    # FEED PORTS

    def reset_spans(self, domain):
        """(first cycle held, first cycle released) of each reset of a domain alone or by the
        board, as the testbench saw it, or as the SPI schedule and the board resets place it
        when there is no observation."""
        seen = [(start, stop) for name, start, stop in self.observed_resets if name == domain]
        if seen:
            return seen
        spans, start = [], None
        bit = config.RESET_BIT[domain]
        for _, effect, kind, addr, data in spi_schedule(self.stim):
            if kind != 'w' or addr != config.CONTROL:
                continue
            if data >> bit & 1 and start is None:
                start = effect
            elif not data >> bit & 1 and start is not None:
                spans.append((start, effect))
                start = None
        if start is not None:
            spans.append((start, math.inf))
        release = BOARD_RX_RELEASE if domain.startswith('rx') else BOARD_CORE_RELEASE
        spans += [(held, released + release) for held, released in self.boards]
        return sorted(spans)

    def held_start(self, port, start, holds):
        # From a hold time the port starts nothing until its receive reset has been
        # released, and then starts at once.
        while holds and holds[0] <= start:
            hold = holds.pop(0)
            releases = [stop for _, stop in self.reset_spans('rx_' + port) if stop > hold]
            start = max(start, min(releases) if releases else math.inf)
        return start

    def build_frames(self):
        self.frames = []
        free = {'a': 0, 'b': 0}
        holds = {p: sorted(t for q, t in self.stim.holds if q == p) for p in 'ab'}
        for index, (port, t, data) in enumerate(self.stim.frames):
            period = self.stim.periods[port]
            if index in self.sent:
                _, t_first, period = self.sent[index]
            else:
                start = self.held_start(port, max(t, free[port]), holds[port])
                t_first = start + wire.PREAMBLE_BYTES * period
            frame = FeedFrame(index, port, data, t_first, period)
            for p, start, stop in self.off_frequency():
                if p == port and start - 2 * US < frame.t_last and t_first < stop + CLOCK_RETURN:
                    raise FormatError('frame %d on %s at %d ps meets a change of its clock period'
                                      % (index, port, t_first))
            free[port] = frame.t_last + (1 + wire.IDLE_BYTES) * period
            self.frames.append(frame)
        for frame in self.frames:
            self.cut_frame(frame)

    def cut_frame(self, frame):
        # A frame counts as started at its first preamble byte.
        first = frame.t_first - wire.PREAMBLE_BYTES * frame.period
        for start, stop in self.reset_spans('rx_' + frame.port):
            if start <= first < stop:
                frame.received = False
            elif first < start <= frame.t_last:
                frame.aborted = True
                frame.t_status = start + PORT_LATENCY
        for port, start, stop in self.clock_stops():
            if port != frame.port:
                continue
            if start <= frame.t_first < stop:
                frame.received = False
            elif frame.t_first < start <= frame.t_last:
                frame.aborted = True
                frame.stall_at = start
                frame.t_status = stop + 2 * US

    def clock_stops(self):
        out = []
        for port in 'ab':
            events = sorted((t, running) for p, t, running in self.stim.clocks if p == port)
            stopped = None
            for t, running in events:
                if not running and stopped is None:
                    stopped = t
                elif running and stopped is not None:
                    out.append((port, stopped, t))
                    stopped = None
            if stopped is not None:
                out.append((port, stopped, math.inf))
        return out

    def port_up(self, port, t):
        up = True
        for p, when, state in sorted(self.stim.links, key=lambda x: x[1]):
            if p == port and when <= t:
                up = state
        if not up or self.in_reset('rx_' + port, t):
            return False
        for p, start, stop in self.clock_stops():
            if p == port and start <= t < stop:
                return False
        for p, start, stop in self.off_frequency():
            if p == port and start <= t < stop + CLOCK_RETURN:
                return False
        return abs(self.period_at(port, t) - NOMINAL_RX_PS) <= RX_PPM_PS

    def filter(self, frame):
        counters = self.feed_counters[frame.port]
        counters['FRAMES'] += 1
        if not frame.datagram.fcs_ok:
            counters['FCS_ERRORS'] += 1
        base = config.FEED_BASE[frame.port]
        gram = frame.datagram
        problem = gram.header_problem()
        mac = (self.regs.get(base, 0) << 32) | self.regs.get(base + 1, 0)
        if problem is None and self.regs.get(base + 4, 0) & 1 and gram.dst_mac != mac:
            problem = 'mac'
        if problem is None and gram.dst_ip != self.regs.get(base + 2, 0):
            problem = 'ip'
        if problem is None and gram.dst_port != self.regs.get(base + 3, 0) & 0xFFFF:
            problem = 'port'
        if problem is None and len(gram.payload) < 10:
            problem = 'short payload'
        if problem:
            counters['FILTERED'] += 1
            return False
        counters['WRITTEN'] += 1
        if frame.aborted:
            counters['ABORTED'] += 1
        return True

    # ARBITER

    def run(self):
        self.build_frames()
        schedule = spi_schedule(self.stim)
        events = []
        for order, (start, effect, kind, addr, data) in enumerate(schedule):
            events.append((effect, 0, order, kind, addr, data, start))
        for frame in self.frames:
            if frame.received:
                events.append((frame.t_header, 1, frame.index, 'frame', frame, None, None))
        for port, t, up in self.stim.links:
            events.append((t, 2, 0, 'link', port, up, None))
        for port, start, stop in self.clock_stops() + self.off_frequency():
            events.append((start, 2, 0, 'clock', port, None, None))
            if stop != math.inf:
                events.append((stop, 2, 0, 'clock', port, None, None))
        for held, released in self.boards:
            events.append((held, 2, 1, 'board', released, None, None))
        events.sort(key=lambda e: (e[0], e[1], e[2]))

        self.queues = {'a': [], 'b': []}
        self.busy = None
        self.flush_transfer = False
        self.emptied = {'a': 0, 'b': 0}
        self.now = 0
        self.note_stale(None)
        for event in events:
            self.advance(event[0])
            self.now = event[0]
            self.settle_clears()
            kind = event[3]
            logged = kind in ('w', 'r') and answered(self.stim, event[2])
            if kind in ('w', 'r') and event[2] in self.ignored:
                if kind == 'w' and logged:
                    self.write_status.append((event[6], event[4], IGNORED_STATUS))
                elif logged:
                    self.reads.append((event[6], event[4], {IGNORED_DATA}, IGNORED_STATUS))
            elif kind in ('w', 'r') and not issued(self.stim, event[2]):
                continue
            elif kind == 'w':
                status, _ = self.read(event[4], event[0])
                if logged:
                    self.write_status.append((event[6], event[4], status))
                if status != 2:
                    self.write(event[4], event[5], event[0])
                if self.flush_transfer:
                    self.flush()
            elif kind == 'r' and logged:
                status, expect = self.read(event[4], event[0])
                self.reads.append((event[6], event[4], expect, status))
                if status == 0:
                    self.last_reads[event[4]] = (len(self.reads) - 1, event[0])
            elif kind == 'frame':
                frame = event[4]
                if self.filter(frame):
                    self.queues[frame.port].append(frame)
            elif kind == 'board':
                self.board_reset(event[0], event[4])
                self.flush()
        self.advance(self.stim.end if self.stim.end is not None else math.inf)
        self.scrub_clears_before(len(self.units))
        for _, sym, side in self.abort_clears:
            self.scrub_clear(sym, side, len(self.units))
        self.abort_clears = []
        for i, (start, addr, expect, status) in enumerate(self.reads):
            if isinstance(expect, LateRead):
                self.reads[i] = (start, addr, interrupts.status_values(self, expect.t), status)
        return self

    def flush(self):
        # A frame in transfer at a core reset is lost here, but the design may not have taken
        # its start word yet and then accepts it whole after the reset. Its counters may be one up.
        self.flush_transfer = False
        if self.busy is not None:
            frame, _ = self.busy
            self.busy = None
            self.emptied[frame.port] = self.now
            self.loose.update(['ACCEPTED', 'CONTROL_FRAMES', 'DUPLICATES'])

    def advance(self, limit):
        while True:
            action = self.next_action()
            if action is None or action[0] > limit:
                return
            # A first frame is chosen only once every head of that moment is queued.
            if action[1] == 'learn' and action[0] == limit:
                return
            self.now = max(self.now, action[0])
            self.do(action)

    def head(self, port):
        queue = self.queues[port]
        return queue[0] if queue else None

    def next_action(self):
        if self.in_reset('core', self.now):
            release = [r[2] for r in self.resets if r[0] == 'core' and r[2] is not None and r[2] > self.now]
            return None if not release else (min(release), 'wake', None)
        if self.busy is not None:
            frame, done = self.busy
            actions = [(done, 'finish', frame)]
            other = self.head('b' if frame.port == 'a' else 'a')
            # While E is provisional the other port's frames wait at their head.
            if other is not None and not self.provisional and other.seq < self.expected:
                actions.append((max(self.now, other.t_header), 'duplicate', other))
            return min(actions, key=lambda a: a[0])
        actions = []
        heads = {p: self.head(p) for p in 'ab'}
        if self.expected is None:
            return self.first_frame(heads)
        for port, frame in heads.items():
            if frame is None:
                continue
            t = max(self.now, frame.t_header)
            if frame.seq < self.expected:
                actions.append((t, 'duplicate', frame))
            elif frame.seq == self.expected:
                if self.starts_over_open(frame):
                    # It would abandon the open message, so it waits for its status.
                    ready = max(t, frame.t_status)
                    actions.append((ready, 'start' if frame.good else 'bad head', frame))
                elif frame.t_status <= t and not frame.good:
                    actions.append((t, 'bad head', frame))
                else:
                    actions.append((t, 'start', frame))
            elif not frame.good:
                actions.append((max(t, frame.t_status), 'bad head', frame))
            else:
                gap = self.gap_time(port, frame, heads)
                if gap is not None:
                    actions.append((gap, 'gap', frame))
        if not actions:
            return None
        return min(actions, key=lambda a: (a[0], a[2].port if a[2] else ''))

    def first_frame(self, heads):
        """With E unknown, the first head frame whose header has passed sets E and is cut
        through, the lower sequence when both heads have passed by then. A head whose status
        is already known to be bad is dropped instead."""
        ready = []
        for frame in heads.values():
            if frame is None:
                continue
            t = max(self.now, frame.t_header)
            ready.append((t, 'bad head' if frame.t_status <= t and not frame.good else 'learn', frame))
        if not ready:
            return None
        t = min(r[0] for r in ready)
        present = [r for r in ready if r[0] <= t]
        bad = [r for r in present if r[1] == 'bad head']
        if bad:
            return bad[0]
        return min(present, key=lambda r: (r[2].seq, r[2].port))

    def starts_over_open(self, frame):
        if self.open_message is None:
            return False
        ws = wire.WebSocketFrame(frame.payload[8:])
        return ws.length_ok and not ws.rsv and ws.opcode in (1, 2)

    def gap_time(self, port, frame, heads):
        other_port = 'b' if port == 'a' else 'a'
        other = heads[other_port]
        ready = max(self.now, frame.t_status)
        if other is not None:
            if other.seq > self.expected and other.good:
                return max(ready, other.t_status, other.t_header)
            return None
        if not self.port_up(other_port, ready):
            return ready
        start = max(ready, self.emptied[other_port])
        timeout = self.regs.get(config.ARBITER, 1500) * CORE_PS
        deadline = start + timeout
        down = self.next_down(other_port, ready, deadline)
        return min(deadline, down) if down is not None else deadline

    def next_down(self, port, start, stop):
        for p, t, up in self.stim.links:
            if p == port and not up and start <= t <= stop:
                return t
        return None

    def do(self, action):
        t, kind, frame = action
        counters = self.arbiter_counters
        if kind == 'wake':
            return
        if kind in ('duplicate', 'bad head'):
            self.pop(frame)
            counters['DUPLICATES' if kind == 'duplicate' else 'BAD_HEADS'] += 1
        elif kind in ('learn', 'start'):
            if kind == 'learn':
                self.expected = frame.seq
                self.provisional = True
            self.pop(frame)
            done = frame.t_status
            if frame.stall_at is not None:
                stall = self.regs.get(config.ARBITER + 2, 150) * CORE_PS
                done = min(done, max(t, frame.stall_at) + stall)
            self.busy = (frame, max(t, done))
        elif kind == 'finish':
            self.busy = None
            if frame.good and frame.t_status <= t:
                self.expected = frame.seq + 1
                self.provisional = False
                self.accept(frame)
            elif self.provisional:
                # A failed first frame leaves E unknown again, and the held heads start
                # over. It counts as a bad head, as it did when E waited for a good status,
                # and reads of BAD_HEADS and RETRIES also take it as a retry.
                counters['BAD_HEADS'] += 1
                self.first_failures += 1
                self.expected = None
                self.provisional = False
            else:
                counters['RETRIES'] += 1
                self.note_dropped_start(frame)
        elif kind == 'gap':
            heads = [h for h in (self.head('a'), self.head('b'))
                     if h is not None and h.good and h.seq > self.expected]
            end = min(h.seq for h in heads)
            first = self.expected
            counters['GAPS'] += 1
            self.last_gap = (first, end)
            self.gap_history.append((t, first, end, self.epoch))
            self.irq_events.append((interrupts.GAP, t - interrupts.GAP_LEAD, t + interrupts.GAP_SLACK, True))
            self.abandon(AB_GAP, end)
            self.abandon_dropped_start(end)
            self.gap_unit(first, end)
            self.expected = end

    def pop(self, frame):
        self.queues[frame.port].pop(0)
        if not self.queues[frame.port]:
            self.emptied[frame.port] = self.now


def register_domain(addr):
    if addr < 0x0100:
        return 'ctrl'
    if addr < 0x0200:
        return 'rx_a'
    if addr < 0x0300:
        return 'rx_b'
    if addr < 0x0400:
        return 'tx'
    if addr < 0x0A00 or 0x1000 <= addr < 0x1100 or 0x2000 <= addr < 0x4200 or 0x5000 <= addr < 0x5010:
        return 'core'
    return None


def register_mapped(addr):
    """Whether the register map lists the address, given that a block owns it."""
    base, offset = addr & 0xFF00, addr & 0xFF
    if base == 0:
        return offset <= 0x0B
    if base in config.FEED_BASE.values():
        return offset <= 0x04 or offset == 0x08 or 0x10 <= offset <= 0x15
    if base == config.TRANSMIT:
        return 0x10 <= offset <= 0x13
    if base == config.ARBITER:
        return (offset <= 0x02 or 0x04 <= offset <= 0x06 or 0x08 <= offset <= 0x0E
                or 0x10 <= offset <= 0x1B or 0x20 <= offset <= 0x23)
    if base == config.LANES:
        return offset == 0 or (0x10 <= offset < 0x10 + 4 * NUM_LANES and offset % 4 < 2)
    if base == config.MERGE:
        return 0x10 <= offset < 0x10 + len(MERGE_COUNTERS)
    if base == config.PUBLISHER:
        return offset <= 0x07 or 0x10 <= offset <= 0x12
    if base in config.SIDE_BASE.values():
        return 0x10 <= offset <= 0x17 or 0x20 <= offset <= 0x23
    if config.KEY_TABLE <= addr < config.SYMBOL_CONFIG:
        return addr % ENTRY_WORDS <= 4
    return True


def simulate(stim, sent=None, variant=None, resets=None, transmitted=None):
    return Card(stim, sent, variant, resets, transmitted).run()
