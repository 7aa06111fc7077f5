# Reference model self-test

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import echo_model as model  # noqa: E402
from channel import TestChannel, run_loop  # noqa: E402

FIRST_SYMBOL_EDGE = 64


def settings(enable=0, steps=0xE78E, step_far=0x00AA, loop_delay=8, gain=0x200, offset=16):
    writes = [(model.ADAPT_ENABLE, enable), (model.STEP, steps), (model.STEP_FAR, step_far)]
    for pair in range(model.PAIRS):
        writes += [(model.LOOP_DELAY + pair, loop_delay), (model.DAC_GAIN + pair, gain),
                   (model.FAR_OFFSET + pair, offset)]
    return model.Settings(writes)


def cadence_stimulus(edges, seed):
    generator = np.random.default_rng(seed)
    rows = []
    for edge in range(edges):
        started = edge >= FIRST_SYMBOL_EDGE
        valid = int(started and (edge - FIRST_SYMBOL_EDGE) % 4 != 3)
        data = int(generator.integers(0, 1 << 16)) if valid else 0
        rows.append((valid, data, 1, [0, 0, 0, 0]))
    return rows


def level(data, pair):
    return model.symbol_level(data >> (4 * pair))


def test_dither_sequence():
    dither = model.DitherLfsr()
    assert dither.value == 0xACE1
    dither.shift()
    assert dither.value == 0x59C3
    dither.shift()
    assert dither.value == 0xB387
    assert dither.dither(6) == 0x07
    assert dither.reversed_dither(4) == 0xD

    # maximal length
    for _ in range(65535 - 2):
        dither.shift()
    assert dither.value == 0xACE1


def test_dither_starts_at_reset_release():
    canceller = model.EchoCanceller(settings())
    for _ in range(4):
        canceller.step(0, 0, 0, [0] * 4)
    assert canceller.slices[0].dither.value == 0xACE1
    canceller.step(0, 0, 0, [0] * 4)
    assert canceller.slices[0].dither.value == 0x59C3
    assert canceller.far_echo.dither.value == 0x59C3


def test_register_limits():
    stored = model.Settings([(model.LOOP_DELAY, 1), (model.LOOP_DELAY + 1, 0x3F),
                             (model.FAR_OFFSET, 5), (model.FAR_OFFSET + 1, 2047),
                             (model.DAC_GAIN, 0xFE00)])
    assert stored.loop_delay(0) == 2
    assert stored.loop_delay(1) == 31
    assert stored.far_offset(0) == 16
    assert stored.far_offset(1) == 2000
    assert stored.dac_gain(0) == -512

    # reset steps: coarse 14, truncation 8, fine 7, gain term 14
    defaults = model.Settings()
    assert defaults.registers[model.STEP] == 0xE78E
    assert (defaults.coarse_step, defaults.truncation_step, defaults.fine_step, defaults.gain_step) == (14, 8, 7, 14)


def test_rounding():
    assert model.round6(32) == 1
    assert model.round6(31) == 0
    assert model.round6(-32) == 0
    assert model.round6(-33) == -1

    # -37 * 512 = -18944, (-18944 + 32) >> 6 = -296
    assert model.scaled_error(-37, 512) == -296
    assert model.scaled_error(300, 1000) == 2047


def test_dac_code():
    # 1000 / 16 = 62.5 rounds to 63, leaving -8
    assert model.coarse_code(1000) == (63, -8)
    assert model.coarse_code(1000, probe=True) == (62, 8)

    # -1030 / 16 = -64.375 rounds to -64, leaving -6
    assert model.coarse_code(-1030) == (-64, -6)

    # 2000 clamps to 63 and the error to 127
    assert model.coarse_code(2000) == (63, 127)
    assert model.coarse_code(-2000) == (-64, -128)
    assert model.coarse_code(7) == (0, 7)
    assert model.coarse_code(8) == (1, -8)


