# ----------------------------------------------------------------------------
# test_model.py  Checks of the Douala-PEQ reference model
# ----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import peq_model as pm


def random_qpsk(rng, count, level):
    return [(rng.choice((-level, level)), rng.choice((-level, level))) for _ in range(count)]


def unity_lane(main_tap):
    return [(1 << 17, 0) if k == main_tap else (0, 0) for k in range(pm.NUM_TAPS)]


def echo_channel(rng, count, echo, sigma, level):
    """QPSK through 1 + echo z^-1 with Gaussian noise, as 16-bit sym_data parts."""
    symbols = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(count)]
    parts = []
    for n in range(count):
        past = symbols[n - 1] if n > 0 else (0, 0)
        value_i = symbols[n][0] + echo[0] * past[0] - echo[1] * past[1] + rng.gauss(0, sigma)
        value_q = symbols[n][1] + echo[0] * past[1] + echo[1] * past[0] + rng.gauss(0, sigma)
        parts.append((pm.sat(round(value_i * level * 64), 16), pm.sat(round(value_q * level * 64), 16)))
    return parts


def decision_mse(lane_taps, symbols, main_tap, level):
    """Mean squared slicer error of a fixed 20-bit tap set over a symbol stream."""
    total = 0
    count = 0
    for n in range(pm.NUM_TAPS + main_tap, len(symbols)):
        acc_i = 0
        acc_q = 0
        for k in range(pm.NUM_TAPS):
            product = pm.cmul(lane_taps[k], symbols[n - k])
            acc_i += product[0]
            acc_q += product[1]
        y = (pm.sat(pm.rnd(acc_i, 17), 11), pm.sat(pm.rnd(acc_q, 17), 11))
        decision = (level if y[0] >= 0 else -level, level if y[1] >= 0 else -level)
        total += (decision[0] - y[0]) ** 2 + (decision[1] - y[1]) ** 2
        count += 1
    return total / count


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, shift, expected", [
    (5, 0, 5),
    (-5, 0, -5),
    (1, 1, 1),
    (-1, 1, 0),
    (-3, 1, -1),
    (2, 2, 1),
    (-2, 2, 0),
    (-5, 2, -1),
    (-6, 2, -1),
    (-7, 2, -2),
    (-6450, 5, -202),
    (6380, 5, 199),
    (-1250, 5, -39),
    (-(1 << 17) - 1, 17, -1),
    (-(1 << 16), 17, 0),
    (-(1 << 16) - 1, 17, -1),
])
def test_rnd_floor_semantics(value, shift, expected):
    assert pm.rnd(value, shift) == expected


def test_sat_limits():
    assert pm.sat(600, 10) == 511
    assert pm.sat(-600, 10) == -512
    assert pm.sat(511, 10) == 511
    assert pm.sat(-512, 10) == -512
    assert pm.sat(-129, 8) == -128
    assert pm.sat(128, 8) == 127


@pytest.mark.parametrize("d16, expected", [
    (0x7FFF, 511),
    (0x8000, -512),
    (-32768, -512),
    (31, 0),
    (32, 1),
    (-32, 0),
    (-33, -1),
    (-96, -1),
    (-97, -2),
    (0xFFE0, 0),
    (16384, 256),
    (-16384, -256),
    (32703, 511),
])
def test_capture_round(d16, expected):
    assert pm.capture_round(d16) == expected


def test_capture_symbol_word_and_pair():
    word = (0x4000 << 16) | 0xC000
    assert pm.capture_symbol(word) == (256, -256)
    assert pm.capture_symbol((0x4000, -0x4000)) == (256, -256)


# ----------------------------------------------------------------------------
# Words and beats
# ----------------------------------------------------------------------------

def test_tap_word_packing():
    assert pm.tap_word((-1, 2)) == 0xFFFF_0002
    assert pm.tap_word((0x2000, 0)) == 0x2000_0000
    assert pm.tap_parts(0x8000_7FFF) == (-32768, 32767)
    rng = random.Random(3)
    for _ in range(200):
        tap = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        assert pm.tap_parts(pm.tap_word(tap)) == tap


def test_beat_packing():
    words = [0x1000_0000 + k for k in range(24)]
    beats = pm.set_beats(words)
    assert len(beats) == 12
    assert beats[0] == 0x1000_0001_1000_0000
    assert beats[11] == 0x1000_0017_1000_0016
    assert pm.beats_words(beats) == words
    assert pm.bank_word(words, 5) == beats[5]


