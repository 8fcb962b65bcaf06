"""Offsets start at 1 and round 0 is not mapped, so the grid has no pedestal."""

import numpy as np

import lpm_model as model

# Every bin has |A|^2 = 5525 (48 integer points, e.g. 7+74j, 41+62j), with random phase.
MAGNITUDE_SQUARED = 5525
DISP_STEP = 0x0123


def constant_magnitude_frame(seed):
    points = [(i, q) for i in range(-128, 128) for q in range(-128, 128)
              if i * i + q * q == MAGNITUDE_SQUARED]
    assert len(points) == 48
    generator = np.random.default_rng(seed)
    choices = generator.integers(0, len(points), size=(2048, 2))
    words = [model.bin_word(*points[x], *points[y]) for x, y in choices]
    return model.pack_frame(words)


def offset_zero_total(bands):
    """Sum of C(p, d, 0) over rounds 1 to 7, partitions and lanes, by the lane formula at k = 0."""
    own = np.transpose(bands, (0, 2, 1, 3)).astype(np.int64)
    total = 0
    for d in range(1, 8):
        partner = np.roll(own, -d, axis=0)
        p1_re = own[..., 0] * own[..., 0] + own[..., 1] * own[..., 1]
        p2_re = partner[..., 0] * partner[..., 0] + partner[..., 1] * partner[..., 1]
        total += int(model.round_product(p1_re * p2_re).sum())
    return total


def test_grid_has_no_pedestal():
    beats = constant_magnitude_frame(31)
    bands = model.unpack_frame(beats)
    sums = model.snapshot_sums(bands)
    contributions = model.map_folds(model.snapshot_folds(sums), DISP_STEP)
    grid = np.array(contributions, dtype=float)
    mean = abs(grid.mean())
    rms = np.sqrt((grid * grid).mean())

    # with k = 0: its phase is 0 at every j, so each term adds F_I * COS[0]
    with_offset_zero = model.COS[0] * offset_zero_total(bands)

    # with s = 0: round 0 folded over all eight partitions and mapped
    round_zero = {0: sums[0].sum(axis=(0, 1))}
    with_round_zero = np.array(model.map_folds(round_zero, DISP_STEP), dtype=float)

    assert mean < 0.5 * rms
    assert (with_round_zero == with_round_zero[0]).all()
    assert with_round_zero[0] > 100 * mean
    assert with_round_zero[0] > 10 * rms
    assert with_offset_zero > 100 * mean
    assert with_offset_zero > 10 * rms