def test_dac_code_at_port():
    # coarse own taps 0 and 1 at 16 and 32, next pair's tap 0 at -48: d = a0 + 2 a1 - 3 b0
    canceller = model.EchoCanceller(settings())
    for pair_slice in canceller.slices:
        pair_slice.coarse[:, 0] = 16
        pair_slice.coarse[:, 1] = 32
        pair_slice.coarse[:, 12] = -48
    stimulus = cadence_stimulus(400, seed=3)
    checked = 0
    for edge, (valid, data, adc_valid, _) in enumerate(stimulus):
        dac_valid, dac_data, _, _ = canceller.step(valid, data, adc_valid, [0] * 4)
        if not dac_valid:
            assert dac_data == [0] * 4
            continue
        symbols = [row[1] for row in stimulus[:edge - 4] if row[0]]
        for pair in range(model.PAIRS):
            following = (pair + 1) % model.PAIRS
            code = (level(symbols[-1], pair) + 2 * level(symbols[-2], pair)
                    - 3 * level(symbols[-1], following))
            assert dac_data[pair] == min(max(code, -64), 63), (edge, pair)
        checked += 1

    # 42 symbols from edge 64 end at edge 118, first code after edge 123
    assert checked == 400 - 123


def test_leak_and_coarse_delays():
    # Dl = (3 (L' + 1) + 2) >> 2 and Dc = 4 ceil((L' + 8) / 4)
    assert [model.leak_offset(delay) for delay in (2, 6, 8, 31)] == [2, 5, 7, 24]
    assert [model.coarse_delay(delay) for delay in (2, 4, 5, 8, 31)] == [12, 12, 16, 16, 40]
    own = [tap for tap in range(10) if model.leaking_fine_taps(8)[tap]]
    other = [tap for tap in range(5) if model.leaking_fine_taps(8)[10 + tap]]
    assert own == list(range(7, 10)) and other == []
    own = [tap for tap in range(10) if model.leaking_fine_taps(2)[tap]]
    other = [[tap for tap in range(5) if model.leaking_fine_taps(2)[10 + 5 * pair + tap]] for pair in range(3)]
    assert own == list(range(2, 10)) and other == [[2, 3, 4]] * 3
    assert not model.leaking_fine_taps(31).any()


def test_fine_update():
    # L' = 2, so own taps 2 to 9 and other-pair taps 2 to 4 leak
    canceller = model.EchoCanceller(settings(enable=0x04, steps=0x0600, step_far=0x40, loop_delay=2))
    history = canceller.history
    codes = {24: 0x83, 20: 0x60, 15: 0x0B}
    for sample in range(31):
        history.edge(sample, True, codes.get(sample, 0))
    pair_slice = canceller.slices[0]
    fine = np.zeros(model.FINE_TAPS, dtype=np.int64)
    fine[0] = 100
    fine[4] = 300
    fine[8] = -200
    fine[9] = -200
    fine[10] = 50
    fine[14] = -2045
    pair_slice.read_words[30] = (1, np.zeros(24, dtype=np.int64), np.zeros(8, dtype=np.int64), fine)
    pair_slice.error[22] = -37
    pair_slice.error_valid[22] = True
    pair_slice.dither.value = 0x59C3
    pair_slice.update(30)
    new_fine = pair_slice.update_words[30][3]

    # own tap 0, no leak: s = 7, (-259 + 3) >> 6 = -4
    assert new_fine[0] == 96

    # own tap 4, leaking: s = 1, (-37 + 3) >> 6 = -1, leak (300 + 10) >> 4 = 19
    assert new_fine[4] == 280

    # own tap 8, leaking: s = 1, leak (-200 + 10) >> 4 = -12
    assert new_fine[8] == -189

    # own tap 9, leaking: s = -9, (333 + 3) >> 6 = 5, leak -12
    assert new_fine[9] == -183

    # pair B tap 0, no leak: s = -15, (555 + 3) >> 6 = 8
    assert new_fine[10] == 58

    # pair B tap 4, leaking: s = 13, (-481 + 3) >> 6 = -8, leak (-2045 + 10) >> 4 = -128
    assert new_fine[14] == -1925

    # own taps 1 and 2, pair B tap 2: s = 1, step -1, leak 0
    assert new_fine[1] == -1 and new_fine[2] == -1 and new_fine[12] == -1


