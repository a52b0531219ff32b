import struct
import zlib

ETHERTYPE_IPV4 = 0x0800
PREAMBLE_BYTES = 8           # seven preamble bytes and the SFD
IDLE_BYTES = 12
MIN_FRAME = 60               # before the FCS


# CHECKSUMS

def crc32_fcs(data):
    return struct.pack('<I', zlib.crc32(bytes(data)) & 0xFFFFFFFF)


def fcs_good(frame):
    return len(frame) >= 4 and crc32_fcs(frame[:-4]) == bytes(frame[-4:])


def ipv4_checksum(header):
    if len(header) % 2:
        header = bytes(header) + b'\0'
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def crc16_symbol(name):
    crc = 0xFFFF
    for byte in bytes(name):
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def symbol_slot(name):
    return crc16_symbol(name) & 0x3FF


def key_slot(name):
    """Home slot of a key-table name in the lanes' hash table."""
    return crc16_symbol(name) & 0x1FF


# ADDRESSES

def mac_bytes(mac):
    return mac.to_bytes(6, 'big')


def ip_bytes(ip):
    return ip.to_bytes(4, 'big')


# ETHERNET, IPV4 AND UDP

def ipv4_header(src_ip, dst_ip, payload_len, ident=0, ttl=64, dont_fragment=True,
                more_fragments=False, fragment_offset=0, protocol=17, version=4, ihl=5):
    flags = (0x4000 if dont_fragment else 0) | (0x2000 if more_fragments else 0)
    header = bytearray(struct.pack('>BBHHHBBH4s4s', (version << 4) | ihl, 0, 20 + payload_len,
                                   ident & 0xFFFF, flags | fragment_offset, ttl, protocol, 0,
                                   ip_bytes(src_ip), ip_bytes(dst_ip)))
    struct.pack_into('>H', header, 10, ipv4_checksum(header))
    return bytes(header)


def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload, ident=0, ttl=64,
              ethertype=ETHERTYPE_IPV4, udp_length=None, pad=True, fcs=True):
    udp_len = 8 + len(payload) if udp_length is None else udp_length
    udp = struct.pack('>HHHH', src_port, dst_port, udp_len, 0) + bytes(payload)
    frame = mac_bytes(dst_mac) + mac_bytes(src_mac) + struct.pack('>H', ethertype)
    frame += ipv4_header(src_ip, dst_ip, len(udp), ident=ident, ttl=ttl) + udp
    if pad and len(frame) < MIN_FRAME:
        frame += bytes(MIN_FRAME - len(frame))
    if fcs:
        frame += crc32_fcs(frame)
    return frame


class Datagram:
    """One parsed Ethernet II / IPv4 / UDP frame, FCS included in the input."""

    def __init__(self, frame):
        self.frame = bytes(frame)
        self.fcs_ok = fcs_good(self.frame)
        self.error = None
        self.payload = b''
        body = self.frame[:-4]
        if len(body) < 42:
            self.error = 'short'
            self.dst_mac = self.src_mac = self.src_ip = self.dst_ip = 0
            self.src_port = self.dst_port = self.ident = self.ttl = self.udp_checksum = 0
            self.dont_fragment = False
            return
        self.dst_mac = int.from_bytes(body[0:6], 'big')
        self.src_mac = int.from_bytes(body[6:12], 'big')
        self.ethertype = int.from_bytes(body[12:14], 'big')
        ip = body[14:34]
        self.version = ip[0] >> 4
        self.ihl = ip[0] & 0xF
        self.total_length = int.from_bytes(ip[2:4], 'big')
        self.ident = int.from_bytes(ip[4:6], 'big')
        flags = int.from_bytes(ip[6:8], 'big')
        self.dont_fragment = bool(flags & 0x4000)
        self.more_fragments = bool(flags & 0x2000)
        self.fragment_offset = flags & 0x1FFF
        self.ttl = ip[8]
        self.protocol = ip[9]
        self.ip_checksum_ok = ipv4_checksum(ip) == 0
        self.src_ip = int.from_bytes(ip[12:16], 'big')
        self.dst_ip = int.from_bytes(ip[16:20], 'big')
        udp = body[34:42]
        self.src_port, self.dst_port, self.udp_length, self.udp_checksum = struct.unpack('>HHHH', udp)
        end = 34 + self.udp_length
        self.payload = body[42:end] if self.udp_length >= 8 else b''
        self.payload_complete = end <= len(body)

    def header_problem(self):
        if self.error:
            return self.error
        if self.ethertype != ETHERTYPE_IPV4:
            return 'ethertype'
        if self.version != 4 or self.ihl != 5:
            return 'ip version'
        if self.more_fragments or self.fragment_offset:
            return 'fragment'
        if self.protocol != 17:
            return 'protocol'
        if not self.ip_checksum_ok:
            return 'ip checksum'
        if self.udp_length != self.total_length - 20 or not self.payload_complete:
            return 'udp length'
        return None


# WEBSOCKET

def websocket_frame(payload, opcode=1, fin=True, rsv=0, mask=None, length_form=None, length=None):
    payload = bytes(payload)
    size = len(payload) if length is None else length
    if length_form is None:
        length_form = 7 if size < 126 else (16 if size < 65536 else 64)
    header = bytearray([(0x80 if fin else 0) | ((rsv & 7) << 4) | (opcode & 0xF)])
    mask_bit = 0x80 if mask is not None else 0
    if length_form == 7:
        header.append(mask_bit | size)
    elif length_form == 16:
        header.append(mask_bit | 126)
        header += struct.pack('>H', size)
    else:
        header.append(mask_bit | 127)
        header += struct.pack('>Q', size)
    if mask is not None:
        key = struct.pack('>I', mask)
        header += key
        payload = bytes(b ^ key[i % 4] for i, b in enumerate(payload))
    return bytes(header) + payload


class WebSocketFrame:
    """Header fields of one frame that must fill `data` exactly."""

    def __init__(self, data):
        data = bytes(data)
        self.length_ok = False
        self.fin = self.rsv = self.opcode = 0
        self.payload = b''
        if len(data) < 2:
            return
        self.fin = data[0] >> 7
        self.rsv = (data[0] >> 4) & 7
        self.opcode = data[0] & 0xF
        masked = data[1] >> 7
        size = data[1] & 0x7F
        pos = 2
        if size == 126:
            if len(data) < 4:
                return
            size = int.from_bytes(data[2:4], 'big')
            pos = 4
        elif size == 127:
            if len(data) < 10:
                return
            size = int.from_bytes(data[2:10], 'big')
            pos = 10
        key = b''
        if masked:
            key = data[pos:pos + 4]
            pos += 4
        if pos + size != len(data) or len(key) not in (0, 4) or (masked and len(key) != 4):
            return
        self.length_ok = True
        self.header_bytes = pos
        body = data[pos:]
        if masked:
            body = bytes(b ^ key[i % 4] for i, b in enumerate(body))
        self.payload = body


def feed_payload(seq, ws_bytes):
    return struct.pack('>Q', seq & 0xFFFFFFFFFFFFFFFF) + bytes(ws_bytes)
