from fhmodel import card, config, observe, publish, wire
from fhmodel.venue import Case, Style, render, US

SYMBOLS = [('BTCUSD', 0, 2, 4), ('ETHUSD', 1, 2, 4)]


def setup(skew_b=2):
    case = Case('unit', symbols=SYMBOLS)
    case.configure()
    case.set_skew(0, skew_b)
    return case


def update(price, quantity=1, symbol='BTCUSD', side='bid'):
    levels = [(price, quantity)]
    return render(symbol, 'update', levels if side == 'bid' else None,
                  levels if side == 'ask' else None, Style(), 2, 4)


def snapshot(symbol='BTCUSD', bids=((100, 1),), asks=((200, 1),)):
    return render(symbol, 'snapshot', list(bids), list(asks), Style(), 2, 4)


def run(case):
    case.finish()
    return card.simulate(case.stim)


def bid_prices(model, sym=0):
    return [p for p, _ in model.sides[sym]['bid'].levels]


# ARBITRATION

def test_every_frame_once_and_duplicates_dropped():
    case = setup()
    for price in range(100, 110):
        case.message(update(price))
    model = run(case)
    assert model.arbiter_counters['ACCEPTED'] == 10
    assert model.arbiter_counters['DUPLICATES'] == 10
    assert bid_prices(model) == list(range(109, 99, -1))


def test_bad_fcs_on_leading_copy_is_retried_from_the_other():
    case = setup()
    case.message(update(99))
    case.message(update(100), fcs='a')
    case.message(update(101), fcs='b')
    model = run(case)
    assert model.arbiter_counters['RETRIES'] == 1
    assert model.arbiter_counters['DUPLICATES'] == 2
    assert model.arbiter_counters['ACCEPTED'] == 3
    assert bid_prices(model) == [101, 100, 99]


def test_gap_on_one_feed_is_filled_by_the_other():
    case = setup()
    case.message(update(100))
    case.message(update(101), ports='b')
    case.message(update(102), ports='a')
    case.message(update(103))
    model = run(case)
    assert model.arbiter_counters['GAPS'] == 0
    assert bid_prices(model) == [103, 102, 101, 100]


def test_gap_on_both_feeds_marks_enabled_symbols_stale():
    case = setup()
    case.message(snapshot('BTCUSD'))
    case.message(snapshot('ETHUSD'))
    first = case.seq
    case.seq += 3
    case.message(update(150))
    model = run(case)
    assert model.arbiter_counters['GAPS'] == 1
    assert model.last_gap == (first, first + 3)
    assert [u.kind for u in model.units] == ['message', 'message', 'gap', 'message']
    assert {0, 1} <= model.stale
    assert [v.kind for v in model.versions[1]] == ['enable', 'snapshot', 'gap']


def test_corrupted_sequence_with_bad_fcs_never_moves_e():
    case = setup(skew_b=0)
    case.message(update(100))
    case.send(wire.websocket_frame(update(101)), seq=case.seq + 50, ports='a', fcs='a')
    case.wait(40)
    case.message(update(102))
    model = run(case)
    assert model.arbiter_counters['GAPS'] == 0
    assert model.arbiter_counters['BAD_HEADS'] == 1
    assert model.expected == case.seq


def test_gap_by_time_out_while_the_other_port_is_silent():
    case = setup(skew_b=0)
    case.message(update(100))
    case.seq += 1
    seq, indices = case.message(update(101), ports='a')[0]
    case.wait(60)
    model = run(case)
    frame = model.frames[indices['a']]
    gap_time = model.gap_history[0][0]
    assert model.arbiter_counters['GAPS'] == 1
    assert abs(gap_time - (frame.t_status + 1500 * card.CORE_PS)) < 1 * US


def test_gap_at_once_when_the_other_port_is_down():
    case = setup(skew_b=0)
    case.message(update(100))
    case.stim.link('b', case.now, False)
    case.wait(5)
    case.seq += 1
    seq, indices = case.message(update(101), ports='a')[0]
    model = run(case)
    assert model.gap_history[0][0] - model.frames[indices['a']].t_status < 1 * US
    assert not model.port_up('b', case.now)


def test_sequence_learned_from_first_good_frame():
    case = setup()
    case.message(update(100), fcs='ab')
    case.message(update(101))
    model = run(case)
    assert model.arbiter_counters['BAD_HEADS'] == 2
    assert bid_prices(model) == [101]


def test_websocket_errors_abandon_the_open_message():
    case = setup()
    case.message(snapshot())
    case.send(wire.websocket_frame(b'{"s":"BTCUSD","b":[[3,1]', fin=False))
    case.send(wire.websocket_frame(b'],"x":1}', opcode=0, rsv=1))
    case.send(wire.websocket_frame(b'"x"}', opcode=0))
    model = run(case)
    assert model.arbiter_counters['RSV_ERRORS'] == 1
    assert model.arbiter_counters['ORPHANS'] == 1
    assert model.merge_counters['ABANDONED'] == 1
    assert 0 in model.stale and bid_prices(model) == [100]
    assert model.versions[0][-1].rejected


# MERGE AND BOOKS

