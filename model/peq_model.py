# ----------------------------------------------------------------------------
# peq_model.py  Bit-exact reference model of Douala-PEQ
# ----------------------------------------------------------------------------

from collections import namedtuple

NUM_TAPS = 24
NUM_BEATS = 12
NUM_MODEMS = 512
UNITY_LANE = 1 << 17
UNITY_SET = 1 << 13

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR_ID = 0x000
ADDR_CONFIG = 0x001
ADDR_CONTROL = 0x002
ADDR_STATUS = 0x003
ADDR_BIST_FAIL = 0x004
ADDR_BURSTS = 0x005
ADDR_SETS = 0x006
ADDR_DROPS_TAG = 0x007
ADDR_DROPS_BUSY = 0x008
ADDR_DROP_LAST = 0x009
ADDR_DROPS_CUT = 0x00A
ADDR_STORE_SEL = 0x010
ADDR_STORE_DATA = 0x011

REGISTER_ADDRESSES = {
    "ID":         ADDR_ID,
    "CONFIG":     ADDR_CONFIG,
    "CONTROL":    ADDR_CONTROL,
    "STATUS":     ADDR_STATUS,
    "BIST_FAIL":  ADDR_BIST_FAIL,
    "BURSTS":     ADDR_BURSTS,
    "SETS":       ADDR_SETS,
    "DROPS_TAG":  ADDR_DROPS_TAG,
    "DROPS_BUSY": ADDR_DROPS_BUSY,
    "DROP_LAST":  ADDR_DROP_LAST,
    "DROPS_CUT":  ADDR_DROPS_CUT,
    "STORE_SEL":  ADDR_STORE_SEL,
}

CONFIG_RESET = 0x0100_0507
CONFIG_MASK = 0x01FF_0F1F
STORE_SEL_MASK = 0x001F_01FF

STATUS_IDLE = 1 << 0
STATUS_INIT_BUSY = 1 << 1
STATUS_BIST_BUSY = 1 << 2
STATUS_BIST_DONE = 1 << 3
STATUS_BIST_PASS = 1 << 4

DROP_REASON_TAG = 0
DROP_REASON_BUSY = 1
DROP_REASON_CUT = 2

# Version 1 is release 1.1. Version 2 is release 1.2, which defines cut bursts
# and adds DROPS_CUT. Version 3 is release 1.5, whose drop counters stop at
# 0xFFFF.
VERSIONS = (1, 2, 3)
DROP_COUNT_STOP = 0xFFFF


def id_value(num_lanes=2, version=1):
    return (0x504551 << 8) | ((version & 0xF) << 4) | (num_lanes & 0xF)


def reset_values(num_lanes=2, version=1):
    """Register values while rst_n is asserted and until the first initialization ends."""
    return {
        "ID": id_value(num_lanes, version),
        "CONFIG": CONFIG_RESET,
        "CONTROL": 0,
        "STATUS": STATUS_INIT_BUSY,
        "BIST_FAIL": 0,
        "BURSTS": 0,
        "SETS": 0,
        "DROPS_TAG": 0,
        "DROPS_BUSY": 0,
        "DROP_LAST": 0,
        "DROPS_CUT": 0,
        "STORE_SEL": 0,
    }


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ----------------------------------------------------------------------------
# Complex helpers
# ----------------------------------------------------------------------------

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmap(function, value, *args):
    return (function(value[0], *args), function(value[1], *args))


# ----------------------------------------------------------------------------
# Words and beats
# ----------------------------------------------------------------------------

def tap_word(tap):
    return ((tap[0] & 0xFFFF) << 16) | (tap[1] & 0xFFFF)


