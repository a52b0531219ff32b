from . import numbers

MAX_DEPTH = 32
MAX_SYMBOL = 16
MAX_KEY = 16
LEVEL_BUFFER = 1024

# Message end status, as MS_* in the package
OK = 'ok'
JSON = 'json'
BAD_LEVEL = 'bad_level'
SYMBOL_TWICE = 'symbol_twice'
ABANDONED = 'abandoned'
GAP = 'gap'
BUFFER_FULL = 'buffer_full'
OTHER_TYPE = 'other_type'
LONG_SYMBOL = 'long_symbol'

MS_CODE = {OK: 0, JSON: 1, BAD_LEVEL: 2, SYMBOL_TWICE: 3, ABANDONED: 4, GAP: 5,
           BUFFER_FULL: 6, OTHER_TYPE: 7, LONG_SYMBOL: 8}

# Key roles, as KR_* in the package
ROLE_SYMBOL, ROLE_TYPE, ROLE_BIDS, ROLE_ASKS = 1, 2, 3, 4
ROLE_PRICE, ROLE_QUANTITY, ROLE_CONTAINER = 5, 6, 7
ROLE_SNAPSHOT, ROLE_UPDATE, ROLE_IGNORE = 8, 9, 10

WHITESPACE = b' \t\r\n'
BARE = b'0123456789.+-eE'
LITERALS = (b'true', b'false', b'null')


class Stop(Exception):
    def __init__(self, status):
        super().__init__(status)
        self.status = status


class OutOfBytes(Exception):
    pass


class Message:
    """What one lane reports for a message: END status, symbol, type and level items."""

    def __init__(self):
        self.status = OK
        self.cause = None
        self.symbol = None
        self.symbol_seen = False
        self.snapshot = False
        self.type_settled = False
        self.full = False
        self.levels = []          # (side, price, quantity), each a numbers.convert result

    def __repr__(self):
        return 'Message(%s, %r, snapshot=%s, %d levels)' % (self.status, self.symbol,
                                                            self.snapshot, len(self.levels))


def key_lookup(entries):
    """Dictionary of key bytes to role from (bytes, role) entries; the lower entry wins."""
    table = {}
    for name, role in entries:
        if role and 1 <= len(name) <= MAX_KEY and name not in table:
            table[bytes(name)] = role
    return table


