# ============================================================================
# test_delay_margin.py
# Tests of the delay margin model
# ============================================================================

import copy
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.delay_margin import (  # noqa: E402
    DELAY_RESET, FIELD_MAX, MARGIN_NS, ClientBank, DelayMargin)

TRANSIT = 1843


def running(delay, transit=TRANSIT, cycles=4):
    """A bank that has measured its transit, held for a few cycles."""
    margin = DelayMargin()
    margin.step(0, delay, 0)
    for _ in range(cycles):
        margin.step(1, delay, transit)
    return margin


def reading(margin):
    value = margin.read()
    return value.delay_short, value.delay_short_seen


# ----------------------------------------------------------------------------
# Threshold
# ----------------------------------------------------------------------------

def test_margin_is_ten_words():
    assert (MARGIN_NS - 1) * 2.4576 / 128 < 10.0
    assert MARGIN_NS * 2.4576 / 128 >= 10.0


@pytest.mark.parametrize("gap, short", [
    (520, 1),
    (521, 0),
    (0, 1),
    (1, 1),
    (-1, 1),
    (-TRANSIT, 1),
    (8000, 0),
])
def test_threshold(gap, short):
    margin = running(TRANSIT + gap)
    assert margin.read().delay_short == short
    assert margin.read().delay_short_seen == short


def test_widest_fields():
    assert running(FIELD_MAX, FIELD_MAX).read().delay_short == 1
    assert running(FIELD_MAX, FIELD_MAX - MARGIN_NS).read().delay_short == 0
    assert running(FIELD_MAX, 1).read().delay_short == 0
    assert running(0, FIELD_MAX).read().delay_short == 1


def test_fields_are_23_bits():
    margin = DelayMargin()
    with pytest.raises(ValueError):
        margin.step(1, FIELD_MAX + 1, 0)
    with pytest.raises(ValueError):
        margin.step(1, 0, -1)


# ----------------------------------------------------------------------------
# Measured transit
# ----------------------------------------------------------------------------

def test_no_warning_before_the_first_transit():
    margin = DelayMargin()
    margin.step(0, 100, 0)
    for _ in range(20):
        margin.step(1, 100, 0)
        assert reading(margin) == (0, 0)
    for expected in ((0, 0), (0, 0), (1, 1)):
        margin.step(1, 100, TRANSIT)
        assert reading(margin) == expected


def test_stale_transit_after_enable_is_not_used():
    margin = running(TRANSIT + 8000)
    assert margin.read().delay_short == 0

    # stopped, then started again with a short DELAY
    for _ in range(3):
        margin.step(0, TRANSIT + 300, TRANSIT)
    for _ in range(20):
        margin.step(1, TRANSIT + 300, TRANSIT)
        assert margin.read().delay_short == 0

    # the first value that differs counts, and the warning follows it
    for expected in ((0, 0), (0, 0), (1, 1)):
        margin.step(1, TRANSIT + 300, TRANSIT + 2)
        assert reading(margin) == expected


def test_measured_until_enable_is_cleared():
    margin = running(300, cycles=3)
    assert margin.read().delay_short == 1

    # the kept value again, still measured in this run
    for _ in range(5):
        margin.step(1, 300, 0)
        assert margin.read().delay_short == 1


def test_equal_first_transit_waits_for_a_change():
    margin = running(TRANSIT + 8000)
    margin.step(0, TRANSIT + 8000, TRANSIT)
    for _ in range(4):
        margin.step(1, TRANSIT + 300, TRANSIT)
        assert margin.read().delay_short == 0
    for expected in (0, 0, 1):
        margin.step(1, TRANSIT + 300, TRANSIT - 5)
        assert margin.read().delay_short == expected


def test_kept_value_is_the_last_cycle_with_enable_low():
    margin = running(TRANSIT + 300)
    margin.step(0, TRANSIT + 300, TRANSIT)
    margin.step(0, TRANSIT + 300, TRANSIT + 40)
    margin.step(0, TRANSIT + 300, TRANSIT + 40)
    for _ in range(4):
        margin.step(1, TRANSIT + 300, TRANSIT + 40)
        assert margin.read().delay_short == 0
    for expected in (0, 0, 1):
        margin.step(1, TRANSIT + 300, TRANSIT)
        assert margin.read().delay_short == expected


