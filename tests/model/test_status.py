"""STATUS's sticky bits and ID, against the specification's section Status bits."""

import itertools

import pytest

import lpm_model as model

RV = model.STATUS_RESULT_VALID
FE = model.STATUS_FRAME_ERROR
BE = model.STATUS_BAND_ERROR
OV = model.STATUS_RESULT_OVERRUN
ALL = RV | FE | BE | OV


def run_cycles(sticky, cycles):
    """Apply one status_next per entry, each a dict of its arguments."""
    for cycle in cycles:
        sticky = model.status_next(sticky, **cycle)
    return sticky


# ID

def test_id_reads_revision_2():
    assert model.LPM_ID == 0x4C504D02
    assert model.id_revision(model.LPM_ID) == 0x02
    assert (model.LPM_ID >> 8).to_bytes(3, "big") == b"LPM"


def test_revision_1_is_the_older_map():
    assert model.id_revision(0x4C504D01) == 0x01


def test_foreign_identifier_is_refused():
    with pytest.raises(ValueError):
        model.id_revision(0x4C504E02)


# reset and publish

def test_reset_value_is_zero():
    assert model.STATUS_RESET == 0
    assert model.STATUS_RESET & OV == 0


def test_first_publish_sets_result_valid_only():
    assert model.status_next(0, publish=True) == RV


def test_publish_over_an_unread_result_sets_overrun():
    assert model.status_next(RV, publish=True) == RV | OV


def test_overrun_stays_over_later_publishes():
    assert run_cycles(RV, [{"publish": True}, {}, {"publish": True}]) == RV | OV


# W1C of result_valid before, in and after the publish cycle

def test_clear_well_before_the_publish_is_in_time():
    cycles = [{"w1c": RV}] + [{}] * 40 + [{"publish": True}]
    assert run_cycles(RV, cycles) == RV


def test_clear_in_the_publish_cycle_is_in_time():
    assert model.status_next(RV, w1c=RV, publish=True) == RV


def test_clear_one_cycle_after_the_publish_is_late():
    assert run_cycles(RV, [{"publish": True}, {"w1c": RV}]) == OV


def test_clear_in_the_publish_cycle_with_no_unread_result():
    assert model.status_next(0, w1c=RV, publish=True) == RV


# W1C of result_overrun

def test_w1c_clears_overrun_only():
    assert model.status_next(RV | OV, w1c=OV) == RV
    assert model.status_next(ALL, w1c=OV) == RV | FE | BE


def test_w1c_of_result_valid_leaves_overrun():
    assert model.status_next(RV | OV, w1c=RV) == OV


@pytest.mark.parametrize("before", [RV, RV | OV], ids=["overrun_clear", "overrun_set"])
def test_overrun_event_wins_over_its_w1c(before):
    assert model.status_next(before, w1c=OV, publish=True) == RV | OV


def test_w1c_of_both_in_the_publish_cycle():
    # result_valid is read in time, so there is no event; the old overrun clears
    assert model.status_next(RV | OV, w1c=RV | OV, publish=True) == RV


# the other sticky bits

@pytest.mark.parametrize("bit, event", [(RV, "publish"), (FE, "drop"), (BE, "sq_err")])
def test_event_sets_its_bit_and_wins_over_its_w1c(bit, event):
    assert model.status_next(0, **{event: True}) & bit == bit
    assert model.status_next(bit, w1c=bit, **{event: True}) & bit == bit
    assert model.status_next(bit, w1c=bit) & bit == 0


def test_write_of_zero_leaves_every_bit():
    assert model.status_next(ALL, w1c=0) == ALL


# which writes clear

def test_status_write_gives_bits_4_to_1():
    assert model.w1c_mask(0x0008, 0xFFFF) == ALL
    assert model.w1c_mask(0x0008, model.STATUS_BUSY) == 0
    assert model.w1c_mask(0x000B, OV) == OV


@pytest.mark.parametrize("address", [0x0000, 0x0004, 0x000C, 0x0028, 0x0108])
def test_other_writes_clear_nothing(address):
    assert model.w1c_mask(address, 0xFFFF) == 0


def test_ctrl_clear_leaves_every_sticky_bit():
    ctrl_clear = 0x4 | 0x1
    mask = model.w1c_mask(0x0004, ctrl_clear)
    assert model.status_next(ALL, w1c=mask) == ALL
    assert model.status_next(RV | OV, w1c=mask, publish=True) == RV | OV


def test_non_sticky_state_is_refused():
    with pytest.raises(ValueError):
        model.status_next(model.STATUS_BUSY)


# every state, mask and event against the specification's table

def test_every_case_against_the_table():
    for sticky, w1c in itertools.product(range(0, 32, 2), repeat=2):
        for publish, drop, sq_err in itertools.product((False, True), repeat=3):
            rv = bool(sticky & RV)
            w = {bit: bool(w1c & bit) for bit in (RV, FE, BE, OV)}
            expected = 0
            if (rv and not w[RV]) or publish:
                expected |= RV
            if (sticky & FE and not w[FE]) or drop:
                expected |= FE
            if (sticky & BE and not w[BE]) or sq_err:
                expected |= BE
            if (sticky & OV and not w[OV]) or (publish and rv and not w[RV]):
                expected |= OV
            got = model.status_next(sticky, w1c=w1c, publish=publish, drop=drop, sq_err=sq_err)
            assert got == expected, (sticky, w1c, publish, drop, sq_err)
