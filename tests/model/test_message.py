import pytest

from fhmodel import message, numbers
from fhmodel.message import Lane

KEYS = [(b's', 1), (b'type', 2), (b'b', 3), (b'a', 4), (b'p', 5), (b'q', 6), (b'data', 7),
        (b'snapshot', 8), (b'update', 9), (b'ts', 10)]


def parse(text, complete=True, **positions):
    return Lane(KEYS, **positions).parse(text, complete=complete)


def test_plain_update():
    result = parse(b'{"s":"BTCUSD","b":[["1.5","2"]],"a":[[3,4]]}')
    assert result.status == message.OK and result.symbol == b'BTCUSD'
    assert not result.snapshot
    assert result.levels == [('bid', (15, 1), (2, 0)), ('ask', (3, 0), (4, 0))]


def test_whitespace_between_tokens():
    result = parse(b' \r\n{ "s" :\t"X" , "a" : [ [ "1" , "2" ] ] }\n')
    assert result.status == message.OK and len(result.levels) == 1


def test_type_rules():
    assert parse(b'{"type":"snapshot","s":"X"}').snapshot
    assert not parse(b'{"s":"X","b":[[1,1]],"type":"snapshot"}').snapshot
    assert parse(b'{"type":"trade","s":"X"}').status == message.OTHER_TYPE
    assert parse(b'{"s":"X","b":[[1,1]],"type":"trade"}').status == message.OK
    assert parse(b'{"type":7,"s":"X"}').status == message.OTHER_TYPE
    assert parse(b'{"type":"snapshot","type":"trade","s":"X"}').snapshot


def test_symbol_rules():
    assert parse(b'{"s":"' + b'A' * 16 + b'"}').symbol == b'A' * 16
    assert parse(b'{"s":"' + b'A' * 17 + b'"}').status == message.LONG_SYMBOL
    assert parse(b'{"s":""}').status == message.LONG_SYMBOL
    twice = parse(b'{"s":"X","b":[[1,1]],"s":"Y"}')
    assert twice.status == message.SYMBOL_TWICE and twice.symbol == b'X' and len(twice.levels) == 1
    assert parse(b'{"s":5}').status == message.LONG_SYMBOL
    assert parse(b'{"s":"X\\"Y"}').symbol == b'X\\"Y'
    assert parse(b'{"s":"A\\u0042"}').symbol == b'A\\u0042'


def test_strings_and_escapes():
    assert parse(b'{"s":"X","ts":"a\\"b\\\\"}').status == message.OK
    assert parse(b'{"s":"X","ts":"\\u"}"}"}').status == message.OK
    assert parse(b'{"s":"X\tY"}').status == message.JSON
    assert parse(b'{"s":"\xc3\xa9"}').symbol == b'\xc3\xa9'


def test_depth_limit():
    ok = b'{"x":' + b'[' * 31 + b']' * 31 + b'}'
    deep = b'{"x":' + b'[' * 32 + b']' * 32 + b'}'
    assert parse(ok).status == message.OK
    assert parse(deep).status == message.JSON


def test_syntax_errors():
    for text in (b'', b'[]', b'"x"', b'{"s":"X"', b'{"s":"X"} x', b'{"s":"X",}', b'{"s" "X"}',
                 b'{"s":"X","x":nope}', b'{s:"X"}', b'{"s":"X"}}'):
        assert parse(text).status == message.JSON, text


def test_roles_apply_only_in_their_context():
    result = parse(b'{"p":"9","s":"X","b":[{"s":"Y","p":"1","q":"2","b":[[5,5]]}],"q":3}')
    assert result.status == message.OK and result.symbol == b'X'
    assert result.levels == [('bid', (1, 0), (2, 0))]


def test_unknown_keys_skipped_at_any_depth():
    result = parse(b'{"meta":{"s":"Y","b":[[1,1]],"z":[true,false,null,{"a":[]}]},"s":"X"}')
    assert result.status == message.OK and result.symbol == b'X' and result.levels == []


def test_container_object_is_a_message_object():
    result = parse(b'{"type":"snapshot","data":{"s":"X","a":[["2","1"]]}}')
    assert result.snapshot and result.symbol == b'X' and len(result.levels) == 1
    assert parse(b'{"data":[{"s":"X"}]}').symbol is None


def test_level_positions():
    result = parse(b'{"s":"X","b":[[7,"1.5","2.5",0]]}', price_position=1, quantity_position=2)
    assert result.levels == [('bid', (15, 1), (25, 1))]
    assert parse(b'{"s":"X","b":[["1"]]}').status == message.BAD_LEVEL


@pytest.mark.parametrize('level', [b'["1"]', b'{"p":"1"}', b'{"p":"1","p":"2","q":"1"}', b'"1"',
                                   b'5'])
def test_bad_levels(level):
    assert parse(b'{"s":"X","b":[' + level + b']}').status == message.BAD_LEVEL


def test_container_as_a_number_is_malformed():
    result = parse(b'{"s":"X","b":[["1",[2,[3]]],[{"x":1},"2"]]}')
    assert result.status == message.OK
    assert [level[1:] for level in result.levels] == [((1, 0), numbers.MALFORMED),
                                                      (numbers.MALFORMED, (2, 0))]


def test_side_value_must_be_an_array():
    assert parse(b'{"s":"X","b":{"p":"1"}}').status == message.BAD_LEVEL


def test_numbers_in_levels_keep_their_cause():
    result = parse(b'{"s":"X","b":[["1e5","1"],[true,"-2"],["","x"]]}')
    assert result.status == message.OK
    assert [level[1:] for level in result.levels] == [
        (numbers.EXPONENT, (1, 0)), (numbers.MALFORMED, numbers.SIGN), (numbers.EMPTY, numbers.MALFORMED)]


def test_first_error_wins():
    result = parse(b'{"s":"X","b":[[1,1],["2"]],"s":"Y", x}')
    assert result.status == message.BAD_LEVEL and len(result.levels) == 1


def test_partial_message_keeps_what_was_seen():
    result = parse(b'{"s":"X","b":[[1,1],[2,', complete=False)
    assert result.status == message.OK and result.symbol == b'X' and len(result.levels) == 1
    assert parse(b'{"b":[[1,1]],"s":"XY', complete=False).symbol is None


def test_level_buffer_fills_before_the_symbol():
    levels = b','.join([b'[1,1]'] * 1025)
    result = parse(b'{"b":[' + levels + b'],"s":"X"}')
    assert result.status == message.BUFFER_FULL and result.symbol == b'X' and not result.levels
    assert parse(b'{"b":[' + levels + b'],"s":"X",}').status == message.BUFFER_FULL
    assert parse(b'{"s":"X","b":[' + levels + b']}').status == message.OK


def test_key_table_rules():
    lane = Lane([(b'sym', 1), (b'sym', 3), (b'x' * 17, 1), (b'', 1)])
    assert lane.keys == {b'sym': 1}
