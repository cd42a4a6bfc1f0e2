# ----------------------------------------------------------------------------
# test_cuts.py  Checks of the model's cut bursts and ID version
# ----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import peq_model as pm


def symbols(seed, count):
    rng = random.Random(seed)
    return [(rng.randint(-0x5000, 0x5000), rng.randint(-0x5000, 0x5000)) for _ in range(count)]


def drop_last(tag, chan, reason):
    return (1 << 31) | (reason << 16) | (chan << 12) | tag


# ----------------------------------------------------------------------------
# Register map of each version
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_id_gives_the_version(lanes):
    assert pm.PeqModel(num_lanes=lanes, version=2).reg_read(pm.ADDR_ID) == 0x5045_5120 + lanes
    assert pm.PeqModel(num_lanes=lanes).reg_read(pm.ADDR_ID) == 0x5045_5110 + lanes
    assert pm.reset_values(lanes, version=2)["ID"] == 0x5045_5120 + lanes
    assert pm.PeqModel(num_lanes=lanes, version=3).reg_read(pm.ADDR_ID) == 0x5045_5130 + lanes


def test_unknown_version_is_refused():
    with pytest.raises(ValueError):
        pm.PeqModel(version=4)


def test_drops_cut_reads_only_in_version_2():
    for version in (1, 2):
        model = pm.PeqModel(version=version)
        model.drops_cut = 5
        assert model.reg_read(pm.ADDR_DROPS_CUT) == (5 if version == 2 else 0)
    assert pm.reset_values(version=2)["DROPS_CUT"] == 0


# ----------------------------------------------------------------------------
# Cut by a first symbol
# ----------------------------------------------------------------------------

def test_first_symbol_cuts_a_kept_burst():
    model = pm.PeqModel(version=2)
    cut = model.burst(40, 3, symbols(1, 30), stopped=True)
    assert cut.kept and model.reg_read(pm.ADDR_STATUS) & pm.STATUS_IDLE == 0
    assert model.pending_tags() == []
    after = model.burst(41, 5, symbols(2, 20))
    assert cut.cut and after.kept
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 1
    assert model.reg_read(pm.ADDR_DROP_LAST) == drop_last(40, 3, pm.DROP_REASON_CUT)
    assert model.reg_read(pm.ADDR_BURSTS) == 2
    model.set_sent(41)
    assert model.reg_read(pm.ADDR_SETS) == 1
    assert model.stored_set(40) == pm.unity_words(7)
    assert model.reg_read(pm.ADDR_STATUS) & pm.STATUS_IDLE


def test_cutting_burst_of_the_same_modem_is_kept():
    model = pm.PeqModel(version=2)
    model.burst(50, 1, symbols(3, 10), stopped=True)
    again = model.burst(50, 2, symbols(4, 40))
    assert again.kept
    sent = model.set_sent(50)
    assert sent.taps == pm.post_merge(again.lane_taps, pm.unity_taps(7), 7)
    assert model.reg_read(pm.ADDR_DROPS_BUSY) == 0


def test_back_to_back_cuts_count_each_cut():
    model = pm.PeqModel(version=2)
    for index in range(3):
        model.burst(60, index, symbols(10 + index, 1 + index), stopped=True)
    model.burst(61, 7, symbols(20, 12))
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 3
    assert model.reg_read(pm.ADDR_DROP_LAST) == drop_last(60, 2, pm.DROP_REASON_CUT)
    assert model.reg_read(pm.ADDR_BURSTS) == 4
    assert model.pending_tags() == [61]


def test_dropped_burst_that_is_cut_is_not_counted_again():
    model = pm.PeqModel(version=2)
    model.burst(70, 0, symbols(5, 20))
    busy = model.burst(70, 4, symbols(6, 5), stopped=True)
    assert not busy.kept
    model.burst(0xA00, 6, symbols(7, 5), stopped=True)
    model.burst(71, 1, symbols(8, 10))
    assert not busy.cut
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 0
    assert model.reg_read(pm.ADDR_DROPS_BUSY) == 1
    assert model.reg_read(pm.ADDR_DROPS_TAG) == 1
    assert model.reg_read(pm.ADDR_DROP_LAST) == drop_last(0xA00, 6, pm.DROP_REASON_TAG)


