import itertools

import pytest

from fhmodel import card, config, wire
from fhmodel.stim import Stimulus


def colliding(count):
    seen = {}
    for letters in itertools.product('ABCDEFGHIJKLMNOPQRSTUVWXYZ', repeat=3):
        name = ''.join(letters) + 'USD'
        seen.setdefault(wire.symbol_slot(name.encode()), []).append(name)
        group = seen[wire.symbol_slot(name.encode())]
        if len(group) == count:
            return group
    raise AssertionError('no collision found')


def replay(cfg):
    stim = Stimulus()
    for addr, data in cfg.writes():
        stim.write(0, addr, data)
    stim.end = 5 * card.US * len(stim.spi) * 10
    return card.simulate(stim)


def test_names_take_the_first_free_of_four_slots():
    names = colliding(4)
    cfg = config.CardConfig()
    for index, name in enumerate(names):
        cfg.symbol(name, 100 + index)
    home = wire.symbol_slot(names[0].encode())
    slots = cfg.slots()
    assert [slots[(home + k) % 1024].name.decode() for k in range(4)] == names
    model = replay(cfg)
    assert [model.lookup(n.encode()) for n in names] == [100, 101, 102, 103]


def test_fifth_colliding_name_has_no_slot():
    cfg = config.CardConfig()
    for index, name in enumerate(colliding(5)):
        cfg.symbol(name, index)
    with pytest.raises(ValueError):
        cfg.slots()


def test_staged_words_survive_a_shorter_name():
    cfg = config.CardConfig()
    cfg.key('snapshot', 'snapshot')
    cfg.key('s', 'symbol')
    cfg.key('type', 'type')
    writes = cfg.writes()
    key_writes = [(a - config.KEY_TABLE, d) for a, d in writes if config.KEY_TABLE <= a < 0x1100]
    assert (9, 0) in key_writes
    model = replay(cfg)
    assert model.keys[:3] == [(b'snapshot', 8), (b's', 1), (b'type', 2)]


def test_configuration_registers():
    cfg = config.CardConfig()
    cfg.match_mac = True
    cfg.symbol('BTCUSD', 5, price_scale=2, quantity_scale=8)
    writes = dict(cfg.writes())
    base = config.FEED_BASE['a']
    assert writes[base + 4] == 1 and writes[base + 2] == cfg.feed.dst_ip
    assert writes[config.SYMBOL_CONFIG + 5] == 0x821
    assert writes[config.CONTROL] == 0
    assert writes[config.PUBLISHER + 6] == (cfg.publish.src_port << 16) | cfg.publish.dst_port
    assert config.name_words(b'BTCUSD')[:2] == [0x42544355, 0x53440000]
