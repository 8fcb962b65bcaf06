"""Partner bands, separation groups and the fold."""

import numpy as np
import pytest

import lpm_model as model


@pytest.mark.parametrize("d", range(1, 8))
def test_groups_of_round(d):
    # partitions 0 .. 7-d at s = d, partitions 8-d .. 7 at s = d-8
    assert model.group_partitions(d, d) == list(range(0, 8 - d))
    assert model.group_partitions(d, d - 8) == list(range(8 - d, 8))


def test_round_zero_is_one_group():
    assert model.group_partitions(0, 0) == list(range(8))


@pytest.mark.parametrize("d", range(8))
def test_separation_is_partner_minus_own(d):
    for p in range(8):
        q = model.partner_band(p, d)
        assert q == (p + d) % 8
        assert model.separation(p, d) == q - p


@pytest.mark.parametrize("d", range(1, 8))
def test_fold_sums_its_group(d):
    # C_X(p) = C_Y(p) = 4^p marks each partition, so each sum names its members
    round_sum = np.zeros((8, 2, 16, 2), dtype=np.int64)
    for p in range(8):
        round_sum[p] = 1 << (2 * p)
    folds = model.fold(round_sum, d)

    assert sorted(folds) == sorted([d, d - 8])
    near = sum(2 << (2 * p) for p in range(0, 8 - d))
    far = sum(2 << (2 * p) for p in range(8 - d, 8))
    assert (folds[d] == near).all()
    assert (folds[d - 8] == far).all()


def test_fold_rejects_round_zero():
    with pytest.raises(ValueError):
        model.fold(np.zeros((8, 2, 16, 2), dtype=np.int64), 0)


def test_only_the_pair_separations_carry_data():
    # bands 2 and 5 alone are non-zero: band 2 meets band 5 at s = 3 (round 3),
    # band 5 meets band 2 at s = -3 (round 5)
    generator = np.random.default_rng(3)
    bands = np.zeros((8, 256, 2, 2), dtype=np.int64)
    bands[2] = generator.integers(-128, 128, size=(256, 2, 2))
    bands[5] = generator.integers(-128, 128, size=(256, 2, 2))
    folds = model.snapshot_folds(model.snapshot_sums(bands))

    assert sorted(folds) == [-7, -6, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 6, 7]
    for s, values in folds.items():
        assert values.any() == (s in (3, -3)), s


def test_full_scale_fold_is_exact():
    full = np.full((8, 256, 2, 2), -128, dtype=np.int64)
    folds = model.snapshot_folds(model.snapshot_sums(full))
    for s, values in folds.items():
        members = 8 - s if s > 0 else 8 + s
        for k in range(1, 17):
            assert values[k - 1].tolist() == [members * 2 * ((256 - k) << 21), 0]