def test_unity_set_words():
    words = pm.unity_words(7)
    assert words[7] == 0x2000_0000
    assert sum(1 for word in words if word) == 1
    assert pm.set_beats(words)[3] == 0x2000_0000_0000_0000


# ----------------------------------------------------------------------------
# LMS lane
# ----------------------------------------------------------------------------

def test_lane_hand_checked_two_symbols():
    trace = pm.lane_trace([(100, -50), (-30, 20)], 0, 5, 256)
    assert trace.outputs == [(100, -50), (-30, 20)]
    assert trace.errors == [(127, -128), (-128, 127)]
    assert trace.lane_taps[0] == (131868, -241)
    assert trace.lane_taps[1] == (-598, 197)
    assert all(tap == (0, 0) for tap in trace.lane_taps[2:])
    assert trace.taps[0] == (8242, -15)
    assert trace.taps[1] == (-37, 12)


def test_lane_hand_checked_without_shift():
    trace = pm.lane_trace([(100, -50), (-30, 20)], 0, 0, 256)
    assert trace.lane_taps[0] == (131072 + 19100 + 6380, -6450 - 1250)
    assert trace.lane_taps[1] == (-19150, 6300)
    assert trace.taps[1] == (-1197, 394)


@pytest.mark.parametrize("length", [1, 3, 6, 7])
def test_lane_burst_shorter_than_main_tap_is_unity(length):
    rng = random.Random(length)
    symbols = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(length)]
    assert pm.lane_burst(symbols, 7, 5, 256) == pm.unity_taps(7)


def test_lane_burst_one_longer_than_main_tap_trains():
    symbols = [(300, -300)] * 8
    assert pm.lane_burst(symbols, 7, 5, 256) != pm.unity_taps(7)


@pytest.mark.parametrize("main_tap, mu_shift, level", [(7, 5, 256), (0, 0, 511), (23, 3, 100)])
def test_lane_perfect_channel_keeps_unity(main_tap, mu_shift, level):
    symbols = random_qpsk(random.Random(main_tap), 96, level)
    trace = pm.lane_trace(symbols, main_tap, mu_shift, level)
    assert all(error == (0, 0) for error in trace.errors)
    assert trace.taps == pm.unity_taps(main_tap)


def test_lane_update_waits_one_symbol():
    rng = random.Random(11)
    symbols = [(rng.randint(-400, 400), rng.randint(-400, 400)) for _ in range(40)]
    for main_tap in (0, 7, 23):
        trace = pm.lane_trace(symbols, main_tap, 0, 256)
        for n in range(main_tap + 2):
            expected = symbols[n - main_tap] if n >= main_tap else (0, 0)
            assert trace.outputs[n] == expected
        assert trace.errors[main_tap] != (0, 0)
        assert trace.outputs[main_tap + 2] != symbols[2]


def test_lane_error_zero_before_main_tap():
    symbols = [(500, -500)] * 30
    trace = pm.lane_trace(symbols, 9, 4, 256)
    assert trace.errors[:9] == [(0, 0)] * 9
    assert trace.errors[9] != (0, 0)


# ----------------------------------------------------------------------------
# Post-processor
# ----------------------------------------------------------------------------

def test_post_unity_through_unity():
    for main_tap in (0, 7, 23):
        trace = pm.post_trace(pm.unity_taps(main_tap), pm.unity_taps(main_tap), main_tap)
        assert trace.power == 1 << 26
        assert trace.reciprocal == 1 << 15
        assert trace.factor == (1 << 15, 0)
        assert trace.taps == pm.unity_taps(main_tap)


def test_post_normalizes_with_unity_store():
    c = [(0, 0)] * 24
    c[7] = (4096, 0)
    c[8] = (1024, -512)
    c[6] = (-300, 77)
    trace = pm.post_trace(c, pm.unity_taps(7), 7)
    assert trace.reciprocal == 1 << 17
    assert trace.factor == (1 << 16, 0)
    expected = [(0, 0)] * 24
    expected[7] = (8192, 0)
    expected[8] = (2048, -1024)
    expected[6] = (-600, 154)
    assert trace.taps == expected