def test_change_in_the_first_enabled_cycle_counts():
    margin = running(TRANSIT + 300)
    margin.step(0, TRANSIT + 300, TRANSIT)

    # The kept value is the copy, so TRANSIT changes in the last cycle with
    # enable low for the copy to change in the first enabled cycle.
    margin.step(0, TRANSIT + 300, TRANSIT + 7)
    for expected in (0, 1):
        margin.step(1, TRANSIT + 300, TRANSIT + 7)
        assert margin.read().delay_short == expected


def test_measured_transit_that_is_not_short():
    margin = running(TRANSIT + 8000)
    margin.step(0, TRANSIT + 8000, TRANSIT)
    for _ in range(4):
        margin.step(1, TRANSIT + 8000, TRANSIT + 1)
        assert margin.read().delay_short == 0

    # a later DELAY is compared with the measured transit, two cycles on
    for expected in (0, 1):
        margin.step(1, TRANSIT + 1 + 520, TRANSIT + 1)
        assert margin.read().delay_short == expected


# ----------------------------------------------------------------------------
# Cycle timing at the registers
# ----------------------------------------------------------------------------

def started_bank(delay, transit=TRANSIT):
    bank = ClientBank()
    bank.cycle(0, delay=delay)
    bank.cycle(0, control=0x3)
    for _ in range(4):
        bank.cycle(transit)
    return bank


def test_delay_write_shows_in_the_third_cycle():
    bank = started_bank(TRANSIT + 8000)
    assert bank.read().delay_short == 0

    # taken in cycle k, in STATUS from k + 3
    bank.cycle(TRANSIT, delay=TRANSIT + 520)
    assert bank.read().delay_short == 0
    for expected in (0, 1):
        bank.cycle(TRANSIT)
        assert bank.read().delay_short == expected

    bank.cycle(TRANSIT, delay=TRANSIT + 521)
    assert bank.read().delay_short == 1
    for expected in (1, 0):
        bank.cycle(TRANSIT)
        assert bank.read().delay_short == expected


def test_new_transit_shows_in_the_third_cycle():
    bank = started_bank(TRANSIT + 600)
    assert bank.read().delay_short == 0
    for expected in (0, 0, 1):
        bank.cycle(TRANSIT + 80)
        assert bank.read().delay_short == expected
    for expected in (1, 1, 0):
        bank.cycle(TRANSIT + 79)
        assert bank.read().delay_short == expected


def test_clear_of_enable_shows_in_the_second_cycle():
    bank = started_bank(TRANSIT + 100)
    assert reading(bank) == (1, 1)
    bank.cycle(TRANSIT, control=0x2)
    assert bank.read().delay_short == 1
    bank.cycle(TRANSIT)
    assert reading(bank) == (0, 1)
    for _ in range(10):
        bank.cycle(TRANSIT)
        assert reading(bank) == (0, 1)


def test_enable_write_with_a_measured_transit():
    bank = started_bank(TRANSIT + 100)
    bank.cycle(TRANSIT, control=0x2)
    bank.cycle(TRANSIT + 30)
    bank.cycle(TRANSIT + 30, control=0x3)
    assert bank.read().delay_short == 0
    for _ in range(4):
        bank.cycle(TRANSIT + 30)
        assert bank.read().delay_short == 0
    for expected in (0, 0, 1):
        bank.cycle(TRANSIT + 31)
        assert bank.read().delay_short == expected


def test_first_placement_from_reset():
    bank = ClientBank()
    assert bank.delay == DELAY_RESET
    bank.cycle(0, delay=500)
    bank.cycle(0, control=0x3)
    for _ in range(50):
        bank.cycle(0)
        assert reading(bank) == (0, 0)
    for expected in ((0, 0), (0, 0), (1, 1)):
        bank.cycle(TRANSIT)
        assert reading(bank) == expected