def test_coarse_update_timing():
    # L' = 6: Dc = 16, error of sample n - 9, symbols from s[12 + i], eg registered at edge n - 1
    canceller = model.EchoCanceller(settings(enable=0x01, steps=0x0002, loop_delay=6))
    pair_slice = canceller.slices[0]
    for sample in range(201):
        canceller.history.edge(sample, True, 0x0003 if sample == 188 else 0)
    pair_slice.error[191] = -2
    pair_slice.error_valid[191] = True
    pair_slice.gain = 1000
    pair_slice.edge(199)
    pair_slice.gain = 256
    pair_slice.edge(200)

    # (-2000 + 32) >> 6 = -31, with the gain before edge 199
    assert pair_slice.scaled_error[200] == -31 and pair_slice.scaled_valid[200]

    # sample 188 is s[12] after edge 200: own tap 0 at level 7, tap 1 at level 1
    pair_slice.read_words[200] = (0, np.full(24, 10, dtype=np.int64), np.zeros(8, dtype=np.int64),
                                  np.zeros(model.FINE_TAPS, dtype=np.int64))
    pair_slice.dither.value = 0
    pair_slice.update(200)
    coarse = pair_slice.update_words[200][1]
    assert coarse[0] == 10 + (-217 >> 2)
    assert coarse[1] == 10 + (-31 >> 2)


def test_truncation_update_and_gain():
    enable = 0x0B
    canceller = model.EchoCanceller(settings(enable=enable, steps=0x2034, loop_delay=4))
    pair_slice = canceller.slices[0]
    pair_slice.gain_marks = [False] * 4
    truncation = np.zeros(8, dtype=np.int64)
    truncation[0] = 32
    pair_slice.read_words[50] = (2, np.zeros(24, dtype=np.int64), truncation, np.zeros(model.FINE_TAPS, dtype=np.int64))
    pair_slice.error[42] = 20
    pair_slice.error_valid[42] = True

    # T[L' + 6 + j] as after edge 50 holds t of sample 37 - j
    pair_slice.truncation_error[37] = -8
    pair_slice.truncation_error[36] = 5
    pair_slice.dither.value = 0x59C3
    pair_slice.update(50)
    pair_slice.write_back(50, 52)

    # (-160 + 3) >> 3 = -20 and (100 + 3) >> 3 = 12
    assert list(pair_slice.truncation[2]) == [12, 12, 0, 0, 0, 0, 0, 0]

    # g = 512 + ((16 * 12 - 512 + 3) >> 2) = 432
    assert pair_slice.gain == 432


def test_gain_load_substitutes_main_tap():
    canceller = model.EchoCanceller(settings(gain=0x1F7))
    for _ in range(20):
        canceller.step(0, 0, 0, [0] * 4)

    # (503 + 8) >> 4 = 31 in every truncation word
    for pair_slice in canceller.slices:
        assert pair_slice.gain == 503
        assert list(pair_slice.truncation[:, 0]) == [31] * 4
        assert not pair_slice.truncation[:, 1:].any()


def test_revision_is_checked():
    try:
        model.EchoCanceller(settings(), revision=3)
    except ValueError:
        return
    raise AssertionError("revision 3 was accepted")


def update_record(revision, adc_rows, edges):
    # groups updated for each sample, in the order coarse, truncation, fine
    canceller = model.EchoCanceller(settings(enable=0x1F, steps=0x2234), revision)
    stimulus = cadence_stimulus(edges, seed=5)
    record = {}
    outputs = []
    for edge, (valid, data, adc_valid, _) in enumerate(stimulus):
        outputs.append(canceller.step(valid, data, adc_valid, adc_rows[edge]))
        for pair, pair_slice in enumerate(canceller.slices):
            if edge - 1 in pair_slice.update_words:
                record[pair, edge - 1] = list(pair_slice.update_words[edge - 1][4])
    return canceller, record, outputs


def test_full_scale_sample_drops_aligned_updates():
    # L' = 8: fine and truncation take e(n - 8), coarse takes e(n - Dc + 1 + L') = e(n - 7)
    edges = 600
    generator = np.random.default_rng(7)
    adc_rows = [[int(value) for value in generator.integers(-300, 301, 4)] for _ in range(edges)]
    clipped = {300: 511, 420: -512}
    for edge, code in clipped.items():
        adc_rows[edge][0] = code
    adc_rows[360][0] = 510
    adc_rows[380][1] = -511

    base, base_record, base_outputs = update_record(model.BASE_REVISION, adc_rows, edges)
    late, late_record, late_outputs = update_record(model.LATE_REVISION, adc_rows, edges)

    # the ADC sample given at edge t is sample t - 3 of the slices
    samples = [edge - 3 for edge in clipped]
    assert all(late.slices[0].error_clip[sample] for sample in samples)
    assert sum(pair_slice.error_clip[sample] for pair_slice in late.slices
               for sample in range(edges)) == len(samples)
    assert not any(base.slices[0].error_clip.values())

    # every group adapts throughout in the base revision
    assert base_record.keys() == late_record.keys()
    adapting = [key for key, updated in base_record.items() if updated == [True] * 3]
    assert len(adapting) > 4 * 400

    # the late revision drops the coarse update of n = s + 7 and the others of n = s + 8
    dropped = {}
    for key, updated in base_record.items():
        for group in range(3):
            if updated[group] != late_record[key][group]:
                dropped.setdefault(key, []).append(group)
    expected = {}
    for sample in samples:
        expected[0, sample + 7] = [0]
        expected[0, sample + 8] = [1, 2]
    assert dropped == expected, dropped

    # outputs agree up to the first dropped write, at edge n + 2
    first_write = min(samples) + 7 + 2
    assert base_outputs[:first_write] == late_outputs[:first_write]
    assert base_outputs != late_outputs