def test_post_rotates_complex_main_tap():
    c = [(0, 0)] * 24
    c[7] = (0, 8192)
    c[9] = (0, -4096)
    trace = pm.post_trace(c, pm.unity_taps(7), 7)
    assert trace.factor == (0, -(1 << 15))
    assert trace.taps[7] == (8192, 0)
    assert trace.taps[9] == (-4096, 0)


def test_post_zero_main_tap():
    c = [(0, 0)] * 24
    c[3] = (5000, -5000)
    trace = pm.post_trace(c, pm.unity_taps(7), 7)
    assert trace.power == 0
    assert trace.reciprocal == (1 << 19) - 1
    assert trace.factor == (0, 0)
    assert trace.taps == [(0, 0)] * 24


@pytest.mark.parametrize("main, expected_r, expected_g", [
    ((1, 0), 524287, (64, 0)),
    ((0, -1), 524287, (0, 64)),
    ((-1, 0), 524287, (-64, 0)),
    ((2048, 0), 524287, (131072, 0)),
    ((2048, 1), 524287, (131072, -64)),
    ((4096, 0), 131072, (65536, 0)),
    ((-32768, -32768), 1024, (-4096, 4096)),
])
def test_post_reciprocal_clamp(main, expected_r, expected_g):
    c = [(0, 0)] * 24
    c[7] = main
    trace = pm.post_trace(c, pm.unity_taps(7), 7)
    assert trace.reciprocal == expected_r
    assert trace.factor == expected_g


def test_post_output_saturates():
    c = [(0, 0)] * 24
    c[7] = (2048, 0)
    c[8] = (8192, 0)
    c[9] = (-8192, 0)
    trace = pm.post_trace(c, pm.unity_taps(7), 7)
    assert trace.taps[7] == (8192, 0)
    assert trace.taps[8] == (32767, 0)
    assert trace.taps[9] == (-32768, 0)


def test_post_convolution_saturates():
    c = [(32767, 0)] * 24
    s = [(-32768, 0)] * 24
    trace = pm.post_trace(c, s, 7)
    assert trace.convolution[7] == (-524288, 0)
    s = [(32767, 0)] * 24
    trace = pm.post_trace(c, s, 7)
    assert trace.convolution[7] == (524287, 0)


def test_post_negative_rounding():
    c = [(0, 0)] * 24
    c[0] = (8192, 0)
    c[1] = (-3, 5)
    s = [(0, 0)] * 24
    s[0] = (4096, 0)
    trace = pm.post_trace(c, s, 0)
    assert trace.convolution[1] == (-1, 3)
    assert trace.taps[1] == (-1, 3)
    c[1] = (-3, 0)
    s[0] = (4097, 0)
    assert pm.post_trace(c, s, 0).convolution[1] == (-2, 0)


def test_post_truncates_around_main_tap():
    c = [(0, 0)] * 24
    c[7] = (8192, 0)
    c[23] = (1000, 0)
    s = pm.unity_taps(7)
    s[20] = (2000, 0)
    trace = pm.post_trace(c, s, 7)
    assert trace.taps[20] == (2000, 0)
    assert trace.taps[23] == (1000, 0)
    assert sum(1 for tap in trace.taps if tap != (0, 0)) == 3


# ----------------------------------------------------------------------------
# Bit widths
# ----------------------------------------------------------------------------

def test_every_output_within_its_width():
    rng = random.Random(2024)
    for trial in range(60):
        main_tap = rng.randint(0, 23)
        mu_shift = rng.randint(0, 15)
        level = rng.randint(0, 511)
        length = rng.randint(1, 90)
        if trial % 3 == 0:
            symbols = [(rng.choice((-512, 511)), rng.choice((-512, 511))) for _ in range(length)]
        else:
            symbols = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(length)]
        trace = pm.lane_trace(symbols, main_tap, mu_shift, level)
        for y in trace.outputs:
            assert pm.fits(y[0], 11) and pm.fits(y[1], 11)
        for e in trace.errors:
            assert pm.fits(e[0], 8) and pm.fits(e[1], 8)
        for w in trace.lane_taps:
            assert pm.fits(w[0], 20) and pm.fits(w[1], 20)
        for c in trace.taps:
            assert pm.fits(c[0], 16) and pm.fits(c[1], 16)

        stored = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(24)]
        post = pm.post_trace(trace.taps, stored, main_tap)
        assert 0 <= post.power < 1 << 32
        assert 0 <= post.reciprocal < 1 << 19
        assert pm.fits(post.factor[0], 20) and pm.fits(post.factor[1], 20)
        for q in post.convolution:
            assert pm.fits(q[0], 20) and pm.fits(q[1], 20)
        for o in post.taps:
            assert pm.fits(o[0], 16) and pm.fits(o[1], 16)
        for beat in pm.set_beats(pm.set_words(post.taps)):
            assert 0 <= beat < 1 << 64


