# =============================================================================
# test_model.py  Hand-worked cases for the reference model
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import mxu_model as mxu  # noqa: E402

RAMP = list(range(32))
FILTER = [1, 2, 3, 4]


def pack_line(values):
    return sum((v & 0xFF) << (8 * j) for j, v in enumerate(values))


def pack_weights(per_tile):
    word = 0
    for tile, taps in enumerate(per_tile):
        word |= sum((v & 0xFF) << (8 * t) for t, v in enumerate(taps)) << (32 * tile)
    return word


def uniform_loop(feature, weight, beats):
    feat = pack_line([feature] * 32)
    wgt = pack_weights([[weight] * 4] * 16)
    return [(feat, wgt)] * beats


# =============================================================================
# Formats
# =============================================================================

def test_pattern_register_fields():
    assert mxu.Pattern.from_register(0x31F) == mxu.Pattern(31, 2, 2)
    assert mxu.Pattern.from_register(0x100) == mxu.Pattern(0, 2, 1)
    assert mxu.Pattern.from_register(0x0) == mxu.Pattern(0, 1, 1)


def test_byte_order_and_sign():
    assert mxu.line_bytes(0x80 << 248)[31] == -128
    assert mxu.line_bytes(0x7F)[0] == 127
    assert mxu.tile_weights(0x7F80FF01 << 480, 15) == [1, -1, -128, 127]
    assert mxu.tile_weights(0x7F80FF01 << 480, 14) == [0, 0, 0, 0]


# =============================================================================
# Window and lanes
# =============================================================================

def test_last_byte_only_reaches_lane_0_tap_0():
    line = [j + 1 for j in range(32)]
    taps = mxu.window(line, mxu.Pattern(31, 2, 2))
    assert taps[0] == [32, 0, 0, 0]
    assert all(row == [0, 0, 0, 0] for row in taps[1:])


def test_dense_pattern_on_ramp():
    # lane l sums (l + t) * (t + 1) over t, which is 10 l + 20
    sums = mxu.beat_sums(RAMP, FILTER, mxu.Pattern(0, 1, 1))
    assert sums == [20, 30, 40, 50, 60, 70]


def test_wide_pattern_fills_zeros_past_the_line():
    # lane l tap t reads byte 20 + 2 l + 2 t
    taps = mxu.window(RAMP, mxu.Pattern(20, 2, 2))
    assert taps[0] == [20, 22, 24, 26]
    assert taps[4] == [28, 30, 0, 0]
    assert taps[5] == [30, 0, 0, 0]
    sums = mxu.beat_sums(RAMP, FILTER, mxu.Pattern(20, 2, 2))
    assert sums[0] == 20 + 44 + 72 + 104
    assert sums[4] == 28 + 60
    assert sums[5] == 30


def test_stride_one_dilation_two():
    taps = mxu.window(RAMP, mxu.Pattern(25, 1, 2))
    assert taps[0] == [25, 27, 29, 31]
    assert taps[5] == [30, 0, 0, 0]


def test_twelve_beats_of_most_negative_squares():
    results = mxu.loop_results(uniform_loop(-128, -128, 12), mxu.Pattern())
    assert all(lane == 12 * 4 * 16384 for tile in results for lane in tile)


def test_longest_loop_extremes():
    most_positive = mxu.loop_results(uniform_loop(-128, -128, 256), mxu.Pattern())
    most_negative = mxu.loop_results(uniform_loop(127, -128, 256), mxu.Pattern())
    assert most_positive[15][5] == 1 << 24
    assert most_negative[0][0] == -16646144


def test_each_tile_takes_its_own_weight_word():
    feat = pack_line([1] * 32)
    wgt = pack_weights([[tile, 0, 0, 0] for tile in range(16)])
    results = mxu.loop_results([(feat, wgt)] * 12, mxu.Pattern())
    assert [tile[3] for tile in results] == [12 * tile for tile in range(16)]


def test_first_beat_restarts_the_accumulator():
    first = mxu.tile_results([(RAMP, FILTER)], mxu.Pattern())
    twice = mxu.tile_results([(RAMP, FILTER)] * 2, mxu.Pattern())
    assert twice == [2 * value for value in first]


# =============================================================================
# Drain order
# =============================================================================

def test_drain_slots():
    assert mxu.drain_slot(0, 0) == (0, 0, 1)
    assert mxu.drain_slot(5, 3) == (7, 4, 5)
    assert mxu.drain_slot(9, 0) == (12, 0, 1)
    assert mxu.drain_slot(11, 3) == (15, 4, 5)


def test_drain_beats_pack_lanes_low_then_high():
    results = [[100 * tile + lane for lane in range(6)] for tile in range(16)]
    results[0][0] = -1
    beats = mxu.drain_beats(results)
    assert len(beats) == 12
    assert beats[0] & 0xFFFFFFFF == 0xFFFFFFFF
    assert (beats[0] >> 32) & 0xFFFFFFFF == 1
    assert (beats[4] >> 128) & 0xFFFFFFFF == 602
    assert (beats[4] >> 160) & 0xFFFFFFFF == 603
    assert beats[11] >> 224 == 1505