def test_clipped_sample_keeps_gain_and_gain_load():
    # the truncation update of test_truncation_update_and_gain, with e(n - 8) at full scale
    canceller = model.EchoCanceller(settings(enable=0x0B, steps=0x2034, loop_delay=4), model.LATE_REVISION)
    pair_slice = canceller.slices[0]
    pair_slice.gain_marks = [False] * 4
    truncation = np.zeros(8, dtype=np.int64)
    truncation[0] = 32
    pair_slice.truncation[2] = truncation
    pair_slice.read_words[50] = (2, np.zeros(24, dtype=np.int64), truncation, np.zeros(model.FINE_TAPS, dtype=np.int64))
    pair_slice.error[42] = 20
    pair_slice.error_valid[42] = True
    pair_slice.error_clip[42] = True
    pair_slice.truncation_error[37] = -8
    pair_slice.truncation_error[36] = 5
    pair_slice.dither.value = 0x59C3
    pair_slice.update(50)
    pair_slice.write_back(50, 52)
    assert list(pair_slice.truncation[2]) == [32, 0, 0, 0, 0, 0, 0, 0]
    assert pair_slice.gain == 512

    # a gain load still writes the main tap on a full-scale sample
    pair_slice.load_gain(0x1F7)
    pair_slice.read_words[51] = (2, np.zeros(24, dtype=np.int64), truncation, np.zeros(model.FINE_TAPS, dtype=np.int64))
    pair_slice.error_valid[43] = True
    pair_slice.error_clip[43] = True
    pair_slice.update(51)
    pair_slice.write_back(51, 53)
    assert list(pair_slice.truncation[2]) == [31, 0, 0, 0, 0, 0, 0, 0]
    assert pair_slice.gain == 503


def test_coarse_flag_follows_coarse_error():
    # L' = 6, Dc = 16: the scaled error of sample n is e(n - 9), and so is its flag
    canceller = model.EchoCanceller(settings(enable=0x01, loop_delay=6), model.LATE_REVISION)
    pair_slice = canceller.slices[0]
    pair_slice.error_clip[191] = True
    pair_slice.edge(199)
    assert pair_slice.scaled_clip[200]
    pair_slice.edge(200)
    assert not pair_slice.scaled_clip[201]


def run_tracker(stream):
    tracker = model.PhaseTracker()
    phases = []
    holds = []
    for valid in stream:
        phase, hold = tracker.edge(valid)
        phases.append(phase)
        holds.append(hold)
    return tracker, phases, holds


def test_phase_tracker_out_of_cadence_symbol():
    # aligning gap at edge 8, extra symbol at edge 16
    stream = [0] * 5 + [1, 1, 1, 0] + [1, 1, 1, 0] * 4
    stream[16] = 1
    tracker, phases, holds = run_tracker(stream)
    assert phases[:9] == [1, 2, 3, 0, 1, 2, 3, 0, 1]
    assert phases[9:] == [0, 1, 2, 3] * 4
    assert tracker.cadence_errors == 1
    assert tracker.realignments == 0
    assert not any(holds)


def test_phase_tracker_realignment():
    # gap moves from phase 3 to phase 1 at edge 14
    stream = [0] * 5 + [1, 1, 1, 0] * 2 + [1, 0, 1, 1] * 6
    tracker, phases, holds = run_tracker(stream)
    assert phases[9:13] == [0, 1, 2, 3]
    gap_edges = [edge for edge in range(13, len(stream)) if not stream[edge]]
    assert gap_edges[:5] == [14, 18, 22, 26, 30]
    assert [phases[edge] for edge in gap_edges[:4]] == [1, 1, 1, 1]

    # realigned after the fourth gap: edges 27 to 30 held, edge 30 in phase 3
    assert phases[26:32] == [1, 0, 1, 2, 3, 0]
    assert holds[27:31] == [True] * 4
    assert not any(holds[31:])
    assert tracker.realignments == 1

    # gaps at 14, 18, 22, 26 and symbols in phase 3 at 16, 20, 24
    assert tracker.cadence_errors == 7