def test_full_scale_random_sets_stay_in_width():
    rng = random.Random(7)
    for _ in range(40):
        c = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(24)]
        s = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(24)]
        post = pm.post_trace(c, s, rng.randint(0, 23))
        for o in post.taps:
            assert pm.fits(o[0], 16) and pm.fits(o[1], 16)


# ----------------------------------------------------------------------------
# Convergence
# ----------------------------------------------------------------------------

def test_convergence_two_tap_echo():
    level = 256
    main_tap = 7
    train = echo_channel(random.Random(1), 64, (0.35, -0.2), 0.05, level)
    check = echo_channel(random.Random(101), 2000, (0.35, -0.2), 0.05, level)
    check_x = [pm.capture_symbol(part) for part in check]

    model = pm.PeqModel()
    record = model.burst(40, 2, train)
    lane_set = [(tap[0] << 4, tap[1] << 4) for tap in record.lane_taps]
    sent = model.set_sent(40)
    sent_set = [(tap[0] << 4, tap[1] << 4) for tap in sent.taps]

    before = decision_mse(unity_lane(main_tap), check_x, main_tap, level)
    after_lane = decision_mse(lane_set, check_x, main_tap, level)
    after_sent = decision_mse(sent_set, check_x, main_tap, level)
    print("\nFIGURE mse_unity %.1f" % before)
    print("FIGURE mse_lane_set %.1f" % after_lane)
    print("FIGURE mse_sent_set %.1f" % after_sent)
    print("FIGURE lane_taps_6_to_9 %s" % record.lane_taps[6:10])
    assert after_lane < 0.5 * before
    assert after_sent < 0.5 * before


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def test_reset_values_and_id():
    values = pm.reset_values()
    assert values["ID"] == 0x5045_5112
    assert values["CONFIG"] == 0x0100_0507
    assert values["STATUS"] == pm.STATUS_INIT_BUSY
    for lanes in (1, 2, 3):
        assert pm.PeqModel(num_lanes=lanes).reg_read(pm.ADDR_ID) == 0x5045_5110 + lanes
    model = pm.PeqModel()
    registers = model.registers()
    for name in ("CONFIG", "CONTROL", "BIST_FAIL", "BURSTS", "SETS", "DROPS_TAG",
                 "DROPS_BUSY", "DROP_LAST", "STORE_SEL"):
        assert registers[name] == values[name]
    assert registers["STATUS"] == pm.STATUS_IDLE
    assert model.main_tap == 7 and model.mu_shift == 5 and model.ref_level == 256
    assert model.reg_read(0x00A) == 0
    assert model.reg_read(0xFFF) == 0


def test_config_write():
    model = pm.PeqModel()
    model.reg_write(pm.ADDR_CONFIG, 0xFFFF_FFFF)
    assert model.reg_read(pm.ADDR_CONFIG) == 0x01FF_0F17
    model.reg_write(pm.ADDR_CONFIG, 0x0080_0303)
    assert (model.main_tap, model.mu_shift, model.ref_level) == (3, 3, 128)
    model.reg_write(pm.ADDR_ID, 0)
    model.reg_write(pm.ADDR_BURSTS, 5)
    assert model.reg_read(pm.ADDR_ID) == 0x5045_5112
    assert model.reg_read(pm.ADDR_BURSTS) == 0


def test_first_set_is_normalized_lane_set():
    rng = random.Random(5)
    model = pm.PeqModel()
    symbols = echo_channel(rng, 64, (0.3, 0.1), 0.05, 256)
    record = model.burst(17, 4, symbols)
    assert record.kept
    expected = pm.post_merge(record.lane_taps, pm.unity_taps(7), 7)
    sent = model.set_sent(17)
    assert sent.taps == expected
    assert sent.beats == pm.set_beats(pm.set_words(expected))
    assert model.stored_set(17) == sent.words
    assert abs(sent.taps[7][0] - 8192) <= 2 and abs(sent.taps[7][1]) <= 2


