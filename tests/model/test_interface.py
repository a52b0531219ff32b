import os
import re

import pytest

from fhmodel import card, cases, check, interface_cases, observe, publish, register_cases, wire
from fhmodel.stim import load_stimulus


def save(tmp_path_factory, name):
    root = tmp_path_factory.mktemp(name)
    return interface_cases.INTERFACE_CASES[name]().save(str(root), 'test')


@pytest.fixture(scope='module')
def interrupts_dir(tmp_path_factory):
    return save(tmp_path_factory, 'interrupts')


@pytest.fixture(scope='module')
def mdio_dir(tmp_path_factory):
    return save(tmp_path_factory, 'mdio_transfers')


def run(case_dir, lines, tmp_path, capsys):
    path = tmp_path / 'obs.txt'
    path.write_text('\n'.join(lines) + '\n')
    code = check.main([case_dir, str(path)])
    return code, capsys.readouterr().out


def replace_first(lines, prefix, change):
    index = next(i for i, line in enumerate(lines) if line.startswith(prefix))
    lines[index] = change(lines[index].split())
    return lines


# INTERRUPTS AND PHY RESET PINS

def test_interrupts_golden_observation_passes(interrupts_dir, tmp_path, capsys):
    code, out = run(interrupts_dir, observe.lines(interrupts_dir), tmp_path, capsys)
    assert code == 0, out


def test_irq_low_without_an_event_fails(interrupts_dir, tmp_path, capsys):
    lines = observe.lines(interrupts_dir) + ['pin irq_n 30000000 0', 'pin irq_n 31000000 1']
    lines.sort(key=lambda line: (not line.startswith('pin irq_n'), int(line.split()[2]) if
                                 line.startswith('pin irq_n') else 0))
    code, out = run(interrupts_dir, lines, tmp_path, capsys)
    assert code == 1 and 'irq_n differs from the model' in out


def test_gap_raised_by_a_core_reset_fails(interrupts_dir, tmp_path, capsys):
    # The gap toggle must survive a core reset, so IRQ_STATUS reads zero after it.
    lines = observe.lines(interrupts_dir)
    reads = [i for i, line in enumerate(lines) if line.startswith('reg ') and line.split()[2] == '000a']
    part = lines[reads[2]].split()
    assert part[4] == '00000000'
    part[4] = '00000001'
    lines[reads[2]] = ' '.join(part)
    code, out = run(interrupts_dir, lines, tmp_path, capsys)
    assert code == 1 and 'reg 000a' in out


def test_late_phy_reset_pin_fails(interrupts_dir, tmp_path, capsys):
    lines = observe.lines(interrupts_dir)
    changes = [i for i, line in enumerate(lines) if line.startswith('pin phy_b_rst_n ')]
    part = lines[changes[2]].split()
    part[2] = str(int(part[2]) + 3 * card.US)
    lines[changes[2]] = ' '.join(part)
    code, out = run(interrupts_dir, lines, tmp_path, capsys)
    assert code == 1 and 'phy_b_rst_n: ' in out


def test_irq_not_registered_fails(interrupts_dir, tmp_path, capsys):
    lines = [line.replace('irq_registered pass 1000 0 -1', 'irq_registered fail 1000 3 5000000')
             for line in observe.lines(interrupts_dir)]
    code, out = run(interrupts_dir, lines, tmp_path, capsys)
    assert code == 1 and 'one ctrl cycle late' in out


def test_missing_irq_assertion_fails(interrupts_dir, tmp_path, capsys):
    lines = [line for line in observe.lines(interrupts_dir) if not line.startswith('assert irq_registered')]
    code, out = run(interrupts_dir, lines, tmp_path, capsys)
    assert code == 1 and 'irq_registered: 0 assertion lines' in out


def test_interrupt_sources_are_modelled(interrupts_dir):
    model = card.simulate(load_stimulus(os.path.join(interrupts_dir, 'stim.txt')))
    bits = {bit for bit, _, _, _ in card.interrupts.events(model)}
    assert bits == set(card.interrupts.BITS)


# MANAGEMENT BUSES

def test_mdio_golden_observation_passes(mdio_dir, tmp_path, capsys):
    code, out = run(mdio_dir, observe.lines(mdio_dir), tmp_path, capsys)
    assert code == 0, out


def test_mdio_model_follows_the_phys(mdio_dir):
    model = card.simulate(load_stimulus(os.path.join(mdio_dir, 'stim.txt')))
    reads = [(x['bus'], x['phy'], x['register'], x['data']) for x in model.mdio_transfers
             if x['reading'] and not x['cut']]
    assert reads == [('a', 1, 4, 0x1E61), ('p', 3, 17, 0x8421), ('a', 7, 1, 0xFFFF), ('a', 2, 9, 0xFFFF),
                     ('a', 2, 9, 0x2C09), ('a', 1, 4, 0x1E61), ('p', 3, 17, 0x8421)]
    assert [x['bus'] for x in model.mdio_transfers if x['cut']] == ['a', 'p']


