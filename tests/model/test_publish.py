"""Window accumulation, publish shift and saturation, full-scale figures."""

import math

import pytest

import lpm_model as model

FULL_SCALE_FRAME = model.pack_frame([0x80808080] * 2048)


@pytest.mark.parametrize("value, shift, expected", [
    (1 << 40, 0, (1 << 31) - 1),
    (-(1 << 40), 0, -(1 << 31)),
    ((1 << 31) - 1, 0, (1 << 31) - 1),
    (1 << 31, 0, (1 << 31) - 1),
    (-(1 << 31), 0, -(1 << 31)),
    (-(1 << 31) - 1, 0, -(1 << 31)),
    ((1 << 40) + 12345, 9, (1 << 31) - 1),
    ((1 << 40) + 12345, 10, (1 << 30) + 12),
    (-1, 4, -1),
    (-17, 4, -2),
    (17, 4, 1),
    (-(1 << 63), 63, -1),
    ((1 << 63) - 1, 63, 0),
])
def test_publish_shift_and_saturate(value, shift, expected):
    assert model.publish([value] * 32, shift) == [expected] * 32


def test_accumulate_sums_snapshots():
    first = list(range(32))
    second = [-3 * j for j in range(32)]

    assert model.accumulate([first, second]) == [-2 * j for j in range(32)]


def test_window_is_limited():
    with pytest.raises(ValueError):
        model.accumulate([[0] * 32] * 257)


def test_accumulator_overflow_is_caught():
    with pytest.raises(AssertionError):
        model.accumulate([[1 << 62] * 32, [1 << 62] * 32])


def test_full_scale_snapshot():
    # every product is 2^30, round 2^21; rounds 1 to 7 fold 8 partitions x 2
    # lanes each, and sum over k of (256 - k) is 3960: P(0) = 2047 * 2^22 * 56 * 3960
    contributions = model.snapshot_contributions(FULL_SCALE_FRAME, 0x0123)

    assert contributions[0] == 2047 * (1 << 22) * 56 * 3960
    assert max(abs(value) for value in contributions) == contributions[0]
    assert 50.5 < math.log2(contributions[0]) < 51.0


def test_full_scale_window_fits_accumulator():
    contributions = model.snapshot_contributions(FULL_SCALE_FRAME, 0x0123)
    totals = model.accumulate([contributions] * 256)
    largest = max(abs(value) for value in totals)

    assert largest.bit_length() + 1 == 60
    assert largest < 1 << 63


def test_full_scale_publish_saturates_both_ways():
    contributions = model.snapshot_contributions(FULL_SCALE_FRAME, 0x0123)
    grid = model.publish(contributions, 0)

    assert (1 << 31) - 1 in grid
    assert -(1 << 31) in grid