def test_second_set_merges_with_stored_set():
    rng = random.Random(6)
    model = pm.PeqModel()
    first = model.set_sent(model.burst(9, 0, echo_channel(rng, 64, (0.3, 0.1), 0.05, 256)).tag)
    record = model.burst(9, 0, echo_channel(rng, 64, (0.3, 0.1), 0.05, 256))
    second = model.set_sent(9)
    assert second.taps == pm.post_merge(record.lane_taps, first.taps, 7)
    assert second.taps != first.taps


def test_drop_rules_and_counters():
    model = pm.PeqModel()
    short = [(0x1000, 0x1000)] * 4
    assert model.burst(3, 1, short).kept
    busy = model.burst(3, 5, short)
    assert not busy.kept and busy.reason == "busy"
    assert model.reg_read(pm.ADDR_DROP_LAST) == (1 << 31) | (1 << 16) | (5 << 12) | 3
    high = model.burst(0x9A3, 6, short)
    assert not high.kept and high.reason == "tag"
    assert model.reg_read(pm.ADDR_DROP_LAST) == (1 << 31) | (6 << 12) | 0x9A3
    assert model.reg_read(pm.ADDR_DROPS_TAG) == 1
    assert model.reg_read(pm.ADDR_DROPS_BUSY) == 1
    assert model.reg_read(pm.ADDR_BURSTS) == 1
    assert model.reg_read(pm.ADDR_STATUS) & pm.STATUS_IDLE == 0

    again = model.burst(3, 1, short, sent_before=[3])
    assert again.kept
    assert model.reg_read(pm.ADDR_SETS) == 1
    assert model.reg_read(pm.ADDR_BURSTS) == 2
    model.set_sent(3)
    assert model.reg_read(pm.ADDR_STATUS) & pm.STATUS_IDLE


def test_tag_512_is_dropped_not_aliased():
    model = pm.PeqModel()
    assert not model.burst(512, 0, [(0, 0)]).kept
    assert model.burst(0, 0, [(0, 0)]).kept
    assert model.reg_read(pm.ADDR_DROPS_TAG) == 1


def test_counters_wrap():
    model = pm.PeqModel()
    model.drops_tag = 0xFFFF
    model.burst(600, 0, [(0, 0)])
    assert model.reg_read(pm.ADDR_DROPS_TAG) == 0


def test_sent_before_rejects_unknown_tag():
    model = pm.PeqModel()
    with pytest.raises(pm.ScenarioError):
        model.burst(1, 0, [(0, 0)], sent_before=[2])


def test_store_access_by_register():
    model = pm.PeqModel()
    model.reg_write(pm.ADDR_STORE_SEL, (7 << 16) | 100)
    assert model.reg_read(pm.ADDR_STORE_DATA) == 0x2000_0000
    model.reg_write(pm.ADDR_STORE_DATA, 0x1234_ABCD)
    assert model.store_read(100, 7) == 0x1234_ABCD
    assert model.store_bank_word(100, 3) == 0x1234_ABCD << 32
    model.reg_write(pm.ADDR_STORE_SEL, (24 << 16) | 100)
    model.reg_write(pm.ADDR_STORE_DATA, 0xFFFF_FFFF)
    assert model.reg_read(pm.ADDR_STORE_DATA) == 0
    model.reg_write(pm.ADDR_STORE_SEL, 0xFFFF_FFFF)
    assert model.reg_read(pm.ADDR_STORE_SEL) == 0x001F_01FF
    assert model.stored_set(100)[7] == 0x1234_ABCD


def test_store_write_order_against_merge():
    symbols = echo_channel(random.Random(8), 64, (0.3, 0.1), 0.05, 256)
    stored = [0] * 24
    stored[7] = 0x1000_0000

    def scenario(order):
        model = pm.PeqModel()
        record = model.burst(50, 0, symbols)
        with pytest.raises(pm.StoreOrderError):
            model.store_write(50, 7, 0x1000_0000)
        for tap in range(24):
            model.store_write(50, tap, stored[tap], order=order)
        return model, record, model.set_sent(50)

    model, record, sent = scenario("before")
    assert sent.taps == pm.post_merge(record.lane_taps, pm.set_taps(stored), 7)
    assert model.stored_set(50) == sent.words

    model, record, sent = scenario("after")
    assert sent.taps == pm.post_merge(record.lane_taps, pm.unity_taps(7), 7)
    assert model.stored_set(50) == stored