def test_rejected_number_leaves_book_and_marks_stale():
    case = setup()
    case.message(snapshot())
    case.message(b'{"s":"BTCUSD","b":[["2","1"],["3.001","1"]]}')
    model = run(case)
    assert model.merge_counters['REJECT_FINER'] == 1
    assert bid_prices(model) == [100] and 0 in model.stale
    assert model.side_counters['bid']['SETS'] == 2
    last = model.versions[0][-1]
    assert last.rejected and last.record.seq == model.units[-1].seq


def test_snapshot_clears_stale_unless_short():
    case = setup()
    case.message(snapshot())
    case.message(render('ETHUSD', 'snapshot', [(1000 - k, 1) for k in range(27)], None, Style(), 2, 4))
    model = run(case)
    assert 0 not in model.stale
    assert 1 not in model.stale and model.sides[1]['bid'].floor == 976
    case = setup()
    case.message(render('ETHUSD', 'snapshot', [(1000 - k, 1) for k in range(25)], None, Style(), 2, 4))
    case.message(render('ETHUSD', 'update', [(1000 - k, 0) for k in range(21)], None, Style(), 2, 4))
    model = run(case)
    assert len(model.sides[1]['bid'].levels) == 3 and 1 in model.stale


def test_messages_without_effect_are_counted():
    case = setup()
    case.message(b'{"event":"heartbeat"}')
    case.message(b'{"s":"LTCUSD","b":[[1,1]]}')
    case.message(b'{"s":"BTCUSD","type":"trade"}')
    case.message(b'{"s":"BTCUSD",')
    model = run(case)
    counters = model.merge_counters
    assert (counters['NO_SYMBOL'], counters['UNKNOWN_SYMBOL'], counters['OTHER_TYPE'],
            counters['REJECT_JSON']) == (1, 1, 1, 1)
    assert [v.kind for v in model.versions[0]] == ['enable', 'rejected']


def test_disabled_symbol_and_enable_during_traffic():
    case = setup()
    case.message(snapshot())
    case.write(config.SYMBOL_CONFIG + 0, config.symbol_config_word(False, 2, 4))
    case.wait(40)
    case.message(update(300))
    case.write(config.SYMBOL_CONFIG + 0, config.symbol_config_word(True, 2, 4))
    case.wait(40)
    case.message(update(301))
    model = run(case)
    assert model.merge_counters['DISABLED_SYMBOL'] == 1
    assert [v.kind for v in model.versions[0]] == ['enable', 'snapshot', 'enable', 'update']
    assert bid_prices(model) == [301] and 0 in model.stale
    assert len(model.commits['ask']) == 4


def test_crossed_book_is_flagged_not_repaired():
    case = setup()
    case.message(snapshot(bids=[(100, 1)], asks=[(200, 1)]))
    case.message(update(250))
    model = run(case)
    assert model.versions[0][-1].record.crossed
    assert bid_prices(model) == [250, 100]


def test_symbol_table_probing():
    case = setup()
    model = run(case)
    for name, index, _, _ in SYMBOLS:
        assert model.lookup(name.encode()) == index
    assert model.lookup(b'NOPE') is None


# PUBLICATION MERGING

def test_merged_counts_add_up_to_record_changes():
    case = Case('unit', symbols=[('S%d' % i, i, 2, 2) for i in range(5)])
    case.configure()
    for i in range(100):
        case.message(render('S%d' % (i % 5), 'update', [(1000 + i, 1)], None, Style(), 2, 2),
                     spacing=0.1)
    model = run(case)
    frames = observe.publications(model)
    totals = {}
    for _, data in frames:
        pub = publish.Publication(data)
        totals[pub.sym] = totals.get(pub.sym, 0) + pub.merged + 1
    assert totals == {s: len(model.versions[s]) for s in range(5)}
    assert any(publish.Publication(d).merged for _, d in frames)


# DECIDED RULES

def test_update_with_no_level_changes_nothing():
    case = setup()
    case.message(snapshot())
    case.message(b'{"s":"BTCUSD","b":[]}')
    case.message(b'{"s":"BTCUSD"}')
    model = run(case)
    assert model.merge_counters['APPLIED_UPDATES'] == 2
    assert [v.kind for v in model.versions[0]] == ['enable', 'snapshot']
    assert model.seqs[0] == model.units[0].seq
    assert len(model.commits['bid']) == 3


def test_stale_map_reads_enabled_symbols_only():
    case = Case('unit', symbols=SYMBOLS + [('ADAUSD', 4, 4, 0, False)])
    case.read(config.STALE_MAP)
    case.wait(40)
    case.configure()
    case.read(config.STALE_MAP)
    case.wait(40)
    case.message(snapshot())
    case.wait(10)
    case.read(config.STALE_MAP)
    model = run(case)
    assert 4 in model.stale
    assert [expect for _, _, expect, _ in model.reads] == [{0}, {0b11}, {0b10}]


def test_corrupted_copy_that_looks_like_a_new_message_is_dropped():
    case = setup(skew_b=3)
    text = update(120)
    case.send(wire.websocket_frame(text[:10], fin=False))
    case.send(wire.websocket_frame(text[10:], opcode=0), header_corrupt='a')
    case.message(update(121))
    model = run(case)
    assert model.arbiter_counters['BAD_HEADS'] == 1
    assert model.arbiter_counters['RETRIES'] == 0
    assert model.merge_counters['ABANDONED'] == 0
    assert bid_prices(model) == [121, 120]
