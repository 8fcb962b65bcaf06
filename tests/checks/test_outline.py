"""The partition's outline keeps within its die-area bound by taking whole rows off the core."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "flow"))

import outline  # noqa: E402


def test_no_bound_keeps_height():
    assert outline.fit_die(108.864, 95.58, 2.16, 0.27, 0.0) == 95.58


def test_rows_come_off_until_the_die_fits():
    # the sizing of the 0.800 ns netlist: 113.184 x 99.9 um = 11,307 um2
    height = outline.fit_die(108.864, 95.58, 2.16, 0.27, 11250.0)
    assert height == pytest.approx(95.04)
    assert (108.864 + 4.32) * (height + 4.32) <= 11250.0


def test_a_die_that_fits_is_kept():
    assert outline.fit_die(108.864, 95.04, 2.16, 0.27, 11250.0) == 95.04


def test_no_height_fits():
    with pytest.raises(ValueError):
        outline.fit_die(108.864, 95.04, 2.16, 0.27, 10.0)