def test_store_read_order_against_merge():
    model = pm.PeqModel()
    model.burst(60, 0, echo_channel(random.Random(9), 64, (0.3, 0.1), 0.05, 256))
    with pytest.raises(pm.StoreOrderError):
        model.store_read(60, 7)
    before = model.stored_set(60, order="before")
    after = model.stored_set(60, order="after")
    assert before == pm.unity_words(7)
    assert after == model.expected_set(60).words
    assert model.stored_set(60, order="before") == before
    with pytest.raises(pm.ScenarioError):
        model.store_write(60, 0, 0, order="before")


def test_init_uses_current_main_tap_and_drains():
    model = pm.PeqModel()
    model.burst(70, 0, [(0x3000, -0x3000)] * 20)
    with pytest.raises(pm.ScenarioError):
        model.reg_write(pm.ADDR_CONFIG, 0x0100_050C)
    drained = model.reg_write(pm.ADDR_CONTROL, 1)
    assert [entry.tag for entry in drained] == [70]
    assert model.reg_read(pm.ADDR_SETS) == 1
    assert model.stored_set(70) == pm.unity_words(7)
    model.reg_write(pm.ADDR_CONFIG, 0x0100_050C)
    model.store_write(3, 0, 0xDEAD_BEEF)
    model.reg_write(pm.ADDR_CONTROL, 1)
    assert model.stored_set(3) == pm.unity_words(12)
    assert model.stored_set(511) == pm.unity_words(12)
    assert model.reg_read(pm.ADDR_CONTROL) == 0


def test_bist_then_initialization():
    model = pm.PeqModel()
    model.store_write(4, 4, 0x0101_0101)
    model.reg_write(pm.ADDR_CONTROL, 3)
    assert model.reg_read(pm.ADDR_STATUS) == pm.STATUS_IDLE | pm.STATUS_BIST_DONE | pm.STATUS_BIST_PASS
    assert model.stored_set(4) == pm.unity_words(7)
    model.bist(fail_mask=(1 << 12) | (1 << 3) | (1 << 20))
    assert model.reg_read(pm.ADDR_BIST_FAIL) == (1 << 12) | (1 << 3)
    assert model.reg_read(pm.ADDR_STATUS) == pm.STATUS_IDLE | pm.STATUS_BIST_DONE
    model.reset()
    assert model.reg_read(pm.ADDR_STATUS) == pm.STATUS_IDLE
    assert model.reg_read(pm.ADDR_BIST_FAIL) == 0


def test_reset_loses_bursts_in_flight():
    model = pm.PeqModel()
    model.reg_write(pm.ADDR_CONFIG, 0x0100_0503)
    model.burst(80, 0, [(0x2000, 0x2000)] * 10)
    model.reset()
    assert model.pending_tags() == []
    assert model.reg_read(pm.ADDR_BURSTS) == 0
    assert model.stored_set(80) == pm.unity_words(7)
    assert model.burst(80, 0, [(0, 0)]).kept


def test_held_burst_merges_after_initialization():
    model = pm.PeqModel()
    first = model.burst(90, 0, echo_channel(random.Random(12), 64, (0.3, 0.1), 0.05, 256))
    model.store_write(91, 7, 0x1000_0000)
    held = model.burst(91, 1, echo_channel(random.Random(13), 64, (0.3, 0.1), 0.05, 256), held=True)
    repeated = model.burst(90, 1, [(0, 0)], held=True)
    assert held.kept and not repeated.kept
    with pytest.raises(pm.ScenarioError):
        model.expected_set(91)
    drained = model.reg_write(pm.ADDR_CONTROL, 1)
    assert [entry.tag for entry in drained] == [90]
    assert model.pending_tags() == [91]
    sent = model.set_sent(91)
    assert sent.taps == pm.post_merge(held.lane_taps, pm.unity_taps(7), 7)
    assert model.stored_set(90) == pm.unity_words(7)
    assert first.expected is not None
