import argparse
import os
import sys

from . import card, config, wire
from .interface_cases import INTERFACE_CASES
from .key_cases import KEY_CASES
from .lag_cases import LAG_CASES
from .register_cases import REGISTER_CASES, TRANSMIT_READS
from .report_cases import REPORT_CASES
from .review_cases import REVIEW_CASES
from .start_cases import START_CASES
from .venue import BASE_KEYS, CONTAINER_KEYS, NS, OBJECT_KEYS, Case, Style, US, render

MERGE = config.MERGE
ARBITER = config.ARBITER
BID = config.SIDE_BASE['bid']
ASK = config.SIDE_BASE['ask']

COMMON_READS = [MERGE + 0x10, MERGE + 0x11, MERGE + 0x13, ARBITER + 0x10, ARBITER + 0x12,
                config.STALE_MAP]
FOUR_SYMBOLS = [('BTCUSD', 0, 2, 4), ('ETHUSD', 1, 2, 4), ('SOLUSD', 2, 3, 2), ('XRPUSD', 3, 4, 0)]


def opening(case, names=None, style=None):
    names = names or [s.name.decode() for s in case.config.symbols if s.enable]
    for name in names:
        case.message(case.snapshot_text(name, style), spacing=3)


# ORDINARY TRAFFIC

def basic_traffic():
    case = Case('basic_traffic', seed=11, keys=BASE_KEYS + OBJECT_KEYS + CONTAINER_KEYS,
                symbols=FOUR_SYMBOLS)
    case.configure()
    opening(case)
    case.traffic(30)
    case.control(9, b'ping')
    case.message('{"event":"heartbeat"}')
    case.message('{"s":"DOGEUSD","type":"update","b":[["0.1","5"]]}')
    case.control(10, b'pong')
    case.traffic(20)
    case.finish(COMMON_READS + [ARBITER + 0x13, MERGE + 0x12, BID + 0x10, ASK + 0x10, 0x0A00]
                + TRANSMIT_READS)
    return case


def message_styles():
    case = Case('message_styles', seed=12, keys=BASE_KEYS + OBJECT_KEYS + CONTAINER_KEYS,
                symbols=FOUR_SYMBOLS[:3])
    case.configure()
    opening(case)
    book = [(4300012, 12), (4300000, 7)]
    styles = [Style(quoted=False), Style(objects=True), Style(symbol_last=True),
              Style(container=True), Style(type_key=False, extras=True), Style(spaces=True, trim=True),
              Style(quoted=False, objects=True, symbol_last=True, trailing=3)]
    for style in styles:
        case.message(render('BTCUSD', 'update', book, None, style, 2, 4), spacing=4)
        book = [(p - 100, q + 1) for p, q in book]
    texts = [
        b'{"s":"ETHUSD","b":[["2500.10","1.5"],["2500.00","0"]],"a":[{"q":"3","p":"2501"}]}',
        b'{"type":"update","data":{"s":"ETHUSD","a":[[2502,1]]},"s2":"x"}',
        b'{ "s" : "ETHUSD" , "b" : [ [ 2499.5 , 2 , 17 ] ] }',
        b'{"s":"ETHUSD","x":{"s":"BTCUSD","b":[[1,1]]},"b":[["2498",0.0001]]}',
        b'{"a":[["2503","2"]],"s":"ETHUSD","type":"snapshot"}',
        b'{"s":"ETH\\u0055SD","b":[["1","1"]]}',
        b'{"s":"SOLUSD","type":"snapshot","b":[["10.5","1"],["10.4","2"]],"a":[["10.6","1"]]}',
        b'{"s":"SOLUSD","b":[["10.7","1"]]}',
    ]
    for text in texts:
        case.message(text, spacing=4)
    case.finish(COMMON_READS + [MERGE + 0x1C])
    return case