@pytest.mark.parametrize("tag, reason", [(0x200, pm.DROP_REASON_TAG), (80, pm.DROP_REASON_BUSY)])
def test_dropped_cutting_burst_is_the_later_event(tag, reason):
    model = pm.PeqModel(version=2)
    model.burst(80, 0, symbols(9, 30))
    model.burst(81, 2, symbols(10, 8), stopped=True)
    cutting = model.burst(tag, 5, symbols(11, 4))
    assert not cutting.kept
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 1
    counter = pm.ADDR_DROPS_TAG if reason == pm.DROP_REASON_TAG else pm.ADDR_DROPS_BUSY
    assert model.reg_read(counter) == 1
    assert model.reg_read(pm.ADDR_DROP_LAST) == drop_last(tag, 5, reason)


def test_cut_keeps_other_bursts_and_the_store():
    model = pm.PeqModel(version=2)
    model.store_write(90, 7, 0x1800_0100)
    stored = model.stored_set(90)
    earlier = model.burst(91, 0, symbols(12, 40))
    model.burst(90, 1, symbols(13, 25), stopped=True)
    model.burst(92, 2, symbols(14, 30))
    assert model.set_sent(91).taps == pm.post_merge(earlier.lane_taps, pm.unity_taps(7), 7)
    model.set_sent(92)
    assert model.stored_set(90) == stored
    with pytest.raises(pm.ScenarioError):
        model.expected_set(90)


# ----------------------------------------------------------------------------
# Drain idle bound
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("control", [1, 2])
def test_drain_cuts_an_open_kept_burst(control):
    model = pm.PeqModel(version=2)
    model.burst(100, 0, symbols(15, 30))
    model.burst(101, 4, symbols(16, 9), stopped=True)
    drained = model.reg_write(pm.ADDR_CONTROL, control)
    assert [entry.tag for entry in drained] == [100]
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 1
    assert model.reg_read(pm.ADDR_DROP_LAST) == drop_last(101, 4, pm.DROP_REASON_CUT)
    assert model.reg_read(pm.ADDR_STATUS) & pm.STATUS_IDLE
    assert model.burst(101, 4, symbols(17, 3)).kept


def test_drain_ends_an_open_dropped_burst_uncounted():
    model = pm.PeqModel(version=2)
    model.burst(0x300, 1, symbols(18, 4), stopped=True)
    model.init()
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 0
    assert model.reg_read(pm.ADDR_DROP_LAST) == drop_last(0x300, 1, pm.DROP_REASON_TAG)
    assert model.open is None


def test_first_symbol_during_a_drain_keeps_the_new_burst():
    model = pm.PeqModel(version=2)
    model.burst(110, 0, symbols(19, 12), stopped=True)
    fresh = model.burst(111, 1, symbols(20, 30))
    drained = model.init()
    assert [entry.tag for entry in drained] == [111]
    assert drained[0].taps == pm.post_merge(fresh.lane_taps, pm.unity_taps(7), 7)
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 1


def test_reset_forgets_the_open_burst():
    model = pm.PeqModel(version=2)
    model.burst(120, 0, symbols(21, 12), stopped=True)
    model.reset()
    assert model.open is None
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 0
    assert model.reg_read(pm.ADDR_STATUS) & pm.STATUS_IDLE
    model.burst(121, 0, symbols(22, 4))
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 0


def test_counter_wraps():
    model = pm.PeqModel(version=2)
    model.drops_cut = 0xFFFF
    model.burst(130, 0, symbols(23, 2), stopped=True)
    model.burst(131, 0, symbols(24, 2))
    assert model.reg_read(pm.ADDR_DROPS_CUT) == 0


# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------

def test_version_1_leaves_a_cut_undefined():
    model = pm.PeqModel()
    model.burst(140, 0, symbols(25, 5), stopped=True)
    with pytest.raises(pm.ScenarioError):
        model.burst(141, 0, symbols(26, 5))
    model = pm.PeqModel()
    model.burst(140, 0, symbols(25, 5), stopped=True)
    with pytest.raises(pm.ScenarioError):
        model.init()
