import itertools
import string

from . import config, wire
from .venue import BASE_KEYS, US, Case

MERGE = config.MERGE
KEY_WORD4 = [config.KEY_TABLE + 8 * entry + 4 for entry in range(32)]


def names_at_one_slot(count, prefix, avoid):
    """The first count names of prefix and three lowercase letters whose hash slots agree,
    with neither that slot nor the one after it in avoid."""
    groups = {}
    for letters in itertools.product(string.ascii_lowercase, repeat=3):
        name = prefix + ''.join(letters)
        slot = wire.key_slot(name.encode())
        if slot in avoid or (slot + 1) % config.KEY_SLOTS in avoid:
            continue
        group = groups.setdefault(slot, [])
        group.append(name)
        if len(group) == count:
            return group
    raise ValueError('no %d names of %s.. share a slot' % (count, prefix))


def taken_slots(names):
    out = set()
    for name in names:
        slot = wire.key_slot(name.encode())
        out.update((slot, (slot + 1) % config.KEY_SLOTS))
    return out


def write_key(case, entry, name, role):
    # No name in the case is longer than eight bytes, so words 2 and 3 stay zero.
    for word, value in enumerate(config.name_words(name.encode())[:2]):
        case.write(config.KEY_TABLE + 8 * entry + word, value)
    case.write(KEY_WORD4[entry], len(name) | config.ROLE_NAMES[role] << 8)


def key_collisions():
    """Key names that collide in the lanes' hash table. A pair at one slot both match. Of
    three names at one slot the third is not placed, its entry shows the status bit, and it
    matches nothing: as a symbol key its value is skipped, so the message has no symbol or
    takes the symbol of the real key, and as an update type value it makes the message one
    of another type. Rewriting the first name's entry with another name frees its slot,
    and the third then places only once its own entry is written again."""
    avoid = taken_slots([k for k, _ in BASE_KEYS])
    pair = names_at_one_slot(2, 'bk', avoid)
    avoid |= taken_slots(pair)
    symbols = names_at_one_slot(3, 'sy', avoid)
    avoid |= taken_slots(symbols)
    types = names_at_one_slot(3, 'ty', avoid)
    avoid |= taken_slots(types)
    spare = names_at_one_slot(1, 'zz', avoid)[0]

    # Entries 6 to 13, in this order, so the third of each group is written last.
    keys = BASE_KEYS + [(pair[0], 'bids'), (pair[1], 'asks'),
                        (symbols[0], 'symbol'), (symbols[1], 'bids'), (symbols[2], 'symbol'),
                        (types[0], 'snapshot'), (types[1], 'asks'), (types[2], 'update')]
    case = Case('key_collisions', seed=91, keys=keys, symbols=[('BTCUSD', 0, 0, 0), ('ETHUSD', 1, 0, 0)])
    case.configure()
    for entry in (7, 10, 13):
        case.read(KEY_WORD4[entry])

    # the colliding pair as bids and asks keys
    case.message('{"s":"BTCUSD","type":"snapshot","%s":[[100,1]],"%s":[[110,1]]}' % tuple(pair))
    case.message('{"s":"ETHUSD","%s":[[200,2],[199,1]],"%s":[[210,2]]}' % tuple(pair))
    case.message('{"%s":[[101,3]],"s":"BTCUSD","%s":[[109,3]]}' % (pair[1], pair[0]))

    # the placed symbol and bids names, and the symbol name that was not placed
    case.message('{"%s":"BTCUSD","%s":[[102,1]]}' % (symbols[0], symbols[1]))
    case.message('{"%s":"ETHUSD","b":[[201,1]]}' % symbols[2])
    case.message('{"%s":"ETHUSD","s":"BTCUSD","b":[[103,4]]}' % symbols[2])
    case.message('{"s":"ETHUSD","%s":"BTCUSD","b":[[202,4]]}' % symbols[2])

    # type values: the placed snapshot and asks names, and the update name that was not placed
    case.message('{"s":"ETHUSD","type":"%s","b":[[198,1]],"%s":[[211,1]]}' % tuple(types[:2]))
    case.message('{"s":"BTCUSD","type":"%s","b":[[104,1]]}' % types[2])
    case.message('{"s":"BTCUSD","type":"%s","a":[[108,1]]}' % types[1])
    case.wait(10)

    # A new name in the first symbol entry frees the slot, and the third stays refused
    # until its entry is written again.
    write_key(case, 8, spare, 'symbol')
    case.read(KEY_WORD4[8])
    case.read(KEY_WORD4[10])
    case.now = case.spi_end() + 5 * US
    case.message('{"%s":"ETHUSD","b":[[203,1]]}' % symbols[2])
    case.message('{"%s":"ETHUSD","b":[[204,1]]}' % spare)
    case.wait(5)
    write_key(case, 10, symbols[2], 'symbol')
    case.read(KEY_WORD4[10])
    case.now = case.spi_end() + 5 * US
    case.message('{"%s":"ETHUSD","b":[[205,1]]}' % symbols[2])
    case.message('{"%s":"BTCUSD","%s":[[105,1]]}' % (spare, symbols[1]))
    case.finish([MERGE + 0x10, MERGE + 0x11, MERGE + 0x12, MERGE + 0x15, config.STALE_MAP])
    return case


KEY_CASES = {
    'key_collisions': key_collisions,
}