def test_phase_tracker_idle_line_has_no_gaps():
    # aligned at edge 8, then the line goes idle: no gap, no error, no realignment
    stream = [0] * 5 + [1, 1, 1, 0] * 2 + [0] * 40
    tracker, phases, holds = run_tracker(stream)
    assert phases[9:13] == [0, 1, 2, 3]
    assert tracker.cadence_errors == 0
    assert tracker.realignments == 0
    assert not any(holds)


def test_phase_tracker_counts_only_once_aligned():
    # ten symbols in a row before the aligning gap at edge 15 count nothing
    stream = [0] * 5 + [1] * 10 + [0] + [1, 1, 1, 0] * 4
    tracker, phases, holds = run_tracker(stream)
    assert phases[16:21] == [0, 1, 2, 3, 0]
    assert tracker.cadence_errors == 0
    assert tracker.realignments == 0
    assert not any(holds)


def test_phase_tracker_phase_3_gap_restarts_run():
    # gaps in phase 1 at 14, 18 and 22, a gap in phase 3 at 24, then 26 and 30: no realignment
    stream = [0] * 5 + [1, 1, 1, 0] * 2 + [1, 0, 1, 1] * 2 + [1, 0, 1, 0] + [1, 0, 1, 1] * 2 + [1, 1, 1, 1] * 2
    tracker, phases, holds = run_tracker(stream)
    assert phases[13:17] == [0, 1, 2, 3]
    assert tracker.realignments == 0
    assert not any(holds)

    # the same without the phase 3 gap realigns at the fourth gap
    stream[24] = 1
    tracker, phases, holds = run_tracker(stream)
    assert tracker.realignments == 1
    assert holds[27:31] == [True] * 4


def closed_loop(echo, far, far_offset, loop_delay, canceller, edges):
    dac = np.zeros((4, 8), dtype=np.int64)
    dac[:, 0] = 512
    channel = TestChannel(echo, far, [far_offset + 3] * 4, dac, [loop_delay] * 4)
    outputs, _ = run_loop(canceller, channel, cadence_stimulus(edges, seed=9))
    return outputs


def test_coarse_and_truncation_cancel_the_echo():
    # echo of 5 LSB a level at lag 10; tap 10 - k carries it, with k = 5 symbols in
    # the 7 cycles to the ADC, or 6 when the code was made in phase 3
    echo = np.zeros((4, 4, 4, 16), dtype=np.int64)
    for pair in range(4):
        echo[pair, pair, :, 10] = 5 * 64
    canceller = model.EchoCanceller(settings(loop_delay=6))
    for pair_slice in canceller.slices:
        pair_slice.coarse[0:3, 5] = 10
        pair_slice.coarse[3, 4] = 10
    outputs = closed_loop(echo, np.zeros((4, 4, 10)), 16, 6, canceller, 600)

    # skip the samples whose DAC code was made before the slices were ready
    valid_rows = [row for row in outputs if row[2]][7:]
    assert len(valid_rows) > 400
    assert all(row[3] == [0, 0, 0, 0] for row in valid_rows)
    assert any(row[4] != [0, 0, 0, 0] for row in valid_rows)


def test_far_echo_window():
    # far echo of 2 LSB a level at window tap 0, offset 16
    far = np.zeros((4, 4, 10), dtype=np.int64)
    far[:, :, 0] = 128
    canceller = model.EchoCanceller(settings(offset=16))
    canceller.far_echo.coefficients[:, :, 0] = 128
    outputs = closed_loop(np.zeros((4, 4, 4, 16)), far, 16, 8, canceller, 600)
    valid_rows = [row for row in outputs if row[2]]
    assert len(valid_rows) > 400
    assert all(row[3] == [0, 0, 0, 0] for row in valid_rows)
    assert any(row[4] != [0, 0, 0, 0] for row in valid_rows)


def test_channel_word_count():
    channel = TestChannel(np.zeros(1024), np.zeros(160), [16] * 4, np.zeros(32), [8] * 4)
    assert len(channel.words()) == 1224


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