def tap_parts(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def set_words(taps):
    return [tap_word(tap) for tap in taps]


def set_taps(words):
    return [tap_parts(word) for word in words]


def beat_word(words, index):
    return (words[2 * index] & 0xFFFF_FFFF) | ((words[2 * index + 1] & 0xFFFF_FFFF) << 32)


def set_beats(words):
    return [beat_word(words, index) for index in range(NUM_BEATS)]


def beats_words(beats):
    words = []
    for beat in beats:
        words.append(beat & 0xFFFF_FFFF)
        words.append((beat >> 32) & 0xFFFF_FFFF)
    return words


def bank_word(words, bank):
    return beat_word(words, bank)


def unity_taps(main_tap):
    return [(UNITY_SET, 0) if k == main_tap else (0, 0) for k in range(NUM_TAPS)]


def unity_words(main_tap):
    return set_words(unity_taps(main_tap))


# ----------------------------------------------------------------------------
# Burst capture
# ----------------------------------------------------------------------------

def capture_round(d16):
    return sat(rnd(to_signed(d16, 16), 6), 10)


def capture_symbol(symbol):
    """Lane symbol from a 32-bit sym_data word or an (I, Q) pair of 16-bit parts."""
    if isinstance(symbol, int):
        return (capture_round(symbol >> 16), capture_round(symbol))
    return (capture_round(symbol[0]), capture_round(symbol[1]))


# ----------------------------------------------------------------------------
# LMS lane
# ----------------------------------------------------------------------------

LaneTrace = namedtuple("LaneTrace", "taps lane_taps outputs errors")


def _tap_update(taps, symbols, error, index, mu_shift):
    for k in range(NUM_TAPS):
        position = index - k
        x = symbols[position] if position >= 0 else (0, 0)
        step_i = error[0] * x[0] + error[1] * x[1]
        step_q = error[1] * x[0] - error[0] * x[1]
        taps[k] = (sat(taps[k][0] + rnd(step_i, mu_shift), 20),
                   sat(taps[k][1] + rnd(step_q, mu_shift), 20))


def lane_trace(symbols_x10, main_tap, mu_shift, ref_level):
    """Lane pass by pass. Returns the 16-bit set, the final 20-bit taps, y(n) and e(n)."""
    symbols = list(symbols_x10)
    taps = [(UNITY_LANE, 0) if k == main_tap else (0, 0) for k in range(NUM_TAPS)]
    outputs = []
    errors = []

    for n in range(len(symbols)):

        # filter
        acc_i = 0
        acc_q = 0
        for k in range(NUM_TAPS):
            if n - k < 0:
                break
            product = cmul(taps[k], symbols[n - k])
            acc_i += product[0]
            acc_q += product[1]
        y = (sat(rnd(acc_i, 17), 11), sat(rnd(acc_q, 17), 11))

        # slicer and error
        decision = (ref_level if y[0] >= 0 else -ref_level,
                    ref_level if y[1] >= 0 else -ref_level)
        if n >= main_tap:
            error = (sat(decision[0] - y[0], 8), sat(decision[1] - y[1], 8))
        else:
            error = (0, 0)
        outputs.append(y)
        errors.append(error)

        # update with the previous error
        if n >= 1:
            _tap_update(taps, symbols, errors[n - 1], n - 1, mu_shift)

    # final update
    if symbols:
        _tap_update(taps, symbols, errors[-1], len(symbols) - 1, mu_shift)

    lane_taps = [cmap(lambda v: sat(rnd(v, 4), 16), tap) for tap in taps]
    return LaneTrace(lane_taps, taps, outputs, errors)


def lane_burst(symbols_x10, main_tap, mu_shift, ref_level):
    return lane_trace(symbols_x10, main_tap, mu_shift, ref_level).taps


# ----------------------------------------------------------------------------
# Post-processor
# ----------------------------------------------------------------------------

PostTrace = namedtuple("PostTrace", "taps power reciprocal factor convolution")

RECIPROCAL_MAX = (1 << 19) - 1


def reciprocal(power):
    if power == 0:
        return RECIPROCAL_MAX
    return min((1 << 41) // power, RECIPROCAL_MAX)


def post_trace(c, s, main_tap):
    """Merge of lane set c with stored set s. Returns o with P, r, g and q."""
    m = main_tap
    h = c[m]
    power = h[0] * h[0] + h[1] * h[1]
    r = reciprocal(power)
    g = (sat(rnd(h[0] * r, 13), 20), sat(rnd(-h[1] * r, 13), 20))

    q = []
    o = []
    for k in range(NUM_TAPS):
        p_i = 0
        p_q = 0
        for j in range(max(0, k + m - 23), min(23, k + m) + 1):
            product = cmul(c[j], s[k + m - j])
            p_i += product[0]
            p_q += product[1]
        q_k = (sat(rnd(p_i, 13), 20), sat(rnd(p_q, 13), 20))
        q.append(q_k)
        o.append(cmap(lambda v: sat(rnd(v, 15), 16), cmul(q_k, g)))

    return PostTrace(o, power, r, g, q)


def post_merge(c, s, main_tap):
    return post_trace(c, s, main_tap).taps


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class ExpectedSet:
    """One set as sent on coef_data and written to the store."""

    def __init__(self, tag, taps):
        self.tag = tag
        self.taps = taps
        self.words = set_words(taps)
        self.beats = set_beats(self.words)

    def __repr__(self):
        return "ExpectedSet(tag=%d, beats=[%s])" % (
            self.tag, ", ".join("0x%016x" % beat for beat in self.beats))


class BurstRecord:
    """Outcome of one burst event. Kept bursts carry the lane set and, once merged, the set."""

    def __init__(self, tag, chan, kept, reason, lane_taps, config):
        self.tag = tag
        self.chan = chan
        self.kept = kept
        self.reason = reason
        self.lane_taps = lane_taps
        self.main_tap, self.mu_shift, self.ref_level = config
        self.stored_before = None
        self.expected = None
        self.sent = False
        self.held = False
        self.stopped = False
        self.cut = False


class StoreOrderError(Exception):
    """A store access to a modem in flight whose order against the merge was not stated."""


class ScenarioError(Exception):
    """An event that contradicts the model's state."""


class PeqModel:

    def __init__(self, num_lanes=2, strict=True, version=1):
        if not 1 <= num_lanes <= 3:
            raise ValueError("NUM_LANES must be 1 to 3")
        if version not in VERSIONS:
            raise ValueError("version must be one of %s" % (VERSIONS,))
        self.num_lanes = num_lanes
        self.strict = strict
        self.version = version
        self.reset()

    # ------------------------------------------------------------------------
    # Reset and configuration
    # ------------------------------------------------------------------------

    def reset(self):
        """Core reset followed by the store initialization."""
        self.config = CONFIG_RESET
        self.store_sel = 0
        self.bist_fail = 0
        self.bist_done = False
        self.bursts = 0
        self.sets = 0
        self.drops_tag = 0
        self.drops_busy = 0
        self.drops_cut = 0
        self.drop_last = 0
        self.pending = {}
        self.open = None
        self.history = []
        self._initialize_store()

    @property
    def main_tap(self):
        return self.config & 0x1F

    @property
    def mu_shift(self):
        return (self.config >> 8) & 0xF

    @property
    def ref_level(self):
        return (self.config >> 16) & 0x1FF

    def write_config(self, value):
        if self.pending and self.strict:
            raise ScenarioError("CONFIG written while bursts are in flight")
        value &= CONFIG_MASK
        if value & 0x1F > 23:
            value = (value & ~0x1F) | 23
        self.config = value

    def set_config(self, main_tap=None, mu_shift=None, ref_level=None):
        main_tap = self.main_tap if main_tap is None else main_tap
        mu_shift = self.mu_shift if mu_shift is None else mu_shift
        ref_level = self.ref_level if ref_level is None else ref_level
        self.write_config((main_tap & 0x1F) | ((mu_shift & 0xF) << 8) | ((ref_level & 0x1FF) << 16))

    # ------------------------------------------------------------------------
    # Bursts and sets
    # ------------------------------------------------------------------------

    def burst(self, tag, chan, symbols, sent_before=(), held=False, stopped=False):
        """Burst whose first symbol is accepted after every set of sent_before has been sent.

        held marks the burst whose first symbol capture holds through the next INIT or BIST.
        stopped marks a burst whose symbols stop before its sym_last, so it stays open
        until the next burst's first symbol or a drain ends it.
        """
        for sent_tag in sent_before:
            self.set_sent(sent_tag)
        symbols = list(symbols)
        if not symbols:
            raise ScenarioError("a burst holds at least one symbol")
        tag &= 0xFFF
        chan &= 0x7
        config = (self.main_tap, self.mu_shift, self.ref_level)

        # a first symbol ends the open burst before its own decision
        self._end_open("a first symbol")

        # tag and busy check
        if tag >= NUM_MODEMS:
            self.drops_tag = self._drop_count(self.drops_tag)
            self._record_drop(tag, chan, DROP_REASON_TAG)
            record = BurstRecord(tag, chan, False, "tag", None, config)
        elif tag in self.pending:
            self.drops_busy = self._drop_count(self.drops_busy)
            self._record_drop(tag, chan, DROP_REASON_BUSY)
            record = BurstRecord(tag, chan, False, "busy", None, config)
        elif stopped:
            self.bursts = (self.bursts + 1) & 0xFFFF
            record = BurstRecord(tag, chan, True, None, None, config)
        else:
            self.bursts = (self.bursts + 1) & 0xFFFF
            lane_symbols = [capture_symbol(symbol) for symbol in symbols]
            lane_taps = lane_burst(lane_symbols, *config)
            record = BurstRecord(tag, chan, True, None, lane_taps, config)
            record.held = held
            self.pending[tag] = record

        if stopped:
            record.stopped = True
            self.open = record
        self.history.append(record)
        return record

    def _end_open(self, cause):
        """End the open burst. A kept one is cut: no set, counted in DROPS_CUT."""
        record = self.open
        if record is None:
            return None
        if self.version < 2:
            raise ScenarioError("modem %d: %s ends a burst before its sym_last, which release 1.1 "
                                "leaves undefined" % (record.tag, cause))
        self.open = None
        if record.kept:
            record.cut = True
            self.drops_cut = self._drop_count(self.drops_cut)
            self._record_drop(record.tag, record.chan, DROP_REASON_CUT)
        return record

    def _drop_count(self, value):
        """A drop counter after one more drop. BURSTS and SETS keep wrapping."""
        if self.version >= 3:
            return min(value + 1, DROP_COUNT_STOP)
        return (value + 1) & 0xFFFF

    def _record_drop(self, tag, chan, reason):
        self.drop_last = (1 << 31) | (reason << 16) | (chan << 12) | tag

    def _merge(self, record):
        if record.held:
            raise ScenarioError("modem %d: a held burst merges after the maintenance" % record.tag)
        if record.expected is None:
            stored = self.store[record.tag]
            record.stored_before = list(stored)
            merged = post_merge(record.lane_taps, set_taps(stored), record.main_tap)
            record.expected = ExpectedSet(record.tag, merged)
            self.store[record.tag] = list(record.expected.words)
        return record.expected

    def expected_set(self, tag):
        """Set that the modem's burst in flight sends. Performs its merge if not yet done."""
        if tag not in self.pending:
            raise ScenarioError("modem %d has no burst in flight" % tag)
        return self._merge(self.pending[tag])

    def set_sent(self, tag):
        """The coef_last beat of the modem's set has been accepted."""
        expected = self.expected_set(tag)
        record = self.pending.pop(tag)
        record.sent = True
        self.sets = (self.sets + 1) & 0xFFFF
        return expected

    def pending_tags(self):
        return list(self.pending)

    def drain(self):
        """Merge and send every set in flight, as the maintenance drain does."""
        return [self.set_sent(tag) for tag, record in list(self.pending.items()) if not record.held]

    def _release_held(self):
        for record in self.pending.values():
            record.held = False

    # ------------------------------------------------------------------------
    # Tap store
    # ------------------------------------------------------------------------

    def _initialize_store(self):
        unity = unity_words(self.main_tap)
        self.store = [list(unity) for _ in range(NUM_MODEMS)]

    def _order(self, modem, order):
        record = self.pending.get(modem)
        if record is None:
            return None
        if order not in ("before", "after"):
            raise StoreOrderError("modem %d has a burst in flight, state order='before' or 'after'"
                                  % modem)
        if order == "after":
            self._merge(record)
        return record

    def store_write(self, modem, tap, word, order=None):
        """Register-port write of one tap. order places it against the modem's merge in flight."""
        modem &= 0x1FF
        if tap >= NUM_TAPS:
            return
        record = self._order(modem, order)
        if record is not None and order == "before" and record.expected is not None:
            raise ScenarioError("write to modem %d stated before a merge that has been done" % modem)
        self.store[modem][tap] = word & 0xFFFF_FFFF

    def store_read(self, modem, tap, order=None):
        """Register-port read of one tap. order places it against the modem's merge in flight."""
        modem &= 0x1FF
        if tap >= NUM_TAPS:
            return 0
        record = self._order(modem, order)
        if record is not None and order == "before" and record.expected is not None:
            return record.stored_before[tap]
        return self.store[modem][tap]

    def stored_set(self, modem, order=None):
        return [self.store_read(modem, tap, order) for tap in range(NUM_TAPS)]

    def store_bank_word(self, modem, bank):
        return bank_word(self.store[modem & 0x1FF], bank)

    # ------------------------------------------------------------------------
    # Maintenance
    # ------------------------------------------------------------------------

    def init(self):
        """CONTROL.INIT: drain, then unity sets for the current MAIN_TAP. Returns the drained sets.

        An open burst is ended first, by the drain's idle bound."""
        self._end_open("the drain's idle bound")
        drained = self.drain()
        self._initialize_store()
        self._release_held()
        return drained

    def bist(self, fail_mask=0):
        """CONTROL.BIST: drain, March C-, then initialization. fail_mask gives BIST_FAIL."""
        self._end_open("the drain's idle bound")
        drained = self.drain()
        self.bist_fail = fail_mask & ((1 << (12 + self.num_lanes)) - 1)
        self.bist_done = True
        self._initialize_store()
        self._release_held()
        return drained

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def status(self):
        value = 0
        if not self.pending and self.open is None:
            value |= STATUS_IDLE
        if self.bist_done:
            value |= STATUS_BIST_DONE
            if self.bist_fail == 0:
                value |= STATUS_BIST_PASS
        return value

    def reg_read(self, addr, order=None):
        addr &= 0xFFF
        if addr == ADDR_ID:
            return id_value(self.num_lanes, self.version)
        if addr == ADDR_CONFIG:
            return self.config
        if addr == ADDR_CONTROL:
            return 0
        if addr == ADDR_STATUS:
            return self.status()
        if addr == ADDR_BIST_FAIL:
            return self.bist_fail
        if addr == ADDR_BURSTS:
            return self.bursts
        if addr == ADDR_SETS:
            return self.sets
        if addr == ADDR_DROPS_TAG:
            return self.drops_tag
        if addr == ADDR_DROPS_BUSY:
            return self.drops_busy
        if addr == ADDR_DROP_LAST:
            return self.drop_last
        if addr == ADDR_DROPS_CUT and self.version >= 2:
            return self.drops_cut
        if addr == ADDR_STORE_SEL:
            return self.store_sel
        if addr == ADDR_STORE_DATA:
            return self.store_read(self.store_sel & 0x1FF, (self.store_sel >> 16) & 0x1F, order)
        return 0

    def reg_write(self, addr, data, order=None):
        """Register write. Returns the sets drained by an INIT or BIST request."""
        addr &= 0xFFF
        data &= 0xFFFF_FFFF
        if addr == ADDR_CONFIG:
            self.write_config(data)
        elif addr == ADDR_CONTROL:
            if data & 0x2:
                return self.bist()
            if data & 0x1:
                return self.init()
        elif addr == ADDR_STORE_SEL:
            self.store_sel = data & STORE_SEL_MASK
        elif addr == ADDR_STORE_DATA:
            self.store_write(self.store_sel & 0x1FF, (self.store_sel >> 16) & 0x1F, data, order)
        return []

    def registers(self):
        return {name: self.reg_read(addr) for name, addr in REGISTER_ADDRESSES.items()}