def test_odd_lane_count_pads_with_zero():
    results = [[7] * 7 for _ in range(16)]
    beats = mxu.drain_beats(results, lanes=7)
    assert len(beats) == 16
    assert beats[3] >> 32 & 0xFFFFFFFF == 0
    assert beats[3] & 0xFFFFFFFF == 7


# =============================================================================
# Sampling
# =============================================================================

def test_rotation():
    checker = mxu.Checker()
    assert checker.rotation(0) == (0, 0)
    assert checker.rotation(15) == (15, 0)
    assert checker.rotation(16) == (0, 1)
    assert checker.rotation(95) == (15, 5)
    assert checker.rotation(96) == (0, 0)


def test_opportunities_follow_interval():
    checker = mxu.Checker(interval=3)
    taken = []
    for loop in range(7):
        sample = checker.start_loop()
        if sample:
            taken.append(loop)
            checker.compare(sample, 0, 0)
    assert taken == [0, 3, 6]


def test_interval_zero_never_samples():
    checker = mxu.Checker(interval=0)
    assert all(checker.start_loop() is None for _ in range(20))
    assert checker.skipped == 0


def test_skip_keeps_the_pair():
    checker = mxu.Checker(interval=2)
    first = checker.start_loop()
    assert checker.start_loop() is None
    second = checker.start_loop()
    assert checker.start_loop() is None
    assert checker.start_loop() is None
    assert checker.skipped == 1
    checker.compare(first, 5, 5)
    assert checker.start_loop() is None
    third = checker.start_loop()
    assert (first.tile, second.tile, third.tile) == (0, 1, 2)
    assert (first.buffer, second.buffer, third.buffer) == (0, 1, 0)
    assert third.loop == 6
    assert checker.checks == 1


def test_apply_restarts_loops_and_reset_restarts_samples():
    checker = mxu.Checker(interval=3)
    checker.compare(checker.start_loop(), 0, 0)
    checker.start_loop()
    checker.apply(3)
    sample = checker.start_loop()
    assert (sample.number, sample.loop) == (1, 0)
    checker.core_reset()
    sample = checker.start_loop()
    assert (sample.number, sample.buffer) == (0, 0)


# =============================================================================
# Compare and INJECT
# =============================================================================

def test_inject_inverts_bit_zero_once():
    checker = mxu.Checker(interval=1)
    checker.inject()
    first = checker.start_loop()
    assert not checker.compare(first, 5, 5)
    assert checker.first_fault == (0, 0, 0, 5, 4)
    second = checker.start_loop()
    assert checker.compare(second, -3, -3)
    assert (checker.checks, checker.mismatches) == (1, 1)


def test_inject_walks_every_bit():
    checker = mxu.Checker(interval=1)
    for bit in range(32):
        checker.clear()
        checker.inject(bit)
        assert not checker.compare(checker.start_loop(), 0x1234_5678, 0x1234_5678)
        drained, replayed = checker.first_fault[3:]
        assert drained ^ replayed == 1 << bit
    assert (checker.checks, checker.mismatches) == (0, 32)


def test_second_inject_keeps_the_armed_bit():
    checker = mxu.Checker(interval=1)
    checker.inject(3)
    checker.inject(7)
    assert not checker.compare(checker.start_loop(), 0, 0)
    assert checker.first_fault[4] == 1 << 3
    assert checker.compare(checker.start_loop(), 0, 0)


def test_inject_on_a_compare_brings_its_own_bit():
    checker = mxu.Checker(interval=1)
    checker.inject(3)
    first = checker.start_loop()
    second = checker.start_loop()
    checker.compare(first, 0, 0)
    checker.inject(7)
    checker.clear()
    assert not checker.compare(second, 0, 0)
    assert checker.first_fault[4] == 1 << 7


def test_core_reset_discards_the_armed_bit():
    checker = mxu.Checker(interval=1)
    checker.inject(9)
    checker.core_reset()
    assert checker.compare(checker.start_loop(), 0, 0)
    checker.inject(20)
    assert not checker.compare(checker.start_loop(), 0, 0)
    assert checker.first_fault[4] == 1 << 20


def test_inject_bit_range():
    checker = mxu.Checker()
    for bit in (-1, 32):
        with pytest.raises(ValueError):
            checker.inject(bit)


def test_first_fault_record_holds_until_clear():
    checker = mxu.Checker(interval=1)
    checker.compare(checker.start_loop(), 1, 2)
    checker.compare(checker.start_loop(), 3, 4)
    assert checker.first_fault == (0, 0, 0, 1, 2)
    checker.clear()
    checker.compare(checker.start_loop(), -1, 0)
    assert checker.first_fault == (2, 2, 0, 0xFFFFFFFF, 0)
    assert checker.mismatches == 3
