import struct
import zlib

from fhmodel import wire


def test_fcs_is_ethernet_crc32_little_endian():
    assert zlib.crc32(b'123456789') == 0xCBF43926
    assert wire.crc32_fcs(b'123456789') == bytes.fromhex('2639f4cb')
    frame = b'\x01' * 60
    assert wire.fcs_good(frame + wire.crc32_fcs(frame))
    assert not wire.fcs_good(frame + b'\0\0\0\0')


def test_ipv4_checksum():
    header = bytes.fromhex('450000730000400040110000c0a80001c0a800c7')
    assert wire.ipv4_checksum(header) == 0xB861
    built = wire.ipv4_header(0x0A000001, 0x0A000002, 100, ident=7)
    assert wire.ipv4_checksum(built) == 0


def test_crc16_symbol_hash():
    assert wire.crc16_symbol(b'123456789') == 0x29B1
    assert wire.crc16_symbol(b'') == 0xFFFF
    assert wire.symbol_slot(b'BTCUSD') == wire.crc16_symbol(b'BTCUSD') & 0x3FF


def test_udp_frame_round_trip_and_padding():
    frame = wire.udp_frame(0x0200000000AA, 0x0200000000BB, 0x0A000001, 0xEF000001, 1000, 2000, b'xy')
    assert len(frame) == 64
    gram = wire.Datagram(frame)
    assert gram.fcs_ok and gram.header_problem() is None
    assert gram.payload == b'xy'
    assert (gram.dst_port, gram.udp_length, gram.total_length) == (2000, 10, 30)


def test_datagram_header_problems():
    good = dict(dst_mac=1, src_mac=2, src_ip=3, dst_ip=4, src_port=5, dst_port=6, payload=b'z' * 20)
    assert wire.Datagram(wire.udp_frame(**good, ethertype=0x8100)).header_problem() == 'ethertype'
    frame = bytearray(wire.udp_frame(**good))
    frame[14 + 6] |= 0x20
    assert wire.Datagram(frame).header_problem() in ('fragment', 'ip checksum')
    frame = bytearray(wire.udp_frame(**good, udp_length=30))
    assert wire.Datagram(frame).header_problem() == 'udp length'


def test_websocket_length_forms():
    for size, form, header in ((5, 7, 2), (125, 7, 2), (126, 16, 4), (300, 16, 4), (10, 64, 10)):
        data = wire.websocket_frame(b'a' * size, length_form=form if form == 64 else None)
        parsed = wire.WebSocketFrame(data)
        assert parsed.length_ok and parsed.header_bytes == header and parsed.payload == b'a' * size


def test_websocket_masking_rsv_fin_opcode():
    data = wire.websocket_frame(b'{"s":"X"}', opcode=2, fin=False, rsv=5, mask=0xA1B2C3D4)
    parsed = wire.WebSocketFrame(data)
    assert parsed.payload == b'{"s":"X"}'
    assert (parsed.fin, parsed.rsv, parsed.opcode) == (0, 5, 2)
    assert data[1] & 0x80 and data[6:] != b'{"s":"X"}'


def test_websocket_bad_lengths():
    assert not wire.WebSocketFrame(wire.websocket_frame(b'abc', length=4)).length_ok
    assert not wire.WebSocketFrame(wire.websocket_frame(b'abc', length=2)).length_ok
    assert not wire.WebSocketFrame(b'\x81').length_ok
    assert not wire.WebSocketFrame(b'\x81\x7e\x00').length_ok


def test_feed_payload_is_big_endian_sequence():
    payload = wire.feed_payload(0x0102030405060708, b'zz')
    assert payload[:8] == struct.pack('>Q', 0x0102030405060708) and payload[8:] == b'zz'
