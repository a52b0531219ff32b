import pytest

from fhmodel import numbers


@pytest.mark.parametrize('text, result', [
    (b'0.00240000', (24, 4)),
    (b'43000.12', (4300012, 2)),
    (b'007', (7, 0)),
    (b'1.000', (1, 0)),
    (b'4294967295', (4294967295, 0)),
    (b'0.123456789', (123456789, 9)),
    (b'12.3456789000', (123456789, 7)),
])
def test_convert_good(text, result):
    assert numbers.convert(text) == result


@pytest.mark.parametrize('text, cause', [
    (b'0.0000000001', numbers.FINER),
    (b'4294967296', numbers.RANGE),
    (b'42949672.96', numbers.RANGE),
    (b'1e5', numbers.EXPONENT),
    (b'1E5', numbers.EXPONENT),
    (b'-1e5', numbers.SIGN),
    (b'1e-5', numbers.EXPONENT),
    (b'1.2.3e', numbers.MALFORMED),
    (b'1x-', numbers.MALFORMED),
    (b'-5', numbers.SIGN),
    (b'-', numbers.SIGN),
    (b'', numbers.EMPTY),
    (b'+1', numbers.MALFORMED),
    (b'.5', numbers.MALFORMED),
    (b'1.', numbers.MALFORMED),
    (b'.', numbers.MALFORMED),
    (b'1.2.3', numbers.MALFORMED),
    (b' 1', numbers.MALFORMED),
    (b'abc', numbers.MALFORMED),
    (b'1\\u0030', numbers.MALFORMED),
])
def test_convert_rejects(text, cause):
    assert numbers.convert(text) == cause


def test_scale():
    assert numbers.scale((4300012, 2), 2) == 4300012
    assert numbers.scale((12, 5), 8) == 12000
    assert numbers.scale((4300012, 2), 5) == numbers.RANGE
    assert numbers.scale((12, 5), 4) == numbers.FINER
    assert numbers.scale((429496729, 1), 1) == 429496729
    assert numbers.scale((4294967295, 0), 0) == 4294967295
    assert numbers.scale((429496730, 0), 1) == numbers.RANGE
    assert numbers.scale(numbers.SIGN, 3) == numbers.SIGN


def test_every_cause_has_a_code():
    assert sorted(numbers.NF_CODE.values()) == list(range(10, 16))
    assert set(numbers.NF_CODE) == set(numbers.CAUSES)