class Lane:
    def __init__(self, keys, price_position=0, quantity_position=1):
        self.keys = keys if isinstance(keys, dict) else key_lookup(keys)
        self.price_position = price_position
        self.quantity_position = quantity_position
        self.type_values = {k: r for k, r in self.keys.items() if r in (ROLE_SNAPSHOT, ROLE_UPDATE)}

    def parse(self, data, complete=True):
        self.data = bytes(data)
        self.pos = 0
        self.message = Message()
        try:
            self.blank()
            if self.peek() != ord('{'):
                raise Stop(JSON)
            self.object(1, message=True)
            self.blank()
            if self.pos != len(self.data):
                raise Stop(JSON)
        except Stop as stop:
            self.message.status = stop.status
        except OutOfBytes:
            if complete:
                self.message.status = JSON
        if self.message.full:
            self.message.status = BUFFER_FULL
        return self.message

    # BYTES

    def peek(self):
        if self.pos >= len(self.data):
            raise OutOfBytes()
        return self.data[self.pos]

    def take(self):
        byte = self.peek()
        self.pos += 1
        return byte

    def blank(self):
        while self.pos < len(self.data) and self.data[self.pos] in WHITESPACE:
            self.pos += 1

    def expect(self, char):
        self.blank()
        if self.take() != ord(char):
            raise Stop(JSON)

    # TOKENS

    def string(self):
        if self.take() != ord('"'):
            raise Stop(JSON)
        start = self.pos
        while True:
            byte = self.take()
            if byte == ord('"'):
                return self.data[start:self.pos - 1]
            if byte < 0x20:
                raise Stop(JSON)
            if byte == ord('\\'):
                escaped = self.take()
                if escaped == ord('u'):
                    for _ in range(4):
                        self.take()

    def bare(self):
        start = self.pos
        while self.pos < len(self.data) and self.data[self.pos] in BARE:
            self.pos += 1
        if self.pos == len(self.data):
            raise OutOfBytes()
        if self.pos > start:
            return self.data[start:self.pos]
        for literal in LITERALS:
            if self.data.startswith(literal, self.pos):
                self.pos += len(literal)
                if self.pos == len(self.data):
                    raise OutOfBytes()
                return literal
            if literal.startswith(self.data[self.pos:]):
                raise OutOfBytes()
        raise Stop(JSON)

    def skip(self, depth):
        self.blank()
        byte = self.peek()
        if byte == ord('"'):
            self.string()
        elif byte == ord('{'):
            self.object(depth + 1, message=False, level=None)
        elif byte == ord('['):
            self.array(depth + 1)
        else:
            self.bare()

    def array(self, depth, element=None):
        if depth > MAX_DEPTH:
            raise Stop(JSON)
        self.take()
        self.blank()
        if self.peek() == ord(']'):
            self.take()
            return
        index = 0
        while True:
            if element is None:
                self.skip(depth)
            else:
                element(index, depth)
            index += 1
            self.blank()
            byte = self.take()
            if byte == ord(']'):
                return
            if byte != ord(','):
                raise Stop(JSON)

    # OBJECTS

    def object(self, depth, message, level=None):
        if depth > MAX_DEPTH:
            raise Stop(JSON)
        self.take()
        self.blank()
        if self.peek() == ord('}'):
            self.take()
            return
        while True:
            self.blank()
            key = self.string()
            self.expect(':')
            self.blank()
            role = self.keys.get(key, 0)
            if message:
                self.message_value(role, depth)
            elif level is not None and role in (ROLE_PRICE, ROLE_QUANTITY):
                slot = 0 if role == ROLE_PRICE else 1
                if level[slot] is not None:
                    raise Stop(BAD_LEVEL)
                level[slot] = self.number(depth)
            else:
                self.skip(depth)
            self.blank()
            byte = self.take()
            if byte == ord('}'):
                return
            if byte != ord(','):
                raise Stop(JSON)

    def message_value(self, role, depth):
        message = self.message
        byte = self.peek()
        if role == ROLE_SYMBOL:
            if message.symbol_seen:
                raise Stop(SYMBOL_TWICE)
            message.symbol_seen = True
            if byte != ord('"'):
                raise Stop(LONG_SYMBOL)
            name = self.string()
            if not 1 <= len(name) <= MAX_SYMBOL:
                raise Stop(LONG_SYMBOL)
            message.symbol = name
        elif role == ROLE_TYPE and not message.type_settled:
            message.type_settled = True
            if byte != ord('"'):
                self.skip(depth)
                raise Stop(OTHER_TYPE)
            kind = self.type_values.get(self.string())
            if kind is None:
                raise Stop(OTHER_TYPE)
            message.snapshot = kind == ROLE_SNAPSHOT
        elif role in (ROLE_BIDS, ROLE_ASKS):
            if byte != ord('['):
                raise Stop(BAD_LEVEL)
            side = 'bid' if role == ROLE_BIDS else 'ask'
            self.array(depth + 1, lambda index, d: self.level(side, d))
        elif role == ROLE_CONTAINER and byte == ord('{'):
            self.object(depth + 1, message=True)
        else:
            self.skip(depth)

    # LEVELS AND NUMBERS

    def level(self, side, depth):
        self.blank()
        byte = self.peek()
        found = [None, None]
        if byte == ord('['):
            def element(index, d):
                positions = (self.price_position, self.quantity_position)
                if index in positions:
                    found[positions.index(index)] = self.number(d)
                else:
                    self.skip(d)
            self.array(depth + 1, element)
        elif byte == ord('{'):
            self.object(depth + 1, message=False, level=found)
        else:
            raise Stop(BAD_LEVEL)
        if found[0] is None or found[1] is None:
            raise Stop(BAD_LEVEL)
        message = self.message
        message.type_settled = True
        if message.full:
            return
        message.levels.append((side, found[0], found[1]))
        if message.symbol is None and len(message.levels) > LEVEL_BUFFER:
            # The lane drops the levels and goes on scanning, so a symbol key later in the
            # message is still found and its symbol is marked stale.
            message.full = True
            message.levels = []

    def number(self, depth):
        self.blank()
        byte = self.peek()
        if byte == ord('"'):
            return numbers.convert(self.string())
        if byte in (ord('['), ord('{')):
            self.skip(depth)
            return numbers.MALFORMED
        text = self.bare()
        if text in LITERALS:
            return numbers.MALFORMED
        return numbers.convert(text)
