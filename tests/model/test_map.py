"""Trigonometric tables, phase and the map onto the grid."""

import math

import numpy as np
import pytest

import lpm_model as model


def test_table_values():
    assert (model.COS[0], model.SIN[0]) == (2047, 0)
    assert (model.COS[128], model.SIN[128]) == (1447, 1447)
    assert (model.COS[256], model.SIN[256]) == (0, 2047)
    assert (model.COS[512], model.SIN[512]) == (-2047, 0)
    assert (model.COS[768], model.SIN[768]) == (0, -2047)
    # 2047 cos(2 pi 5/1024) = 2046.04, 2047 sin(2 pi 5/1024) = 62.79
    assert (model.COS[1019], model.SIN[1019]) == (2046, -63)


def test_tables_are_far_from_ties():
    # a value within rounding error of k + 0.5 would make the float table unsafe
    for function in (math.cos, math.sin):
        for i in range(1024):
            value = 2047 * function(2 * math.pi * i / 1024)
            distance = abs(value - math.floor(value) - 0.5)
            assert distance > 1e-6


def test_phase_wraps_for_negative_separation():
    # DISP_STEP 0x0123, s = -1, k = 1, j = 1: -0x0123 mod 2^16 = 0xFEDD, index 1019
    assert model.phase(0x0123, -1, 1, 1) == 0xFEDD
    assert model.table_index(0xFEDD) == 1019
    # s = -7, k = 16, j = 31: -0x0123 * 3472 = -1010352, mod 2^16 = 0x9550
    assert model.phase(0x0123, -7, 16, 31) == 0x9550


@pytest.mark.parametrize("disp_step", [0x0001, 0x0123, 0x2345, 0xFFFF])
def test_phase_generator_matches_product(disp_step):
    # the generator adds the 16-bit step once a grid point
    for s in [-7, -3, -1, 1, 4, 7]:
        for k in range(1, 17):
            step = model.phase_step(disp_step, s, k)
            accumulator = 0
            for j in range(32):
                assert accumulator == model.phase(disp_step, s, k, j)
                accumulator = (accumulator + step) & 0xFFFF


def test_map_of_one_term():
    # F(-1, 1) = 1000 - 2000j at DISP_STEP 0x0123:
    # P(0) = 1000 * 2047, P(1) = 1000 * COS[1019] - 2000 * SIN[1019] = 2046000 + 126000
    values = np.zeros((16, 2), dtype=np.int64)
    values[0] = (1000, -2000)
    contributions = model.map_folds({-1: values}, 0x0123)

    assert contributions[0] == 2047000
    assert contributions[1] == 2172000
    for j in range(32):
        index = ((0x10000 - 0x0123) * j % 0x10000) >> 6
        assert contributions[j] == 1000 * int(model.COS[index]) - 2000 * int(model.SIN[index])


def test_offset_scales_phase():
    # F(2, 3) at DISP_STEP 0x0400: phase 0x1800 * j, index 96 * j mod 1024
    values = np.zeros((16, 2), dtype=np.int64)
    values[2] = (0, 5)
    contributions = model.map_folds({2: values}, 0x0400)

    assert contributions[0] == 0
    assert contributions[1] == 5 * int(model.SIN[96])
    assert contributions[11] == 5 * int(model.SIN[(96 * 11) % 1024])