def test_wrong_mdio_read_data_fails(mdio_dir, tmp_path, capsys):
    lines = replace_first(observe.lines(mdio_dir), 'mdio a ',
                          lambda part: ' '.join(part[:9] + ['1e60'] + part[10:]))
    code, out = run(mdio_dir, lines, tmp_path, capsys)
    assert code == 1 and 'data 1e60, model 1e61' in out


def test_cut_transfer_that_completes_fails(mdio_dir, tmp_path, capsys):
    lines = observe.lines(mdio_dir)
    model = card.simulate(load_stimulus(os.path.join(mdio_dir, 'stim.txt')))
    cut = next(x for x in model.mdio_transfers if x['cut'])
    lines.append('mdio a %d %d 01 01 1 4 10 0bad 0 0' % (cut['start'], cut['start'] + 26 * card.US))
    code, out = run(mdio_dir, lines, tmp_path, capsys)
    assert code == 1 and 'MDIO bus a: ' in out


def test_short_mdc_period_fails(mdio_dir, tmp_path, capsys):
    lines = [line.replace('mdcframe a 400000 0', 'mdcframe a 399960 0') for line in observe.lines(mdio_dir)]
    code, out = run(mdio_dir, lines, tmp_path, capsys)
    assert code == 1 and 'period of 399.96 ns inside a frame' in out


def test_short_mdc_high_time_fails(mdio_dir, tmp_path, capsys):
    lines = replace_first(observe.lines(mdio_dir), 'mdc p ',
                          lambda part: ' '.join(part[:5] + ['40000', '7'] + part[7:]))
    code, out = run(mdio_dir, lines, tmp_path, capsys)
    assert code == 1 and 'high time of 40.00 ns' in out


def test_edges_on_the_other_bus_fail(mdio_dir, tmp_path, capsys):
    lines = replace_first(observe.lines(mdio_dir), 'mdio p ',
                          lambda part: ' '.join(part[:10] + ['2'] + part[11:]))
    code, out = run(mdio_dir, lines, tmp_path, capsys)
    assert code == 1 and 'MDC edges on the other bus' in out


def test_mdio_driven_after_a_control_reset_fails(mdio_dir, tmp_path, capsys):
    lines = replace_first(observe.lines(mdio_dir), 'mdioidle ',
                          lambda part: ' '.join(part[:4] + ['3']))
    code, out = run(mdio_dir, lines, tmp_path, capsys)
    assert code == 1 and 'MDIO driven in 3 ctrl cycles' in out


# SCRUB REPORT WINDOW

def test_scrub_window_missed_fails(tmp_path_factory, tmp_path, capsys):
    root = tmp_path_factory.mktemp('window')
    folder = cases.CASES['scrub_report_messages']().save(str(root), 'test')
    lines = [re.sub(r' pass (\d+)$', r' fail 0', line) if line.startswith('assert scrubwindow') else line
             for line in observe.lines(folder)]
    assert any(line.startswith('assert scrubwindow') and line.endswith(' fail 0') for line in lines)
    code, out = run(folder, lines, tmp_path, capsys)
    assert code == 1 and 'testbench fail 0' in out
    lines = [line for line in lines if not line.startswith('assert scrubwindow')]
    code, out = run(folder, lines, tmp_path, capsys)
    assert code == 1 and 'no assertion line' in out


# ABORT AFTER A DOUBLE-BIT ERROR

def test_aborted_double_error_is_cleared_and_published():
    folder_case = interface_cases.abort_double_error()
    model = card.simulate(folder_case.stim)
    assert model.merge_counters['SCRUB_CLEARS'] == 2
    for sym in (0, 1):
        kinds = [v.kind for v in model.versions[sym]]
        position = kinds.index('rejected')
        assert kinds[position + 1] == 'scrub clear'
        assert model.versions[sym][position + 1].record.stale
    assert model.side_counters['bid']['DOUBLE_ERRORS'] == 1
    assert model.side_counters['ask']['DOUBLE_ERRORS'] == 1


# TRANSMIT RESET