def fragments():
    case = Case('fragments', seed=13, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.message(case.snapshot_text('BTCUSD', depth=10), fragments=3)
    case.message(case.update_text('ETHUSD', 4), fragments=2, mask=0x1234ABCD)
    seq, _ = case.send(wire.websocket_frame(case.update_text('BTCUSD', 3)[:20], fin=False))
    case.control(9, b'mid')
    case.send(wire.websocket_frame(case.update_text('BTCUSD', 3)[20:], opcode=0))
    text = case.update_text('ETHUSD', 6)
    case.send(wire.websocket_frame(text[:15], fin=False, mask=0x0BADF00D))
    case.send(wire.websocket_frame(text[15:], opcode=0, fin=True, mask=0x01020304))
    case.send(wire.websocket_frame(case.snapshot_text('ETHUSD', depth=12), length_form=64))
    case.send(wire.websocket_frame(case.update_text('BTCUSD', 2), opcode=2))
    case.send(wire.websocket_frame(b'"s":"BTCUSD"}', opcode=0))
    case.send(wire.websocket_frame(b'{"s":"BTCUSD","b":[', fin=False))
    case.send(wire.websocket_frame(case.update_text('ETHUSD', 2)))
    case.traffic(10)
    case.finish(COMMON_READS + [ARBITER + 0x17, ARBITER + 0x1A, MERGE + 0x20, ARBITER + 0x13])
    return case


# FEED ERRORS

def feed_errors():
    case = Case('feed_errors', seed=14, symbols=FOUR_SYMBOLS[:3])
    case.configure()
    opening(case)
    case.traffic(4)
    case.message(case.update_text('BTCUSD', 2), fcs='a')
    case.message(case.update_text('ETHUSD', 2), fcs='b')
    case.message(case.update_text('SOLUSD', 2), ports='a')
    case.message(case.update_text('BTCUSD', 2), ports='b')
    case.traffic(3)
    case.send(wire.websocket_frame(case.update_text('ETHUSD', 1), rsv=4))
    case.send(wire.websocket_frame(case.update_text('ETHUSD', 1), length=40))
    case.send(wire.websocket_frame(b'x', opcode=3))
    case.send(wire.websocket_frame(b'ping', opcode=9, fin=False))
    case.send(wire.websocket_frame(b'p' * 126, opcode=10))
    case.traffic(3)
    feed = case.config.feed
    wrong = [
        lambda p: wire.udp_frame(feed.dst_mac, feed.src_mac, feed.src_ip, feed.dst_ip + 1,
                                 feed.src_port, feed.dst_port, p),
        lambda p: wire.udp_frame(feed.dst_mac, feed.src_mac, feed.src_ip, feed.dst_ip,
                                 feed.src_port, feed.dst_port + 1, p),
        lambda p: wire.udp_frame(feed.dst_mac, feed.src_mac, feed.src_ip, feed.dst_ip,
                                 feed.src_port, feed.dst_port, p, ethertype=0x8100),
    ]
    for builder in wrong:
        case.send(wire.websocket_frame(b'{"s":"BTCUSD"}'), seq=case.seq, frame_builder=builder)
    case.send(b'', seq=case.seq, frame_builder=lambda p: wire.udp_frame(
        feed.dst_mac, feed.src_mac, feed.src_ip, feed.dst_ip, feed.src_port, feed.dst_port, p[:9]))
    case.traffic(2)
    case.seq += 2
    case.wait(5)
    case.traffic(4)
    case.finish(COMMON_READS + [ARBITER + 0x14, ARBITER + 0x15, ARBITER + 0x16, ARBITER + 0x11,
                                ARBITER + 0x21, ARBITER + 0x23, MERGE + 0x22,
                                config.FEED_BASE['a'] + 0x12, config.FEED_BASE['b'] + 0x11])
    return case


def corrupted_sequence():
    case = Case('corrupted_sequence', seed=15, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.set_skew(0, 3)
    case.message(case.update_text('BTCUSD', 2), seq_corrupt='a')
    case.message(case.update_text('ETHUSD', 2), seq_corrupt='b')
    case.set_skew(3, 0)
    case.message(case.update_text('BTCUSD', 2), seq_corrupt='a')
    case.message(case.update_text('ETHUSD', 2), seq_corrupt='b')
    case.traffic(6)
    case.finish(COMMON_READS + [ARBITER + 0x12, ARBITER + 0x05, MERGE + 0x22])
    return case


# NUMBERS AND MESSAGES

def number_rejects():
    case = Case('number_rejects', seed=16, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    bad = ['"1.123"', '"99999999.99"', '"1e3"', '1E3', '"-5"', '-5', '""', '"+1"', '".5"', '"1."',
           'true', 'null', '"1.2.3"', '" 1"', '"0.0000000001"', '"4294967296"', '"-1e5"', '"1e-5"',
           '"1.2.3e"', '[1]']
    for i, text in enumerate(bad):
        case.message('{"s":"BTCUSD","b":[["100.%02d","1"],[%s,"2"]]}' % (i, text), spacing=2.5)
        case.message(case.snapshot_text('BTCUSD'), spacing=2.5)
    case.message('{"s":"ETHUSD","b":[["100","1.00001"]]}')
    case.message('{"s":"ETHUSD","b":[["00100.5000","0001"]]}')
    case.message(case.snapshot_text('ETHUSD'))
    case.finish(COMMON_READS + [MERGE + n for n in range(0x16, 0x1C)])
    return case


def message_rejects():
    case = Case('message_rejects', seed=17, keys=BASE_KEYS + OBJECT_KEYS,
                symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    texts = [
        b'{"s":"BTCUSD","b":[["1","1"]]',
        b'["s","BTCUSD"]',
        b'{"s":"BTCUSD","b":[["1","1"]]} x',
        b'{"s":"BTCUSD","b":[["1"]]}',
        b'{"s":"BTCUSD","b":[{"p":"1","p":"2","q":"1"}]}',
        b'{"s":"BTCUSD","b":["1"]}',
        b'{"s":"BTCUSD","b":{"p":"1"}}',
        b'{"s":"BTCUSD","b":[["1","1"]],"s":"ETHUSD"}',
        b'{"s":"ABCDEFGHIJKLMNOPQ","b":[["1","1"]]}',
        b'{"s":"BTCUSD","type":"trade","b":[["1","1"]]}',
        b'{"s":"BTCUSD","b":[["1","1"]],"type":"trade"}',
        b'{"s":"BTCUSD","x":' + b'[' * 31 + b']' * 31 + b'}',
        b'{"s":"BTCUSD","x":' + b'[' * 32 + b']' * 32 + b'}',
        b'{"s":"BTC\x01USD"}',
        b'{"s":"ETHUSD","b":[["1",[2]]]}',
        b'{"event":"subscribed","channel":"book"}',
        b'{"b":[["1","1"]],"x":nope}',
    ]
    for text in texts:
        case.message(text, spacing=2.5)
    case.message(case.snapshot_text('BTCUSD'))
    case.message(case.snapshot_text('ETHUSD'))
    case.finish(COMMON_READS + [MERGE + n for n in (0x12, 0x15, 0x1C, 0x1D, 0x1E, 0x1F)])
    return case


# DESIGN REVIEW CASES

def end_after_scrub():
    case = Case('end_after_scrub', seed=21, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    for i in range(6):
        asks = [(250100 + 10 * k, 3 + k) for k in range(10)]
        text = render('BTCUSD', 'update', [(240000 + i, 1)], asks, Style(), 2, 4)
        case.message(text, spacing=1)
        case.wait(20)
    case.finish(COMMON_READS)
    return case


def short_behind_long():
    case = Case('short_behind_long', seed=22, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.wait(10)
    bids = [(300000 - 10 * k, 1 + k) for k in range(45)]
    asks = [(300010 + 10 * k, 1 + k) for k in range(45)]
    text = render('ETHUSD', 'snapshot', bids, asks, Style(), 2, 4)[:1100]
    text = text[:text.rindex(b']') + 1] + b']}'
    case.message(text, spacing=0)
    case.message(case.update_text('BTCUSD', 4), spacing=20)

    # A snapshot in five frames is applied as its frames pass the FCS, so an update a few
    # microseconds behind it finds the publish port idle.
    bids = [(300000 - 10 * k, 1 + k) for k in range(120)]
    asks = [(300010 + 10 * k, 1 + k) for k in range(120)]
    text = render('ETHUSD', 'snapshot', bids, asks, Style(), 2, 4)
    case.message(text, fragments=5, spacing=4)
    case.message(case.update_text('BTCUSD', 4), spacing=20)
    case.finish(COMMON_READS)
    return case


def btc_scales():
    symbols = [('BTCUSD', 7, 2, 8), ('ETHUSD', 9, 4, 6)]
    case = Case('btc_scales', seed=23, symbols=symbols)
    case.configure()
    case.message('{"s":"BTCUSD","type":"snapshot","b":[["43000.12","0.00012"],["42999.5","1.25"]],'
                 '"a":[["43000.13","0.5"]]}')
    case.message('{"s":"ETHUSD","type":"snapshot","b":[["2250.1234","12.123456"]],'
                 '"a":[["2250.2","0.000001"]]}')
    case.message('{"s":"BTCUSD","b":[["43000.12","42.94967295"]]}')
    case.message('{"s":"BTCUSD","b":[["43000.12","42.94967296"]]}')
    case.message(case.snapshot_text('BTCUSD'))
    case.message('{"s":"BTCUSD","a":[["43000.131","1"]]}')
    case.message(case.snapshot_text('BTCUSD'))
    case.message('{"s":"ETHUSD","a":[["429496.7295","1"]]}')
    case.message('{"s":"ETHUSD","a":[["429496.7296","1"]]}')
    case.finish(COMMON_READS + [MERGE + 0x16, MERGE + 0x17])
    return case


def saturated_publish():
    symbols = [('S%d' % i, 10 + i, 2, 2) for i in range(5)]
    case = Case('saturated_publish', seed=24, symbols=symbols)
    case.configure()
    opening(case)
    names = [s[0] for s in symbols]
    for i in range(150):
        name = names[i % 5]
        case.message(render(name, 'update', [(1000 + i, 1 + i)], None, Style(quoted=False), 2, 2),
                     spacing=0)
    case.finish(COMMON_READS + TRANSMIT_READS, quiet=40)
    return case


def heartbeat_unknown():
    symbols = FOUR_SYMBOLS[:2] + [('ADAUSD', 4, 4, 0, False)]
    case = Case('heartbeat_unknown', seed=25, symbols=symbols)
    case.configure()
    opening(case)
    case.message('{"event":"heartbeat"}', spacing=0.5)
    case.message(case.update_text('BTCUSD'), spacing=0.5)
    case.message('{"s":"LTCUSD","b":[["60.1","1"]]}', spacing=0.5)
    case.message(case.update_text('ETHUSD'), spacing=0.5)
    case.message('{"s":"ADAUSD","b":[["0.31","100"]]}', spacing=0.5)
    case.message(case.update_text('BTCUSD'), spacing=0.5)
    case.traffic(8)

    # The stale map leaves out the disabled symbol until it is enabled, in a quiet window.
    case.wait(10)
    case.read(config.STALE_MAP)
    case.write(config.SYMBOL_CONFIG + 4, config.symbol_config_word(True, 4, 0))
    case.read(config.STALE_MAP)
    case.wait(80)
    case.message('{"s":"ADAUSD","b":[["0.31","100"]]}')
    case.message(case.snapshot_text('ADAUSD'))
    case.traffic(4)
    case.finish(COMMON_READS + [MERGE + 0x12, MERGE + 0x13, MERGE + 0x14])
    return case


RESET_READS = {
    'rx_a': (config.FEED_BASE['a'] + 0x01, config.FEED_BASE['a'] + 0x02),
    'rx_b': (config.FEED_BASE['b'] + 0x01, config.FEED_BASE['b'] + 0x02),
    'core': (ARBITER + 0x00, ARBITER + 0x10),
    'tx': (config.TRANSMIT + 0x11, config.TRANSMIT + 0x10),
}


def reset_case(domain):
    case = Case('reset_' + domain, seed=26 + len(domain), symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.traffic(6)
    case.wait(30)
    start = case.now
    # One read of the domain times out while it is held in reset, and the next transaction
    # after the release reads another of its registers.
    during, after = RESET_READS[domain]
    case.reset_pulse(domain, during=during)
    case.read(after)
    assert_time = case.spi_effect(len(case.stim.spi) - 4)
    release = case.spi_effect(len(case.stim.spi) - 2)
    if domain in ('rx_a', 'rx_b'):
        # Long frames on both ports span the reset, with the reset port's copy leading.
        # From just after the assertion the reset port starts nothing, and its next frame
        # starts in the first receive cycle after the release.
        port = domain[-1]
        other = 'b' if port == 'a' else 'a'
        case.stim.hold(port, assert_time + 2 * US)
        case.now = max(case.now, assert_time - 30 * US)
        case.skew = {port: 0, other: 4 * US}
        while case.now < release + 20 * US:
            case.message(case.snapshot_text('BTCUSD', depth=10), spacing=0.3)
            case.message(case.update_text('ETHUSD', 12), spacing=0.3)
    elif domain == 'core':
        # Only a ping, sent once on port A, can meet the reset, so the stream after it does
        # not depend on where the reset lands. Messages that arrive while the core is held
        # wait in the port buffers for the release.
        case.now = max(case.now, assert_time - 800 * NS)
        case.control(9, b'x' * 120, ports='a')
        case.now = assert_time + 4 * US
        case.message(case.snapshot_text('BTCUSD'), spacing=0.5)
        case.message(case.update_text('BTCUSD', 2), spacing=0.5)
        case.message(case.update_text('ETHUSD', 2), spacing=0.5)
        assert case.now + 2 * US < release - 4 * US
        case.now = release + 30 * US
    else:
        # Updates run through the reset, and the last arrives while tx is held, so its
        # publication is pending at the release.
        case.now = max(case.now, assert_time - 15 * US)
        for i in range(30):
            case.message(render('BTCUSD', 'update', [(5000 + i, 1 + i)], None, Style(), 2, 4),
                         spacing=0.2)
        case.now = max(case.now, release - 6 * US)
        case.message(render('ETHUSD', 'update', [(6000, 2)], None, Style(), 2, 4), spacing=0.2)
    case.now = max(case.now, release + 40 * US, start)
    case.skew = {'a': 0, 'b': 2 * US}
    case.message(render('BTCUSD', 'update', [(7000, 3)], None, Style(), 2, 4))
    opening(case)
    case.traffic(6)
    reads = COMMON_READS
    if domain in ('rx_a', 'rx_b'):
        base = config.FEED_BASE[domain[-1]]
        reads = reads + [base + 0x14, base + 0x15]
    if domain == 'tx':
        reads = reads + TRANSMIT_READS
    case.finish(reads)
    return case


def clock_stop():
    case = Case('clock_stop', seed=39, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.set_skew(0, 5)
    case.traffic(3)
    seq, indices = case.message(case.snapshot_text('ETHUSD', depth=12), spacing=0)[0]
    stop = case.stim.frames[indices['a']][1] + 2 * US
    case.stim.clock('a', stop, False)
    case.stim.clock('a', stop + 30 * US, True)
    case.wait(5)
    case.traffic(4, ports='b')
    case.now = max(case.now, stop + 50 * US)
    case.traffic(6)
    case.finish(COMMON_READS + [ARBITER + 0x19])
    return case


def reject_mid_message():
    case = Case('reject_mid_message', seed=31, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    levels = ['["%d.%02d","1"]' % (100 - k, k) for k in range(10)]
    levels[7] = '["92.123","1"]'
    case.message('{"s":"BTCUSD","b":[%s]}' % ','.join(levels))
    case.message(case.update_text('ETHUSD'))
    case.message(case.snapshot_text('BTCUSD'))
    case.finish(COMMON_READS + [MERGE + 0x16, BID + 0x10])
    return case


def pulled_cable():
    case = Case('pulled_cable', seed=32, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.traffic(4)
    case.stim.link('a', case.now, False)
    case.wait(5)
    case.traffic(3, ports='b')
    case.seq += 1
    case.traffic(4, ports='b')
    case.wait(20)
    case.stim.link('a', case.now, True)
    case.wait(5)
    opening(case)
    case.traffic(4)
    case.finish(COMMON_READS + [ARBITER + 0x20, ARBITER + 0x21, ARBITER + 0x23, MERGE + 0x22])
    return case


def fragment_gap():
    case = Case('fragment_gap', seed=33, symbols=FOUR_SYMBOLS[:3])
    case.configure()
    opening(case)
    text = case.update_text('BTCUSD', 4)
    case.send(wire.websocket_frame(text[:12], fin=False))
    case.seq += 1
    case.send(wire.websocket_frame(case.update_text('ETHUSD'), fin=True, opcode=0))
    case.traffic(3)
    text = case.snapshot_text('SOLUSD')
    case.send(wire.websocket_frame(text[:30], fin=False))
    case.send(wire.websocket_frame(text[30:], opcode=0))
    case.seq += 2
    case.traffic(3)
    opening(case)
    case.traffic(3)
    case.finish(COMMON_READS + [ARBITER + 0x17, ARBITER + 0x1A, MERGE + 0x20, MERGE + 0x22])
    return case


def dense_update():
    case = Case('dense_update', seed=34, symbols=[('BTCUSD', 0, 0, 0)])
    case.configure()
    opening(case)
    case.wait(10)
    text = '{"s":"BTCUSD","b":[%s]}' % ','.join('[%d,1]' % (k + 1) for k in range(35))
    case.message(text, spacing=10)
    case.message('{"s":"BTCUSD","a":[%s]}' % ','.join('[%d,1]' % (k + 100) for k in range(35)),
                 spacing=10)
    case.finish(COMMON_READS + [BID + 0x13])
    return case


def symbol_last_worst():
    case = Case('symbol_last_worst', seed=35, symbols=[('BTCUSD', 0, 0, 0)])
    case.configure()
    opening(case)
    case.wait(10)
    for side in 'ba':
        # 39 six-byte levels and the symbol key last fill 254 bytes, the densest 256-byte message.
        levels = ','.join('[%d,%d]' % (1 + k % 9, 1 + k // 9) for k in range(39))
        text = '{"%s":[%s],"s":"BTCUSD"}' % (side, levels)
        assert len(text) <= 256
        case.message(text, spacing=10)
    case.finish(COMMON_READS)
    return case


def truncation_deletes():
    case = Case('truncation_deletes', seed=36, symbols=[('BTCUSD', 0, 0, 0), ('ETHUSD', 1, 0, 0)])
    case.configure()
    case.message('{"s":"BTCUSD","type":"snapshot","b":[%s],"a":[[500,1]]}'
                 % ','.join('[%d,%d]' % (400 - k, k + 1) for k in range(30)))
    case.message('{"s":"BTCUSD","b":[[377,5],[376,5],[371,9],[350,1]]}')
    for k in range(21):
        case.message('{"s":"BTCUSD","b":[[%d,0]]}' % (400 - k), spacing=1)
    case.message('{"s":"BTCUSD","b":[[390,0],[376,2]]}')
    case.message('{"s":"BTCUSD","type":"snapshot","b":[[300,1],[299,1],[298,1],[297,1],[296,1]],'
                 '"a":[[301,1]]}')
    case.message('{"s":"ETHUSD","type":"snapshot","a":[%s]}'
                 % ','.join('[%d,1]' % (100 + k) for k in range(26)))
    case.message('{"s":"ETHUSD","a":[[126,1],[99,1],[100,0],[130,0]]}')
    case.message('{"s":"ETHUSD","b":[[120,1]]}')
    case.finish(COMMON_READS + [BID + 0x13, BID + 0x14, ASK + 0x12, ASK + 0x13, ASK + 0x14])
    return case


def consecutive_sides():
    case = Case('consecutive_sides', seed=37, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    for i in range(12):
        if i % 2:
            text = render('BTCUSD', 'update', None, [(450000 + i, i + 1)], Style(quoted=False), 2, 4)
        else:
            text = render('BTCUSD', 'update', [(440000 + i, i + 1)], None, Style(), 2, 4)
        case.message(text, spacing=0.1)
    case.message(render('BTCUSD', 'update', [(460000, 1)], [(459999, 2)], Style(), 2, 4))
    case.finish(COMMON_READS)
    return case


def ecc_errors():
    case = Case('ecc_errors', seed=38, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    case.wait(20)
    # The double-bit error comes first and is followed by a quiet time longer than one scrub
    # walk of 512 rows (437 us), so that a scrub finds it if no OPEN has.
    for side, mask, quiet in (('ask', 0x30000, 460), ('bid', 0x4, 40)):
        base = config.SIDE_BASE[side]
        case.write(base + 0x23, mask)
        case.write(base + 0x20, (1 << 31) | 2)
        case.wait(60)
        case.message(case.update_text('BTCUSD', 3))
        case.wait(30)
        case.message(case.update_text('BTCUSD', 3))
        case.wait(quiet)
    case.finish(COMMON_READS[:4])
    return case


def long_messages():
    case = Case('long_messages', seed=41, symbols=[('BTCUSD', 0, 0, 0), ('ETHUSD', 1, 0, 0)])
    case.configure()
    opening(case)

    # 1,100 bid levels in eight frames stream into the working row, and 24 of them stay.
    levels = ','.join('[%d,%d]' % (5000 - k, 1 + k % 7) for k in range(1100))
    case.message('{"s":"BTCUSD","type":"snapshot","b":[%s],"a":[[5001,1]]}' % levels,
                 fragments=8, spacing=0)
    case.message('{"s":"BTCUSD","b":[[4999,3]]}', spacing=10)

    # The symbol key comes after 1,030 levels, so the output buffer fills first.
    levels = ','.join('[%d,1]' % (1 + k % 9) for k in range(1030))
    case.message('{"b":[%s],"s":"ETHUSD"}' % levels, fragments=5, spacing=10)
    case.message('{"s":"ETHUSD","type":"snapshot","b":[[90,1]],"a":[[110,1]]}')
    case.traffic(3)
    case.finish(COMMON_READS + [MERGE + 0x21, BID + 0x13, BID + 0x14])
    return case


def arb_corrupt_new_message():
    case = Case('arb_corrupt_new_message', seed=42, symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)

    # A copy of frame E with a bad FCS whose header reads as a new text message, on the
    # leading port, while a fragmented message is open.
    for leading, skew in (('a', (0, 3)), ('b', (3, 0))):
        case.set_skew(*skew)
        text = case.update_text('BTCUSD', 4)
        case.send(wire.websocket_frame(text[:15], fin=False))
        case.send(wire.websocket_frame(text[15:30], opcode=0, fin=False), header_corrupt=leading)
        case.send(wire.websocket_frame(text[30:], opcode=0))
        case.wait(10)

    # On the lagging port the same copy is only a duplicate.
    case.set_skew(0, 3)
    text = case.update_text('ETHUSD', 3)
    case.send(wire.websocket_frame(text[:15], fin=False))
    case.send(wire.websocket_frame(text[15:], opcode=0), header_corrupt='b')
    case.traffic(4)
    case.finish(COMMON_READS + [ARBITER + 0x18, ARBITER + 0x19, ARBITER + 0x1A, MERGE + 0x20])
    return case


def long_rate():
    case = Case('long_rate', seed=40, keys=BASE_KEYS + OBJECT_KEYS + CONTAINER_KEYS,
                symbols=FOUR_SYMBOLS)
    case.configure()
    opening(case)
    case.traffic(4000, spacing=(0.0, 0.1))
    case.finish(COMMON_READS)
    return case


CASES = {
    'basic_traffic': basic_traffic,
    'message_styles': message_styles,
    'fragments': fragments,
    'feed_errors': feed_errors,
    'corrupted_sequence': corrupted_sequence,
    'number_rejects': number_rejects,
    'message_rejects': message_rejects,
    'end_after_scrub': end_after_scrub,
    'short_behind_long': short_behind_long,
    'btc_scales': btc_scales,
    'saturated_publish': saturated_publish,
    'heartbeat_unknown': heartbeat_unknown,
    'reset_rx_a': lambda: reset_case('rx_a'),
    'reset_rx_b': lambda: reset_case('rx_b'),
    'reset_core': lambda: reset_case('core'),
    'reset_tx': lambda: reset_case('tx'),
    'clock_stop': clock_stop,
    'reject_mid_message': reject_mid_message,
    'pulled_cable': pulled_cable,
    'fragment_gap': fragment_gap,
    'dense_update': dense_update,
    'symbol_last_worst': symbol_last_worst,
    'truncation_deletes': truncation_deletes,
    'consecutive_sides': consecutive_sides,
    'ecc_errors': ecc_errors,
    'long_messages': long_messages,
    'arb_corrupt_new_message': arb_corrupt_new_message,
    'long_rate': long_rate,
}
LONG = {'long_rate'}

CASES.update(REVIEW_CASES)
CASES.update(REGISTER_CASES)
CASES.update(INTERFACE_CASES)
CASES.update(START_CASES)
CASES.update(REPORT_CASES)
CASES.update(KEY_CASES)
CASES.update(LAG_CASES)


# COVERAGE CASES

def register_reads(case, base, offsets):
    for offset in offsets:
        case.read(base + offset)


def registers_control():
    case = Case('registers_control', seed=51, symbols=FOUR_SYMBOLS[:2])
    case.config.match_mac = True
    case.configure()
    opening(case)

    # Control domain, with an MDIO read on bus A and a write on bus P
    case.write(config.SCRATCH, 0x5A5AA5A5)
    register_reads(case, 0, [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x0A, 0x0B])
    case.write(0x0B, 0xF)
    case.write(0x08, (1 << 21) | (1 << 16))
    case.wait(40)
    case.read(0x09)
    case.write(0x08, (1 << 31) | (1 << 26) | (2 << 21) | (4 << 16) | 0x1234)
    case.read(0x0A)
    case.write(0x0A, 0xF)
    case.write(0x0B, 0)

    # Feed ports and the transmit domain
    register_reads(case, config.FEED_BASE['a'], [0x00, 0x01, 0x04, 0x08, 0x10, 0x13, 0x14, 0x15])
    register_reads(case, config.FEED_BASE['b'], [0x08, 0x13])
    register_reads(case, config.TRANSMIT, [0x10, 0x11, 0x12, 0x13])

    # Addresses that no block owns
    case.read(0x0A00)
    case.read(0x6000)
    case.traffic(4)
    case.finish(COMMON_READS[:2])
    return case


def registers_core():
    case = Case('registers_core', seed=52, symbols=FOUR_SYMBOLS[:2])
    case.config.ttl = 32

    # Arbiter settings written with their own values, and the request addresses, ahead of
    # the first snapshot request
    request = case.config.request
    for offset, value in ((0x00, 1500), (0x01, 75000), (0x02, 150),
                          (0x08, request.dst_mac >> 32), (0x09, request.dst_mac & 0xFFFFFFFF),
                          (0x0A, request.src_mac >> 32), (0x0B, request.src_mac & 0xFFFFFFFF)):
        case.write(ARBITER + offset, value, t=card.FIRST_ACCESS)
    case.configure()
    opening(case)
    case.traffic(4)
    register_reads(case, ARBITER, [0x00, 0x06, 0x0B, 0x11, 0x1B])

    # Lanes, with the price and quantity positions swapped for one message
    case.write(config.LANES, 0x01)
    case.wait(5)
    case.message('{"s":"BTCUSD","b":[["2","4321.5"]]}')
    case.wait(5)
    case.write(config.LANES, 0x10)
    register_reads(case, config.LANES, [0x00, 0x11])

    # Publisher, book sides and tables
    register_reads(case, config.PUBLISHER, [0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x10, 0x11, 0x12])
    case.write(ASK + 0x21, 0x81)
    case.write(ASK + 0x22, 0x12345678)
    register_reads(case, ASK, [0x17, 0x20, 0x21, 0x22, 0x23])
    slot = min(case.config.slots())
    register_reads(case, config.SYMBOL_TABLE + 8 * slot, [2, 3, 4])
    case.traffic(2)
    case.finish([config.SYMBOL_CONFIG + 1, config.STALE_MAP + 15])
    return case


def scrub_double_error():
    case = Case('scrub_double_error', seed=53, symbols=FOUR_SYMBOLS)
    case.configure()
    opening(case, ['BTCUSD', 'ETHUSD', 'SOLUSD'])
    case.wait(20)

    # Each error is written at a commit of a symbol that then stays quiet for longer than a
    # scrub walk of 512 rows (437 us), so that only a scrub can find it. XRPUSD stays stale
    # meanwhile, so requests keep to their interval and none is timed by the scrub clear.
    # Updates of BTCUSD every few microseconds keep the checker's placement of the clear,
    # at the next unit, close to the card's.
    for side, name, mask in (('bid', 'ETHUSD', 0x300), ('ask', 'SOLUSD', 0x1000)):
        base = config.SIDE_BASE[side]
        case.write(base + 0x23, mask)
        case.write(base + 0x20, (1 << 31) | 1)
        case.wait(60)
        case.message(case.snapshot_text(name))
    case.wait(30)
    for _ in range(100):
        case.message(case.update_text('BTCUSD', 2), spacing=3)
    case.wait(20)
    opening(case, ['ETHUSD', 'SOLUSD', 'XRPUSD'])
    case.traffic(4)
    case.finish(COMMON_READS[:3] + [BID + 0x16, ASK + 0x15, MERGE + 0x23])
    return case


def frame_shapes():
    case = Case('frame_shapes', seed=54, keys=BASE_KEYS + [('ok', 'ignore')],
                symbols=FOUR_SYMBOLS[:2])
    case.configure()
    opening(case)
    feed = case.config.feed

    # A runt that ends inside the headers, and payloads too short for a sequence number
    runt = case.datagram(wire.feed_payload(case.seq, b''))[:26]
    case.send(b'', seq=case.seq, frame_builder=lambda p: runt + wire.crc32_fcs(runt))
    for size in (3, 6):
        case.send(b'', seq=case.seq, frame_builder=lambda p, size=size: wire.udp_frame(
            feed.dst_mac, feed.src_mac, feed.src_ip, feed.dst_ip, feed.src_port, feed.dst_port,
            p[:size]))
    case.traffic(3)

    # Literals inside a message and in place of a number
    case.message('{"s":"BTCUSD","x":false,"y":[true,null,false],"b":[["100.5","1"]]}')
    case.message('{"s":"ETHUSD","b":[["100.5",false]]}')
    case.message('{"s":"ETHUSD","b":[["100.5","1"]],"type":"snapshot","a":[[fals]]}')
    case.message('{"s":"BTCUSD","a":[["101.5","1",["x"]]]}')
    case.message('{"s":"BTC\\u00e9\\u0041USD0123456789","b":[["1","1"]]}')
    case.traffic(3)
    case.finish(COMMON_READS + [config.FEED_BASE['a'] + 0x12, config.FEED_BASE['b'] + 0x12,
                                ARBITER + 0x18])
    return case


def saturated_tx_reset():
    symbols = [('S%d' % i, 20 + i, 2, 2) for i in range(6)]
    case = Case('saturated_tx_reset', seed=55, symbols=symbols)
    case.configure()
    opening(case)
    names = [s[0] for s in symbols]

    # The reset lands while the publish port is saturated.
    start = case.now
    for i in range(120):
        text = render(names[i % 6], 'update', [(2000 + i, 1 + i)], None, Style(quoted=False), 2, 2)
        case.message(text, spacing=0)
    case.reset_pulse('tx', t=start + 40 * US)
    case.now = max(case.now, case.spi_end()) + 40 * US
    case.traffic(6)
    case.finish(COMMON_READS + [config.PUBLISHER + 0x12] + TRANSMIT_READS, quiet=40)
    return case


COVERAGE = {
    'registers_control': registers_control,
    'registers_core': registers_core,
    'scrub_double_error': scrub_double_error,
    'frame_shapes': frame_shapes,
    'saturated_tx_reset': saturated_tx_reset,
}
CASES.update(COVERAGE)


def main(argv=None):
    root = os.path.normpath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
    parser = argparse.ArgumentParser(prog='python3 -m fhmodel.cases')
    parser.add_argument('--out', help='folder for the cases (tests/cases, and build/model/cases '
                        'for the long ones)')
    parser.add_argument('names', nargs='*', help='cases to write (all short ones by default)')
    args = parser.parse_args(argv)
    names = args.names or [n for n in CASES if n not in LONG]
    for name in names:
        # Long cases stay out of tests/cases, because every case there runs in CI.
        default = os.path.join(root, 'build', 'model', 'cases') if name in LONG \
            else os.path.join(root, 'tests', 'cases')
        case = CASES[name]()
        folder = case.save(args.out or default, 'cd tests/model && python3 -m fhmodel.cases ' + name)
        print('%s: %d frames, %d SPI accesses, ends at %.1f us'
              % (folder, len(case.stim.frames), len(case.stim.spi), case.stim.end / US))
    return 0


if __name__ == '__main__':
    sys.exit(main())