# ----------------------------------------------------------------------------
# Sticky bit
# ----------------------------------------------------------------------------

def test_sticky_set_and_clear():
    bank = started_bank(TRANSIT + 100)
    assert reading(bank) == (1, 1)

    # a write without bit 7 leaves it
    bank.cycle(TRANSIT, sticky=0x7F)
    assert reading(bank) == (1, 1)

    # cleared while the status stays 1, and not set again without a rise
    bank.cycle(TRANSIT, sticky=0x80)
    assert reading(bank) == (1, 0)
    for _ in range(5):
        bank.cycle(TRANSIT)
        assert reading(bank) == (1, 0)

    # a fall, then a new rise
    bank.cycle(TRANSIT, delay=TRANSIT + 900)
    for expected in ((1, 0), (0, 0)):
        bank.cycle(TRANSIT)
        assert reading(bank) == expected
    bank.cycle(TRANSIT, delay=TRANSIT + 200)
    for expected in ((0, 0), (1, 1)):
        bank.cycle(TRANSIT)
        assert reading(bank) == expected


def test_sticky_stays_after_the_status_falls():
    bank = started_bank(TRANSIT + 100)
    bank.cycle(TRANSIT, delay=TRANSIT + 900)
    for expected in ((1, 1), (0, 1)):
        bank.cycle(TRANSIT)
        assert reading(bank) == expected
    bank.cycle(TRANSIT, sticky=0xFFFFFFFF)
    assert reading(bank) == (0, 0)


@pytest.mark.parametrize("offset, seen", [(-2, 1), (-1, 1), (0, 1), (1, 0), (2, 0)])
def test_clear_near_the_rise(offset, seen):
    """TRANSIT changes in cycle 8, and a clear in cycle 10 loses to the rise."""
    margin = running(TRANSIT + 600)
    for cycle in range(16):
        transit = TRANSIT + 80 if cycle >= 8 else TRANSIT
        margin.step(1, TRANSIT + 600, transit, clear=cycle == 10 + offset)
        assert margin.read().delay_short == int(cycle >= 10)
    assert reading(margin) == (1, seen)


# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

def test_reset_values():
    assert reading(DelayMargin()) == (0, 0)
    bank = ClientBank()
    assert (bank.enable, bank.delay) == (0, DELAY_RESET)
    assert reading(bank) == (0, 0)


def test_core_reset_clears_both_bits():
    bank = started_bank(TRANSIT + 100)
    assert reading(bank) == (1, 1)
    bank.cycle(TRANSIT, reset=True)
    assert reading(bank) == (0, 0)
    assert (bank.enable, bank.delay) == (0, DELAY_RESET)
    for _ in range(4):
        bank.cycle(0)
        assert reading(bank) == (0, 0)


def test_core_reset_clears_the_kept_transit():
    margin = running(TRANSIT + 8000)
    margin.step(0, TRANSIT + 8000, TRANSIT)
    margin.step(0, 300, TRANSIT, reset=True)

    # TRANSIT no longer equals the kept value, so it counts once copied.
    # DELAY is short against the zero copy as well, so a kept value left
    # by the reset would count that copy and show a cycle early.
    for expected in ((0, 0), (0, 0), (1, 1)):
        margin.step(1, 300, TRANSIT)
        assert reading(margin) == expected


def test_reset_during_a_clear_and_a_rise():
    margin = running(TRANSIT + 600)
    margin.step(1, TRANSIT + 600, TRANSIT + 80)
    margin.step(1, TRANSIT + 600, TRANSIT + 80)

    # without the reset, the rise beats the clear in this cycle
    rising = copy.deepcopy(margin)
    rising.step(1, TRANSIT + 600, TRANSIT + 80, clear=True)
    assert reading(rising) == (1, 1)

    margin.step(1, TRANSIT + 600, TRANSIT + 80, clear=True, reset=True)
    assert reading(margin) == (0, 0)
