"""Quad products, rounding and sums of one partition."""

import numpy as np
import pytest

import lpm_model as model


def band(entries):
    """One polarization of a band: {bin: (re, im)}, other bins zero."""
    bins = np.zeros((256, 2), dtype=np.int64)
    for n, value in entries.items():
        bins[n] = value
    return bins


def test_known_product():
    # A(10) = 30+40j, A(12) = 10-20j, B(10) = -50+10j, B(12) = 20+70j, k = 2
    # P1 = (30+40j)(10+20j) = -500+1000j
    # P2 = (-50-10j)(20+70j) = -300-3700j
    # Q = P1 * P2 = 3850000+1550000j
    # round: 3850256 >> 9 = 7520, 1550256 >> 9 = 3027
    own = band({10: (30, 40), 12: (10, -20)})
    partner = band({10: (-50, 10), 12: (20, 70)})
    sums = model.partition_sums(own, partner)

    expected = np.zeros((16, 2), dtype=np.int64)
    expected[1] = (7520, 3027)
    assert sums.tolist() == expected.tolist()


def test_real_product_rounds_to_nearest():
    # P1 = 100 * 100, P2 = 3-5j, Q = 30000-50000j, 30000/512 = 58.6, -50000/512 = -97.7
    own = band({0: (100, 0), 3: (100, 0)})
    partner = band({0: (1, 0), 3: (3, -5)})
    sums = model.partition_sums(own, partner)

    assert sums[2].tolist() == [59, -98]
    assert not sums[[0, 1] + list(range(3, 16))].any()


@pytest.mark.parametrize("value, expected", [
    (255, 0),
    (256, 1),
    (767, 1),
    (768, 2),
    (-256, 0),
    (-257, -1),
    (-768, -1),
    (-769, -2),
])
def test_round_half_up(value, expected):
    assert model.round_product(value) == expected


@pytest.mark.parametrize("partner_value, expected", [
    ((1, 0), [1, 0]),
    ((-1, 0), [0, 0]),
    ((0, 1), [0, 1]),
    ((0, -1), [0, 0]),
])
def test_round_half_up_through_lane(partner_value, expected):
    # P1 = 16 * 16 = 256 and P2 = +-1 or +-j, so each part of Q is +-256 exactly
    own = band({4: (16, 0), 9: (16, 0)})
    partner = band({4: (1, 0), 9: partner_value})
    sums = model.partition_sums(own, partner)

    assert sums[4].tolist() == expected


def test_offset_zero_is_not_computed():
    # one bin in both bands: only k = 0 would see it
    own = band({77: (100, 50)})
    partner = band({77: (-70, 20)})

    assert not model.partition_sums(own, partner).any()


def test_offset_one_is_entry_zero():
    own = band({40: (64, 0), 41: (64, 0)})
    partner = band({40: (64, 0), 41: (64, 0)})
    sums = model.partition_sums(own, partner)

    # Q = 2^24, round = 2^15
    assert sums[0].tolist() == [32768, 0]
    assert not sums[1:].any()


def test_last_offset_reaches_last_bin():
    own = band({239: (64, 0), 255: (64, 0)})
    partner = band({239: (64, 0), 255: (64, 0)})
    sums = model.partition_sums(own, partner)

    assert sums[15].tolist() == [32768, 0]
    assert not sums[:15].any()


def test_full_scale_sums():
    full = np.full((256, 2), -128, dtype=np.int64)
    sums = model.partition_sums(full, full)

    # P1 = P2 = 32768, Q = 2^30, round = 2^21
    for k in range(1, 17):
        assert sums[k - 1].tolist() == [(256 - k) << 21, 0]


def test_width_claim_is_checked(monkeypatch):
    # full scale needs 17-bit P1 (+32768); a 16-bit claim must fail loudly
    full = np.full((256, 2), -128, dtype=np.int64)
    monkeypatch.setattr(model, "PRODUCT_BITS", 16)

    with pytest.raises(AssertionError, match="P1"):
        model.partition_sums(full, full)


def test_require_width_limits():
    model.require_width([-(1 << 16), (1 << 16) - 1], 17, "value")
    with pytest.raises(AssertionError):
        model.require_width([1 << 16], 17, "value")
    with pytest.raises(AssertionError):
        model.require_width([-(1 << 16) - 1], 17, "value")
    with pytest.raises(AssertionError):
        model.require_width([1 << 63], 64, "value")


def test_polarizations_use_own_fields():
    generator = np.random.default_rng(5)
    bands = generator.integers(-128, 128, size=(8, 256, 2, 2))
    bands[:, :, 1] = 0
    sums = model.round_sums(bands, 2)

    assert sums[:, 0].any()
    assert not sums[:, 1].any()


def test_round_and_its_complement_are_conjugate():
    # C(q, 8-d) = conj(C(p, d)) up to rounding: real parts match exactly,
    # imaginary parts differ by at most one a term (ties round up on both signs)
    generator = np.random.default_rng(7)
    bands = generator.integers(-128, 128, size=(8, 256, 2, 2))
    sums = model.snapshot_sums(bands)
    for d in range(1, 8):
        for p in range(8):
            q = model.partner_band(p, d)
            forward = sums[d, p]
            backward = sums[8 - d, q]
            assert (forward[..., 0] == backward[..., 0]).all()
            assert (abs(forward[..., 1] + backward[..., 1]) <= 255).all()
