import struct

from . import config, wire

PUBLISH_MAGIC = 0x4642
REQUEST_MAGIC = 0x4652
PUBLISH_PAYLOAD = 100
REQUEST_PAYLOAD = 88
PUBLISH_FRAME = 142
FRAME_BYTE_TIMES = 166

FLAG_BITS = {'stale': 0, 'crossed': 1, 'snapshot': 2, 'bid_truncated': 3, 'ask_truncated': 4,
             'corrected': 5, 'rejected': 6}


def endpoint(regs, base):
    def reg(offset, default=0):
        return regs.get(base + offset, default)
    return config.Endpoint((reg(0) << 32) | reg(1), (reg(2) << 32) | reg(3), reg(4), reg(5),
                           reg(6) >> 16, reg(6) & 0xFFFF)


# PUBLISH FRAME

def publish_payload(sym, flags, merged, record, counter):
    out = struct.pack('>HHHHQBBH', PUBLISH_MAGIC, sym, flags, min(merged, 0xFFFF), record.seq,
                      record.bid_count, record.ask_count, counter & 0xFFFF)
    for price, quantity in record.bids + record.asks:
        out += struct.pack('>II', price, quantity)
    return out


def flag_word(record, snapshot, corrected, rejected):
    values = {'stale': record.stale, 'crossed': record.crossed, 'snapshot': snapshot,
              'bid_truncated': record.bid_truncated, 'ask_truncated': record.ask_truncated,
              'corrected': corrected, 'rejected': rejected}
    return sum(1 << FLAG_BITS[name] for name, value in values.items() if value)


def publish_frame(regs, payload, ident):
    ends = endpoint(regs, config.PUBLISHER)
    return wire.udp_frame(ends.dst_mac, ends.src_mac, ends.src_ip, ends.dst_ip, ends.src_port,
                          ends.dst_port, payload, ident=ident, ttl=regs.get(config.PUBLISHER + 7, 64))


class Publication:
    def __init__(self, data):
        self.gram = wire.Datagram(data)
        payload = self.gram.payload
        self.size_ok = len(payload) == PUBLISH_PAYLOAD and len(data) == PUBLISH_FRAME + 4
        if len(payload) < PUBLISH_PAYLOAD:
            payload = payload.ljust(PUBLISH_PAYLOAD, b'\0')
        (self.magic, self.sym, self.flags, self.merged, self.seq, self.bid_count, self.ask_count,
         self.counter) = struct.unpack('>HHHHQBBH', payload[:20])
        levels = struct.unpack('>20I', payload[20:100])
        self.bids = tuple((levels[2 * i], levels[2 * i + 1]) for i in range(5))
        self.asks = tuple((levels[10 + 2 * i], levels[11 + 2 * i]) for i in range(5))

    def flag(self, name):
        return bool(self.flags >> FLAG_BITS[name] & 1)

    def state(self):
        """The fields that must equal the model's record."""
        return (self.flag('stale'), self.flag('crossed'), self.flag('bid_truncated'),
                self.flag('ask_truncated'), self.seq, self.bid_count, self.ask_count,
                self.bids, self.asks)


# SNAPSHOT REQUEST FRAME

def request_payload(stale, counter, gap):
    stale_map = bytearray(64)
    for sym in stale:
        stale_map[sym // 8] |= 1 << (sym % 8)
    return struct.pack('>HHIQQ', REQUEST_MAGIC, len(stale), counter & 0xFFFFFFFF, gap[0], gap[1]) \
        + bytes(stale_map)


def request_frame(regs, payload, ident=0):
    ends = endpoint(regs, config.ARBITER + 8)
    return wire.udp_frame(ends.dst_mac, ends.src_mac, ends.src_ip, ends.dst_ip, ends.src_port,
                          ends.dst_port, payload, ident=ident)


class Request:
    def __init__(self, data):
        self.gram = wire.Datagram(data)
        payload = self.gram.payload.ljust(REQUEST_PAYLOAD, b'\0')
        self.size_ok = len(self.gram.payload) == REQUEST_PAYLOAD
        self.magic, self.count, self.counter, first, end = struct.unpack('>HHIQQ', payload[:24])
        self.gap = (first, end)
        self.stale = frozenset(8 * k + j for k in range(64) for j in range(8)
                               if payload[24 + k] >> j & 1)
