from . import wire

# REGISTER ADDRESSES
ID = 0x0000
SCRATCH = 0x0001
CONTROL = 0x0002
FEED_BASE = {'a': 0x0100, 'b': 0x0200}
TRANSMIT = 0x0300
ARBITER = 0x0400
LANES = 0x0500
MERGE = 0x0600
PUBLISHER = 0x0700
SIDE_BASE = {'bid': 0x0800, 'ask': 0x0900}
KEY_TABLE = 0x1000
SYMBOL_TABLE = 0x2000
SYMBOL_CONFIG = 0x4000
STALE_MAP = 0x5000

CONTROL_RESET = 0x700
RESET_BIT = {'rx_a': 0, 'rx_b': 1, 'core': 2, 'tx': 3}

ROLE_NAMES = {'symbol': 1, 'type': 2, 'bids': 3, 'asks': 4, 'price': 5, 'quantity': 6,
              'container': 7, 'snapshot': 8, 'update': 9, 'ignore': 10}

SLOTS = 1024
PROBES = 4
KEY_SLOTS = 512


def name_words(name):
    raw = bytes(name).ljust(16, b'\0')
    return [int.from_bytes(raw[4 * i:4 * i + 4], 'big') for i in range(4)]


def symbol_config_word(enable, price_scale, quantity_scale):
    return (1 if enable else 0) | (price_scale << 4) | (quantity_scale << 8)


class Symbol:
    def __init__(self, name, index, price_scale=2, quantity_scale=4, enable=True):
        self.name = name.encode() if isinstance(name, str) else bytes(name)
        self.index = index
        self.price_scale = price_scale
        self.quantity_scale = quantity_scale
        self.enable = enable


class Endpoint:
    def __init__(self, dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port):
        self.dst_mac = dst_mac
        self.src_mac = src_mac
        self.src_ip = src_ip
        self.dst_ip = dst_ip
        self.src_port = src_port
        self.dst_port = dst_port


class CardConfig:
    """What the host writes over SPI before traffic."""

    def __init__(self):
        self.feed = Endpoint(0x02AB_0000_0001, 0x02AB_0000_00FE, 0x0A00_0001, 0xEF01_0203,
                             40000, 31000)
        self.match_mac = False
        self.publish = Endpoint(0x02CD_0000_0010, 0x02CD_0000_0020, 0x0A00_0020, 0xEF02_0001,
                                32000, 32001)
        self.request = Endpoint(0x02AB_0000_00FE, 0x02AB_0000_0001, 0x0A00_0002, 0x0A00_0001,
                                33000, 33001)
        self.ttl = 64
        self.price_position = 0
        self.quantity_position = 1
        self.keys = []            # (bytes, role number) in entry order
        self.symbols = []

    def key(self, name, role):
        self.keys.append((name.encode() if isinstance(name, str) else bytes(name),
                          ROLE_NAMES[role] if isinstance(role, str) else role))

    def symbol(self, *args, **kwargs):
        symbol = Symbol(*args, **kwargs)
        self.symbols.append(symbol)
        return symbol

    def by_name(self, name):
        name = name.encode() if isinstance(name, str) else name
        for symbol in self.symbols:
            if symbol.name == name:
                return symbol
        return None

    # SYMBOL TABLE PLACEMENT

    def slots(self):
        taken = {}
        for symbol in self.symbols:
            home = wire.symbol_slot(symbol.name)
            for probe in range(PROBES):
                slot = (home + probe) % SLOTS
                if slot not in taken:
                    taken[slot] = symbol
                    break
            else:
                raise ValueError('no free slot for %r' % symbol.name)
        return taken

    # SPI WRITES

    def writes(self):
        out = [(CONTROL, 0)]
        for port, base in FEED_BASE.items():
            if self.match_mac:
                out += [(base + 0, self.feed.dst_mac >> 32), (base + 1, self.feed.dst_mac & 0xFFFFFFFF),
                        (base + 4, 1)]
            out += [(base + 2, self.feed.dst_ip), (base + 3, self.feed.dst_port)]
        out += endpoint_writes(PUBLISHER, self.publish)
        if self.ttl != 64:
            out.append((PUBLISHER + 7, self.ttl))
        out += endpoint_writes(ARBITER + 8, self.request)[4:]
        if (self.price_position, self.quantity_position) != (0, 1):
            out.append((LANES, self.price_position | (self.quantity_position << 4)))

        staged = {}
        for entry, (name, role) in enumerate(self.keys):
            out += staged_writes(staged, KEY_TABLE + 8 * entry, name)
            out.append((KEY_TABLE + 8 * entry + 4, len(name) | (role << 8)))
        for slot, symbol in sorted(self.slots().items()):
            out += staged_writes(staged, SYMBOL_TABLE + 8 * slot, symbol.name)
            out.append((SYMBOL_TABLE + 8 * slot + 4,
                        (1 << 31) | (len(symbol.name) << 16) | symbol.index))
        for symbol in self.symbols:
            out.append((SYMBOL_CONFIG + symbol.index,
                        symbol_config_word(symbol.enable, symbol.price_scale, symbol.quantity_scale)))
        return out


def endpoint_writes(base, endpoint):
    return [(base + 0, endpoint.dst_mac >> 32), (base + 1, endpoint.dst_mac & 0xFFFFFFFF),
            (base + 2, endpoint.src_mac >> 32), (base + 3, endpoint.src_mac & 0xFFFFFFFF),
            (base + 4, endpoint.src_ip), (base + 5, endpoint.dst_ip),
            (base + 6, (endpoint.src_port << 16) | endpoint.dst_port)]


def staged_writes(staged, base, name):
    # A nonzero word is always written, because the staging may belong to the entry.
    # A zero word is written only when the staging could still hold an older name.
    out = []
    for i, word in enumerate(name_words(name)):
        if word or staged.get(i, 0):
            out.append((base + i, word))
        staged[i] = word
    return out