def test_requeued_publication_keeps_its_flags(tmp_path_factory, tmp_path, capsys):
    folder = save(tmp_path_factory, 'requeue_flags')
    stim = load_stimulus(os.path.join(folder, 'stim.txt'))
    model = card.simulate(stim)
    lines = observe.lines(folder)
    start = model.reset_spans('tx')[0][0]
    pubs = [(i, line) for i, line in enumerate(lines) if line.startswith('pub ')]
    index, line = next((i, line) for i, line in pubs
                       if int(line.split()[1]) > start - 4 * card.US
                       and publish.Publication(bytes.fromhex(line.split()[2])).flag('snapshot'))
    t = int(line.split()[1])
    later = min(int(other.split()[1]) for _, other in pubs if int(other.split()[1]) > t)
    frame = bytearray(bytes.fromhex(line.split()[2])[:-4])

    # The same frame again after the reset, with its snapshot flag and then without it
    for flags, expected in ((frame[42 + 5], 0), (frame[42 + 5] & ~0x04, 1)):
        copy = bytearray(frame)
        copy[42 + 5] = flags
        copy = bytes(copy) + wire.crc32_fcs(bytes(copy))
        repeat = 'pub %d %s' % ((t + later) // 2, copy.hex())
        code, out = run(folder, lines[:index + 1] + [repeat] + lines[index + 1:], tmp_path, capsys)
        assert code == expected, out


def test_correction_beyond_the_scrub_walk_is_certain():
    model = card.simulate(interface_cases.requeue_flags().stim)
    fixed = [v for v in model.versions[interface_cases.REQUEUE_SYMBOL] if v.corrected]
    assert fixed and not fixed[0].corrected_optional


# BOOK SWEEP

def test_late_publication_after_the_sweep_fails(tmp_path_factory, tmp_path, capsys):
    folder = save(tmp_path_factory, 'sweep_messages')
    stim = load_stimulus(os.path.join(folder, 'stim.txt'))
    model = card.simulate(stim)
    lines = observe.lines(folder)
    code, out = run(folder, lines, tmp_path, capsys)
    assert code == 0, out

    # The first snapshot of BTCUSD after the last core reset, published 2.5 us late
    release = model.reset_spans('core')[-1][1]
    index = next(i for i, line in enumerate(lines) if line.startswith('pub ') and int(line.split()[1]) > release
                 and publish.Publication(bytes.fromhex(line.split()[2])).sym == 0)
    part = lines[index].split()
    part[1] = str(int(part[1]) + 2500 * card.NS)
    lines[index] = ' '.join(part)
    code, out = run(folder, lines, tmp_path, capsys)
    assert code == 1 and 'from the end of the sweep' in out


# CLOCK MONITORS AND BOARD RESET

@pytest.fixture(scope='module')
def clock_dir(tmp_path_factory):
    root = tmp_path_factory.mktemp('clock_count_rx_b')
    return register_cases.REGISTER_CASES['clock_count_rx_b']().save(str(root), 'test')


@pytest.fixture(scope='module')
def board_dir(tmp_path_factory):
    root = tmp_path_factory.mktemp('symbol_table_board_reset')
    return register_cases.REGISTER_CASES['symbol_table_board_reset']().save(str(root), 'test')


def test_clock_count_follows_the_receive_period(clock_dir):
    model = card.simulate(load_stimulus(os.path.join(clock_dir, 'stim.txt')))
    counts = [expect for _, addr, expect, _ in model.reads if addr == card.CLOCK_COUNT + 1]
    assert counts[0] == {319, 320, 321, 322}                   # 7,998 ps, 320.08 edges a window
    assert counts[1] == counts[2] == {5, 6, 7, 8}              # 2.5 MHz, 6.4 edges a window
    assert counts[-2] == {159, 160, 161}                       # 62.5 MHz
    assert model.clock_count('b', model.off_frequency()[0][1] + 2 * card.US) is None
    assert model.clock_count('tx', model.now) == {319, 320, 321}


def test_zero_clock_count_of_a_slow_clock_fails(clock_dir, tmp_path, capsys):
    lines = observe.lines(clock_dir)
    reads = [i for i, line in enumerate(lines) if line.startswith('reg ') and line.split()[2] == '0005']
    words = lines[reads[1]].split()
    lines[reads[1]] = ' '.join(words[:4] + ['00000000'])
    code, out = run(clock_dir, lines, tmp_path, capsys)
    assert code == 1 and 'reg 0005' in out and ' 1 failed' in out


def test_board_reset_clears_the_symbol_table(board_dir, tmp_path, capsys):
    model = card.simulate(load_stimulus(os.path.join(board_dir, 'stim.txt')))
    after = [(addr, expect) for _, addr, expect, _ in model.reads if addr >= 0x2000]
    assert after and all(expect == {0} for _, expect in after)
    assert [r[0] for r in model.resets] == ['rx_a', 'rx_b', 'core', 'tx']
    lines = observe.lines(board_dir)
    reads = [i for i, line in enumerate(lines) if line.startswith('reg ') and line.split()[2] == '202c']
    words = lines[reads[0]].split()
    lines[reads[0]] = ' '.join(words[:4] + ['00040063'])
    code, out = run(board_dir, lines, tmp_path, capsys)
    assert code == 1 and 'reg 202c' in out


def test_stimulus_keeps_period_changes_and_board_resets(board_dir, clock_dir):
    board = load_stimulus(os.path.join(board_dir, 'stim.txt'))
    clock = load_stimulus(os.path.join(clock_dir, 'stim.txt'))
    assert len(board.boards) == 1 and board.boards[0][1] == 2 * card.US
    assert [ps for _, _, ps in clock.rates][:2] == [400000, 384616]
    assert clock.rates[-1][2] == 8000
