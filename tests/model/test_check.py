import os

import pytest

from fhmodel import card, cases, check, config, observe, publish, wire
from fhmodel.venue import Case, Style, render
from fhmodel.stim import load_observation, load_stimulus


@pytest.fixture(scope='module')
def case_dir(tmp_path_factory):
    root = tmp_path_factory.mktemp('cases')
    return cases.btc_scales().save(str(root), 'test')


def write_obs(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return str(path)


def run(case_dir, obs_path, capsys):
    code = check.main([case_dir, obs_path])
    out = capsys.readouterr().out
    return code, out


def test_golden_observation_passes(case_dir, tmp_path, capsys):
    obs = write_obs(tmp_path / 'obs.txt', observe.lines(case_dir))
    code, out = run(case_dir, obs, capsys)
    assert code == 0, out
    assert out.strip().splitlines()[-1].endswith(' 0 failed')


def test_corrupted_publication_fails(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir)
    index = next(i for i, line in enumerate(lines) if line.startswith('pub '))
    tag, t, data = lines[index].split()
    frame = bytearray(bytes.fromhex(data))
    frame[42 + 21] ^= 0x01
    lines[index] = ' '.join([tag, t, bytes(frame).hex()])
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1
    assert 'bad FCS' in out and not out.strip().splitlines()[-1].endswith(' 0 failed')


def test_wrong_book_in_a_publication_fails(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir)
    index = [i for i, line in enumerate(lines) if line.startswith('pub ')][-1]
    tag, t, data = lines[index].split()
    frame = bytearray(bytes.fromhex(data)[:-4])
    frame[42 + 23] ^= 0x01
    frame = bytes(frame) + wire.crc32_fcs(frame)
    lines[index] = ' '.join([tag, t, frame.hex()])
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'matches no record' in out


def test_wrong_merged_count_fails(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir)
    index = [i for i, line in enumerate(lines) if line.startswith('pub ')][-1]
    tag, t, data = lines[index].split()
    frame = bytearray(bytes.fromhex(data)[:-4])
    frame[42 + 7] += 1
    frame = bytes(frame) + wire.crc32_fcs(frame)
    lines[index] = ' '.join([tag, t, frame.hex()])
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'merged count' in out


def test_lost_publication_fails(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir)
    index = [i for i, line in enumerate(lines) if line.startswith('pub ')][-1]
    del lines[index]
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'never published' in out


def test_wrong_commit_fails(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir)
    index = [i for i, line in enumerate(lines) if line.startswith('commit bid')][-1]
    part = lines[index].split()
    part[4] = '%018x' % (int(part[4], 16) ^ 1)
    lines[index] = ' '.join(part)
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'bid commit' in out


def test_check_bits_are_ignored(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir)
    lines = [' '.join(p[:4] + ['ff' + w[2:] for w in p[4:]]) if p[0] == 'commit' else line
             for line, p in ((line, line.split()) for line in lines)]
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 0, out


def test_late_publication_fails_latency(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir)
    shifted = []
    for line in lines:
        if line.startswith('pub '):
            tag, t, data = line.split()
            line = ' '.join([tag, str(int(t) + 1500 * card.NS), data])
        shifted.append(line)
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', shifted), capsys)
    assert code == 1 and 'latency of seq' in out


@pytest.fixture(scope='module')
def lag_dir(tmp_path_factory):
    root = tmp_path_factory.mktemp('lag')
    return cases.CASES['lagging_port_sweep']().save(str(root), 'test')


def test_every_lag_round_is_timed(lag_dir, tmp_path):
    stim = load_stimulus(os.path.join(lag_dir, 'stim.txt'))
    obs = load_observation(write_obs(tmp_path / 'obs.txt', observe.lines(lag_dir)))
    model = card.simulate(stim, obs.sent, None, obs.resets)
    stats = {}
    check.check_publications(model, obs, check.Report(), stats)
    timed = check.timed_messages(model, obs, stats)
    behind = [(t_from - first.last_websocket_byte()) // card.NS
              for unit, first, t_from, _ in timed if unit.size == 254]
    assert behind == [0] * 9 + [100, 400]


def test_latency_runs_from_the_frame_ahead(lag_dir, tmp_path, capsys):
    # The last round's ping comes on B alone, 400 ns after A's last byte of the update.
    model = card.simulate(load_stimulus(os.path.join(lag_dir, 'stim.txt')))
    ping = max((f for f in model.frames if len(f.payload) == 10), key=lambda f: f.t_first)
    lines = observe.lines(lag_dir)
    index = [i for i, line in enumerate(lines) if line.startswith('pub ')][-1]
    tag, _, data = lines[index].split()
    results = []
    for delay in (1900, 2100):
        lines[index] = ' '.join([tag, str(ping.last_websocket_byte() + delay * card.NS), data])
        results.append(run(lag_dir, write_obs(tmp_path / 'obs.txt', lines), capsys))
    assert results[0][0] == 0, results[0][1]
    assert results[1][0] == 1
    assert 'latency of seq %d: 2100 ns from a frame ahead of it' % (ping.seq + 1) in results[1][1]


@pytest.fixture(scope='module')
def continuation_dir(tmp_path_factory):
    root = tmp_path_factory.mktemp('continuation')
    return cases.CASES['continuation_lag_sweep']().save(str(root), 'test')


def timed_in(folder, tmp_path):
    stim = load_stimulus(os.path.join(folder, 'stim.txt'))
    obs = load_observation(write_obs(tmp_path / 'obs.txt', observe.lines(folder)))
    model = card.simulate(stim, obs.sent, None, obs.resets)
    stats = {}
    check.check_publications(model, obs, check.Report(), stats)
    return check.timed_messages(model, obs, stats)


def test_fragmented_messages_are_timed(continuation_dir, tmp_path):
    # In the last round of each sweep B's first frame ends 288 ns after A's continuation.
    timed = timed_in(continuation_dir, tmp_path)
    behind = [(t_from - first.last_websocket_byte()) // card.NS
              for unit, first, t_from, _ in timed if unit.size == 254]
    assert behind == ([0] * 5 + [288]) * 3
    assert all(len(unit.frames) == 2 for unit, _, _, _ in timed if unit.size == 254)


def test_fragmented_message_size_is_whole(tmp_path):
    # The snapshot of fragments is 464 bytes in three frames of at most 256 bytes each.
    folder = cases.fragments().save(str(tmp_path), 'test')
    model = card.simulate(load_stimulus(os.path.join(folder, 'stim.txt')))
    snapshot = next(u for u in model.units if len(u.frames) == 3 and u.outcome == 'snapshot')
    assert snapshot.size > check.LATENCY_BYTES
    timed = {unit.seq for unit, _, _, _ in timed_in(folder, tmp_path)}
    fragmented = {u.seq for u in model.units if len(u.frames) > 1 and u.size <= check.LATENCY_BYTES
                  and u.outcome == 'update'}
    assert fragmented and fragmented <= timed and snapshot.seq not in timed


def test_late_fragmented_message_fails_latency(continuation_dir, tmp_path, capsys):
    # The sixth round: B's copy of the first frame ends 288 ns after A's continuation.
    timed = timed_in(continuation_dir, tmp_path)
    unit, _, t_from, _ = [entry for entry in timed if entry[0].size == 254][5]
    lines = observe.lines(continuation_dir)
    index = next(i for i, line in enumerate(lines) if line.startswith('pub ')
                 and publish.Publication(bytes.fromhex(line.split()[2])).seq == unit.seq)
    tag, _, data = lines[index].split()
    results = []
    for delay in (1900, 2100):
        lines[index] = ' '.join([tag, str(t_from + delay * card.NS), data])
        results.append(run(continuation_dir, write_obs(tmp_path / 'obs.txt', lines), capsys))
    assert results[0][0] == 0, results[0][1]
    assert results[1][0] == 1
    assert 'latency of seq %d (2 frames): 2100 ns from a frame ahead of it' % unit.seq in results[1][1]


def test_wrong_register_fails(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir)
    index = [i for i, line in enumerate(lines) if line.startswith('reg ')][0]
    part = lines[index].split()
    part[4] = '%08x' % (int(part[4], 16) + 1)
    lines[index] = ' '.join(part)
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'reg ' in out


def test_missing_request_fails(case_dir, tmp_path, capsys):
    lines = [line for line in observe.lines(case_dir) if not line.startswith('req ')]
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'no snapshot request' in out


def test_unparsable_line_fails(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir) + ['pub 12 zz']
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and out.strip().endswith('0 passed, 1 failed')


def test_missing_file_fails(case_dir, tmp_path, capsys):
    code, out = run(case_dir, str(tmp_path / 'absent.txt'), capsys)
    assert code == 1 and out.strip().endswith('0 passed, 1 failed')


def test_double_bit_error_found_by_scrub_is_accepted(tmp_path, capsys):
    folder = cases.ecc_errors().save(str(tmp_path), 'test')
    stim = load_stimulus(os.path.join(folder, 'stim.txt'))
    base = card.simulate(stim)
    double = next(i for i in base.injections if i['weight'] == 2)
    variant = {'scrub_clears': [(double['unit'] + 1, 0, 'ask', double['unit'] + 1)]}
    scrubbed = card.simulate(stim, variant=variant)
    assert scrubbed.merge_counters['SCRUB_CLEARS'] == 1
    lines = observe_model(scrubbed, stim)
    code, out = run(folder, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 0, out
    assert 'found by a scrub' in out
    lines = observe_model(base, stim)
    code, out = run(folder, write_obs(tmp_path / 'obs2.txt', lines), capsys)
    assert code == 0 and 'found at an OPEN' in out


def observe_model(model, stim):
    out = ['sent %s %d %d %d' % (f.port, f.index, f.t_first, f.period) for f in model.frames]
    for side in ('bid', 'ask'):
        for commit in model.commits[side]:
            words = ['%018x' % ((p << 32) | q) for p, q in commit.words]
            out.append('commit %s %d %d %s' % (side, commit.time, commit.sym, ' '.join(words)))
    out += ['pub %d %s' % (t, d.hex()) for t, d in observe.publications(model)]
    out += ['req %s %d %s' % (p, t, d.hex()) for p, t, d in observe.requests(model, stim.end)]
    for start, addr, expect, status in model.reads:
        out.append('reg %d %04x %02x %08x' % (start, addr, status, min(expect) if expect else 0))
    return out + observe.probes(model, stim)


def test_request_frame_round_trip():
    payload = publish.request_payload({1, 9, 511}, 3, (10, 12))
    request = publish.Request(publish.request_frame({}, payload))
    assert request.stale == {1, 9, 511} and request.count == 3 and request.gap == (10, 12)


def test_double_bit_error_on_another_row_fails(tmp_path, capsys):
    # An injection acts on the next COMMIT of its side, so a scrub-clear of a row that no
    # commit wrote the error into is a fault.
    folder = cases.ecc_errors().save(str(tmp_path), 'test')
    stim = load_stimulus(os.path.join(folder, 'stim.txt'))
    base = card.simulate(stim)
    last = len(base.units)
    scrubbed = card.simulate(stim, variant={'scrub_clears': [(last - 1, 300, 'ask', last)]})
    assert [v.kind for v in scrubbed.versions[300]] == ['scrub clear']
    code, out = run(folder, write_obs(tmp_path / 'obs.txt', observe_model(scrubbed, stim)), capsys)
    assert code == 1 and 'ask: ' in out


def request_case(tmp_path):
    case = Case('requests', symbols=[('BTCUSD', 0, 2, 4), ('ETHUSD', 1, 2, 4)])
    case.configure()
    case.write(config.ARBITER + 1, 7500)
    case.wait(30)
    case.message(render('BTCUSD', 'snapshot', [(100, 1)], [(200, 1)], Style(), 2, 4))
    case.wait(400)
    case.finish()
    return case.save(str(tmp_path), 'test')


def rewrite_request(line, counter):
    tag, port, t, data = line.split()
    frame = bytearray(bytes.fromhex(data)[:-4])
    frame[42 + 4:42 + 8] = counter.to_bytes(4, 'big')
    return ' '.join([tag, port, t, (bytes(frame) + wire.crc32_fcs(frame)).hex()])


def test_requests_follow_every_interval(tmp_path, capsys):
    folder = request_case(tmp_path)
    lines = observe.lines(folder)
    requests = [i for i, line in enumerate(lines) if line.startswith('req ')]
    assert len(requests) >= 4
    assert [line.split()[1] for line in (lines[i] for i in requests[:4])] == ['a', 'b', 'a', 'b']
    assert [publish.Request(bytes.fromhex(lines[i].split()[3])).counter for i in requests[:3]] == [1, 2, 3]
    code, out = run(folder, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 0, out
    del lines[requests[2]]
    code, out = run(folder, write_obs(tmp_path / 'obs2.txt', lines), capsys)
    assert code == 1 and 'while symbols stayed stale' in out


def test_request_counter_from_zero_fails(tmp_path, capsys):
    folder = request_case(tmp_path)
    lines = observe.lines(folder)
    for number, index in enumerate(i for i, line in enumerate(lines) if line.startswith('req ')):
        lines[index] = rewrite_request(lines[index], number)
    code, out = run(folder, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'counter 0 on port a, model 1 on a' in out


def test_frame_sent_before_its_time_fails(case_dir, tmp_path, capsys):
    lines = observe.lines(case_dir)
    index = [i for i, line in enumerate(lines) if line.startswith('sent ')][-1]
    part = lines[index].split()
    part[3] = str(int(part[3]) - 2 * card.US)
    lines[index] = ' '.join(part)
    code, out = run(case_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'sent lines disagree' in out


# DOMAIN RESETS

@pytest.fixture(scope='module')
def reset_tx_dir(tmp_path_factory):
    root = tmp_path_factory.mktemp('reset')
    return cases.CASES['reset_tx']().save(str(root), 'test')


def test_missing_reset_line_fails(reset_tx_dir, tmp_path, capsys):
    lines = [line for line in observe.lines(reset_tx_dir) if not line.startswith('reset tx ')]
    code, out = run(reset_tx_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1
    assert 'tx: 0 resets seen, the case asks for 1' in out


def test_publication_while_tx_held_fails(reset_tx_dir, tmp_path, capsys):
    lines = observe.lines(reset_tx_dir)
    _, _, start, stop = next(line for line in lines if line.startswith('reset tx ')).split()
    index = next(i for i, line in enumerate(lines) if line.startswith('pub '))
    _, _, data = lines[index].split()
    lines.append('pub %d %s' % ((int(start) + int(stop)) // 2, data))
    code, out = run(reset_tx_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1
    assert 'while tx was held in reset' in out


def test_held_frame_starts_at_the_release():
    stim = load_stimulus(os.path.join(os.path.dirname(__file__), '..', 'cases', 'reset_rx_a', 'stim.txt'))
    model = card.simulate(stim)
    (hold_port, hold), = stim.holds
    (_, release), = model.reset_spans('rx_a')
    held = [f for f in model.frames if f.port == hold_port and stim.frames[f.index][1] >= hold]
    first = held[0].t_first - wire.PREAMBLE_BYTES * held[0].period
    assert first == release
    assert all(f.received for f in held)


# CONTROL RESET AND REGISTER MAP

@pytest.fixture(scope='module')
def reset_ctrl_dir(tmp_path_factory):
    root = tmp_path_factory.mktemp('control')
    return cases.CASES['reset_ctrl']().save(str(root), 'test')


@pytest.fixture(scope='module')
def unmapped_dir(tmp_path_factory):
    root = tmp_path_factory.mktemp('unmapped')
    return cases.CASES['registers_unmapped']().save(str(root), 'test')


def replace_reg(lines, addr, change, nth=0):
    """Rewrites the nth reg answer for addr with change(parts)."""
    indices = [i for i, line in enumerate(lines)
               if line.startswith('reg ') and line.split()[2] == addr and not line.endswith('write')]
    part = lines[indices[nth]].split()
    change(part)
    lines[indices[nth]] = ' '.join(part)
    return lines


def test_control_reset_golden_observation_passes(reset_ctrl_dir, tmp_path, capsys):
    code, out = run(reset_ctrl_dir, write_obs(tmp_path / 'obs.txt', observe.lines(reset_ctrl_dir)), capsys)
    assert code == 0, out


def test_served_write_after_control_reset_fails(reset_ctrl_dir, tmp_path, capsys):
    lines = [line for line in observe.lines(reset_ctrl_dir) if not line.endswith(' ff write')]
    code, out = run(reset_ctrl_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'writes that did not complete: none' in out


def test_mdio_status_kept_over_control_reset_fails(reset_ctrl_dir, tmp_path, capsys):
    lines = replace_reg(observe.lines(reset_ctrl_dir), '0009',
                        lambda part: part.__setitem__(4, '0000ffff'), nth=1)
    code, out = run(reset_ctrl_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'reg 0009' in out


def test_status_changed_by_control_reset_fails(reset_ctrl_dir, tmp_path, capsys):
    lines = replace_reg(observe.lines(reset_ctrl_dir), '0003',
                        lambda part: part.__setitem__(4, '0000000f'), nth=1)
    code, out = run(reset_ctrl_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'reg 0003' in out and ' as at ' in out


def test_irq_status_changed_by_control_reset_fails(reset_ctrl_dir, tmp_path, capsys):
    lines = replace_reg(observe.lines(reset_ctrl_dir), '000a',
                        lambda part: part.__setitem__(4, '0000000f'), nth=1)
    code, out = run(reset_ctrl_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'reg 000a' in out and 'model status 0 data 00000008' in out


def test_late_control_reset_fails(reset_ctrl_dir, tmp_path, capsys):
    lines = []
    for line in observe.lines(reset_ctrl_dir):
        if line.startswith('reset ctrl '):
            tag, name, start, stop = line.split()
            line = ' '.join([tag, name, str(int(start) + 3 * 40000), str(int(stop) + 3 * 40000)])
        lines.append(line)
    code, out = run(reset_ctrl_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'ctrl reset after the edge' in out


def test_transaction_in_the_undecided_window_is_refused(tmp_path):
    case = Case('undecided')
    case.write(config.CONTROL, 0x10, t=card.FIRST_ACCESS)
    case.stim.spi_gap(20 * 40000)
    case.read(config.SCRATCH, t=card.FIRST_ACCESS)
    case.stim.end = 200 * card.US
    with pytest.raises(check.FormatError):
        card.simulate(case.stim)


def test_unowned_address_answered_done_fails(unmapped_dir, tmp_path, capsys):
    lines = replace_reg(observe.lines(unmapped_dir), '0a00', lambda part: part.__setitem__(3, '00'))
    code, out = run(unmapped_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'reg 0a00' in out


def test_wrong_transmit_counter_fails(unmapped_dir, tmp_path, capsys):
    lines = replace_reg(observe.lines(unmapped_dir), '0310',
                        lambda part: part.__setitem__(4, '%08x' % (int(part[4], 16) + 1)), nth=-1)
    code, out = run(unmapped_dir, write_obs(tmp_path / 'obs.txt', lines), capsys)
    assert code == 1 and 'reg 0310' in out
