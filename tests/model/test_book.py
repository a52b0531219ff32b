from fhmodel.book import Side


def bids(*prices):
    side = Side(True)
    for price in prices:
        side.set(price, 1)
    return side


def test_insert_in_order_and_replace():
    side = bids(10, 30, 20)
    assert [p for p, _ in side.levels] == [30, 20, 10]
    assert side.set(20, 7) == ['SETS']
    assert side.levels[1] == [20, 7]
    asks = Side(False)
    for price in (10, 30, 20):
        asks.set(price, 1)
    assert [p for p, _ in asks.levels] == [10, 20, 30]


def test_full_side_drops_worst_and_sets_floor():
    side = bids(*range(100, 124))
    assert len(side.levels) == 24 and side.floor is None
    assert side.set(200, 1) == ['SETS', 'DROPPED']
    assert side.floor == 100 and len(side.levels) == 24 and side.truncated
    assert side.set(101, 5) == ['SETS']
    assert side.set(150, 1) == ['SETS', 'DROPPED']
    assert side.floor == 101


def test_price_worse_than_full_side_becomes_floor():
    side = bids(*range(100, 124))
    assert side.set(50, 1) == ['SETS', 'DROPPED']
    assert side.floor == 50 and [p for p, _ in side.levels][-1] == 100
    side.set(70, 1)
    assert side.floor == 70


def test_set_at_or_beyond_floor_is_refused():
    side = bids(*range(100, 125))
    assert side.floor == 100
    assert side.set(100, 9) == ['SETS', 'REFUSED']
    assert side.set(99, 9) == ['SETS', 'REFUSED']
    asks = Side(False)
    for price in range(100, 125):
        asks.set(price, 1)
    assert asks.floor == 124
    assert asks.set(124, 1) == ['SETS', 'REFUSED'] and asks.set(130, 1) == ['SETS', 'REFUSED']
    assert asks.set(123, 2) == ['SETS']


def test_delete_and_absent_delete():
    side = bids(10, 20, 30)
    assert side.delete(20) == ['DELETES']
    assert [p for p, _ in side.levels] == [30, 10]
    assert side.delete(25) == ['DELETES', 'DELETE_ABSENT']


def test_short_side_and_clear():
    side = bids(*range(100, 125))
    for price in range(124, 104, -1):
        side.delete(price)
    assert len(side.levels) == 4 and side.short
    side.clear()
    assert side.levels == [] and side.floor is None and not side.short


def test_words_and_top():
    side = bids(5, 7)
    words = side.words()
    assert len(words) == 25 and words[0] == (7, 1) and words[2] == (0, 0) and words[24] == (0, 0)
    side = bids(*range(100, 125))
    assert side.words()[24] == (100, 1)
    assert side.top()[0] == (124, 1) and len(side.top()) == 5
