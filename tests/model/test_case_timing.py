# ----------------------------------------------------------------------------
# test_case_timing.py  Checks of the case generator's lane timing
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_cases as gc


# ----------------------------------------------------------------------------
# Merge time
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("main_tap, products, cycles", [(7, 412, 466), (11, 432, 486)])
def test_merge_time_follows_the_product_count(main_tap, products, cycles):
    assert gc.convolution_products(main_tap) == products
    assert gc.merge_cycles(main_tap) == cycles


@pytest.mark.parametrize("lanes, length", [(1, 20), (2, 39)])
def test_sustained_length_is_the_shortest_without_a_lane_wait(lanes, length):
    merge = gc.merge_cycles(7)
    assert gc.PASS_CYCLES * length >= lanes * merge
    assert gc.PASS_CYCLES * (length - 1) < lanes * merge


# ----------------------------------------------------------------------------
# Finishing order
# ----------------------------------------------------------------------------

def test_one_lane_finishes_in_burst_order():
    stream = [("burst", 0, 5), ("gap", 3), ("burst", 1, 1), ("burst", 2, 12)]
    times = gc.finishing_times(stream, 1)
    assert [times[key][0] for key in range(3)] == [0, 0, 0]
    assert times[1][1] == times[0][1] + gc.PASS_CYCLES
    assert times[2][1] == times[1][1] + 12 * gc.PASS_CYCLES
    assert gc.finishing_pairs(stream, 1) == [(0, 1), (0, 2), (1, 2)]


def test_one_symbol_bursts_back_to_back_take_both_lanes():
    stream = [("burst", 0, 1), ("burst", 1, 1), ("burst", 2, 1)]
    times = gc.finishing_times(stream, 2)
    assert [times[key][0] for key in range(3)] == [0, 1, 0]
    assert times[2][1] == times[0][1] + gc.PASS_CYCLES


def test_bursts_that_end_close_together_have_no_stated_order():
    stream = [("burst", 0, 1), ("burst", 1, 1), ("burst", 2, 1)]
    pairs = gc.finishing_pairs(stream, 2)
    assert (0, 1) not in pairs and (1, 0) not in pairs
    assert (0, 2) in pairs and (1, 2) in pairs


def test_a_burst_after_a_possible_wait_is_known_only_from_below():
    stream = [("burst", 0, 1), ("burst", 1, 1), ("gap", 60), ("burst", 2, 1), ("burst", 3, 1)]
    times = gc.finishing_times(stream, 2)
    assert times[0][2] and times[1][2]
    assert not all(times[key][2] for key in (2, 3))


def test_a_first_pass_that_starts_a_hand_off_is_repeated_without_a_second_word():
    stream = [("burst", 0, 5), ("gap", 100), ("cut", 1, 1), ("gap", 41), ("burst", 2, 3)]
    times = gc.finishing_times(stream, 1)
    first = times[0][1]
    assert times[1][1] == first + 3 * gc.PASS_CYCLES + 1
    assert times[2][1] == times[1][1] + 3 * gc.PASS_CYCLES


@pytest.mark.parametrize("second, repeated", [(504, False), (505, True), (532, True)])
def test_a_pause_after_the_first_symbol_decides_the_repeat(second, repeated):
    stream = [("burst", "A", 20), ("gap", 60), ("burst", "B", 3, (1, second - 81))]
    first_passes = {}
    times = gc.finishing_times(stream, 1, first_passes=first_passes)
    end = times["A"][1]
    assert first_passes["B"]["handoff"] == "A"
    assert first_passes["B"]["repeated"] == repeated
    assert first_passes["B"]["next"] == end + gc.PASS_CYCLES + int(repeated)
    second_pass = max(end + gc.PASS_CYCLES + 25 * int(repeated), second + gc.WRITE_CYCLES)
    assert times["B"][1] == second_pass + 2 * gc.PASS_CYCLES


def test_a_first_pass_after_the_idle_passes_is_not_repeated():
    stream = [("burst", "A", 20), ("gap", 470), ("burst", "B", 2, (1, 100))]
    first_passes = {}
    gc.finishing_times(stream, 1, first_passes=first_passes)
    assert first_passes["B"]["handoff"] is None
    assert not first_passes["B"]["repeated"]
