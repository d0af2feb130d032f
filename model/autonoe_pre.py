# Autonoe-PRE reference model

import math
import random
import sys

BURST_SYMBOLS = 512
LEAD_SYMBOLS = 48
KEPT_DECISIONS = 576
LANES = 8
SAMPLE_WORDS = BURST_SYMBOLS // LANES
DECISION_WORDS = KEPT_DECISIONS // LANES
FIRST_TAP = -16
TAPS = 64
PAIRS = 4
MAX_DELAY = 1023
MAX_COUNT = 4095
TAPS_PER_PASS = 6
PASS_SIZES = (4, 6)
WORD_MASK_32 = 0xFFFFFFFF

LEVELS = (-3, -1, 1, 3)
PAIR_NAMES = ("XX", "XY", "YX", "YY")

# register map
CONTROL = 0x000
CONFIG = 0x004
STATUS = 0x008
PARAMETERS = 0x00C
TAP_BASE = 0x800
TAP_END = 0xFFC

CONFIG_RESET = 0x80000000
CONFIG_MASK = 0x8FFF03FF
CONTROL_MASK = 0xF
REVISION = 1

# widths of the arithmetic table
WIDTH_REAL_PRODUCT = 10
WIDTH_PRODUCT_PART = 11
WIDTH_POSITION_SUM = 14
WIDTH_PASS_ACCUMULATOR = 20
WIDTH_SAMPLE_SUM = 17
WIDTH_DECISION_SUM = 12
WIDTH_BIAS_PRODUCT = 29
WIDTH_BURST_RESULT = 21
WIDTH_TAP = 32


class ModelError(Exception):
    pass


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_width(value, bits, what):
    if not fits(value, bits):
        raise ModelError(f"{what} = {value} does not fit {bits} signed bits")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_shift(value):
    return (value + 256) >> 9


def saturate(value, bits=WIDTH_TAP):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def conj_product(sample, decision):
    si, sq = sample
    di, dq = decision
    return si * di + sq * dq, sq * di - si * dq


def level_code(level):
    return LEVELS.index(level)


def code_level(code):
    return LEVELS[code & 3]


# Stream formats

def pack_sample_word(symbols):
    word = 0
    for lane, (x, y) in enumerate(symbols):
        lane_bits = (to_unsigned(x[0], 8)
                     | to_unsigned(x[1], 8) << 8
                     | to_unsigned(y[0], 8) << 16
                     | to_unsigned(y[1], 8) << 24)
        word |= lane_bits << (32 * lane)
    return word


def unpack_sample_word(word):
    symbols = []
    for lane in range(LANES):
        bits = (word >> (32 * lane)) & WORD_MASK_32
        x = (to_signed(bits, 8), to_signed(bits >> 8, 8))
        y = (to_signed(bits >> 16, 8), to_signed(bits >> 24, 8))
        symbols.append((x, y))
    return symbols


def pack_decision_symbol(decision):
    x, y = decision
    return (level_code(x[0]) | level_code(x[1]) << 2
            | level_code(y[0]) << 4 | level_code(y[1]) << 6)


def unpack_decision_symbol(bits):
    x = (code_level(bits), code_level(bits >> 2))
    y = (code_level(bits >> 4), code_level(bits >> 6))
    return x, y


def pack_decision_word(symbol_codes):
    word = 0
    for lane, code in enumerate(symbol_codes):
        word |= (code & 0xFF) << (8 * lane)
    return word


def unpack_decision_word(word):
    return [(word >> (8 * lane)) & 0xFF for lane in range(LANES)]


# Decision stream and capture

def decision_beat_count(delay):
    return -(-(delay + KEPT_DECISIONS) // LANES)


def decision_stream(decision_codes, delay, rng=None):
    """Beats of a burst's decision stream for delay D, with random filler."""
    if len(decision_codes) != KEPT_DECISIONS:
        raise ModelError("a burst has 576 kept decisions")
    rng = rng or random.Random(delay)
    beats = decision_beat_count(delay)
    symbols = [rng.randrange(256) for _ in range(delay)]
    symbols += list(decision_codes)
    symbols += [rng.randrange(256) for _ in range(beats * LANES - len(symbols))]
    return [pack_decision_word(symbols[LANES * beat:LANES * beat + LANES])
            for beat in range(beats)]


def capture_decisions(beats, delay):
    """Decision buffer words 0 to 71 after offset and rotation by D."""
    if not 0 <= delay <= MAX_DELAY:
        raise ModelError(f"delay {delay} out of range")
    if len(beats) != decision_beat_count(delay):
        raise ModelError("decision stream length does not match the delay")
    offset, rotation = divmod(delay, LANES)
    words = []
    for word in range(DECISION_WORDS):
        codes = []
        for lane in range(LANES):
            beat, beat_lane = divmod(rotation + lane, LANES)
            codes.append(unpack_decision_word(beats[offset + word + beat])[beat_lane])
        words.append(pack_decision_word(codes))
    return words


def capture_samples(beats):
    if len(beats) != SAMPLE_WORDS:
        raise ModelError("a burst has 64 sample beats")
    return list(beats)


# Estimate from the formula

def burst_symbols(sample_words, decision_words):
    samples = [symbol for word in sample_words for symbol in unpack_sample_word(word)]
    decisions = [unpack_decision_symbol(code)
                 for word in decision_words for code in unpack_decision_word(word)]
    return samples, decisions


def burst_sums(samples, decisions):
    """Sample sums S_a and decision sums D_b over burst symbols 0 to 511."""
    sample_sums = []
    decision_sums = []
    for polarization in range(2):
        sample_sums.append((sum(s[polarization][0] for s in samples),
                            sum(s[polarization][1] for s in samples)))
        kept = decisions[LEAD_SYMBOLS:LEAD_SYMBOLS + BURST_SYMBOLS]
        decision_sums.append((sum(d[polarization][0] for d in kept),
                              sum(d[polarization][1] for d in kept)))
    return sample_sums, decision_sums


def pair_polarizations(pair):
    return pair >> 1, pair & 1


def bias_terms(sample_sums, decision_sums):
    terms = []
    for pair in range(PAIRS):
        a, b = pair_polarizations(pair)
        re, im = conj_product(sample_sums[a], decision_sums[b])
        terms.append((round_shift(re), round_shift(im)))
    return terms


def estimate(sample_words, decision_words):
    """r_ab(k) for pairs 0..3 and taps t = k + 16, as [pair][t] = (re, im)."""
    samples, decisions = burst_symbols(sample_words, decision_words)
    sample_sums, decision_sums = burst_sums(samples, decisions)
    bias = bias_terms(sample_sums, decision_sums)
    result = []
    for pair in range(PAIRS):
        a, b = pair_polarizations(pair)
        taps = []
        for t in range(TAPS):
            k = FIRST_TAP + t
            re = im = 0
            for n in range(BURST_SYMBOLS):
                pr, pi = conj_product(samples[n][a], decisions[n - k + LEAD_SYMBOLS][b])
                re += pr
                im += pi
            taps.append((re - bias[pair][0], im - bias[pair][1]))
        result.append(taps)
    return result


# Estimate as the architecture computes it

def estimate_by_passes(sample_words, decision_words, taps_per_pass=TAPS_PER_PASS):
    """Same sums through passes of P taps, checking every width on the way."""
    samples, decisions = burst_symbols(sample_words, decision_words)
    sample_sums, decision_sums = burst_sums(samples, decisions)
    for polarization in range(2):
        for part in range(2):
            check_width(sample_sums[polarization][part], WIDTH_SAMPLE_SUM, "sample sum")
            check_width(decision_sums[polarization][part], WIDTH_DECISION_SUM, "decision sum")
    bias = []
    for pair in range(PAIRS):
        a, b = pair_polarizations(pair)
        re, im = conj_product(sample_sums[a], decision_sums[b])
        check_width(re, WIDTH_BIAS_PRODUCT, "bias product")
        check_width(im, WIDTH_BIAS_PRODUCT, "bias product")
        bias.append((round_shift(re), round_shift(im)))

    result = [[None] * TAPS for _ in range(PAIRS)]
    passes = -(-TAPS // taps_per_pass)
    for p in range(passes):
        words = range(SAMPLE_WORDS) if p % 2 == 0 else range(SAMPLE_WORDS - 1, -1, -1)
        taps = [FIRST_TAP + taps_per_pass * p + j for j in range(taps_per_pass)]
        kept = [k for k in taps if k < FIRST_TAP + TAPS]
        accumulators = [[[0, 0] for _ in kept] for _ in range(PAIRS)]
        for w in words:
            # At four taps a pass the window starts at word w + 7 - p div 2.
            if taps_per_pass == 4:
                window_base = LANES * (w + 7 - p // 2)
                window_symbols = 2 * LANES
            else:
                window_base = LANES * ((LANES * w - kept[-1] + LEAD_SYMBOLS) // LANES)
                window_symbols = 3 * LANES
            for j, k in enumerate(kept):
                for pair in range(PAIRS):
                    a, b = pair_polarizations(pair)
                    position_re = position_im = 0
                    for lane in range(LANES):
                        n = LANES * w + lane
                        index = n - k + LEAD_SYMBOLS
                        if not 0 <= index - window_base < window_symbols:
                            raise ModelError(f"pass {p} word {w} tap {k} leaves the window")
                        si, sq = samples[n][a]
                        di, dq = decisions[index][b]
                        for real_product in (si * di, sq * dq, sq * di, si * dq):
                            check_width(real_product, WIDTH_REAL_PRODUCT, "real product")
                        pr, pi = si * di + sq * dq, sq * di - si * dq
                        check_width(pr, WIDTH_PRODUCT_PART, "product part")
                        check_width(pi, WIDTH_PRODUCT_PART, "product part")
                        position_re += pr
                        position_im += pi
                    check_width(position_re, WIDTH_POSITION_SUM, "position sum")
                    check_width(position_im, WIDTH_POSITION_SUM, "position sum")
                    accumulator = accumulators[pair][j]
                    accumulator[0] = check_width(accumulator[0] + position_re,
                                                 WIDTH_PASS_ACCUMULATOR, "pass accumulator")
                    accumulator[1] = check_width(accumulator[1] + position_im,
                                                 WIDTH_PASS_ACCUMULATOR, "pass accumulator")
        for j, k in enumerate(kept):
            for pair in range(PAIRS):
                re = accumulators[pair][j][0] - bias[pair][0]
                im = accumulators[pair][j][1] - bias[pair][1]
                check_width(re, WIDTH_BURST_RESULT, "burst result")
                check_width(im, WIDTH_BURST_RESULT, "burst result")
                result[pair][k - FIRST_TAP] = (re, im)
    return result


def checked_estimate(sample_words, decision_words, pass_sizes=PASS_SIZES):
    """The formula's estimate, after the pass computation agrees at each size."""
    direct = estimate(sample_words, decision_words)
    for taps_per_pass in pass_sizes:
        by_passes = estimate_by_passes(sample_words, decision_words, taps_per_pass)
        for pair in range(PAIRS):
            for t in range(TAPS):
                if direct[pair][t] != by_passes[pair][t]:
                    raise ModelError(f"{taps_per_pass} taps a pass, pair {pair} tap {t + FIRST_TAP}: "
                                     f"formula {direct[pair][t]}, passes {by_passes[pair][t]}")
    return direct


def tap_address(bank, t, part):
    return TAP_BASE | bank << 9 | t << 3 | part << 2


def tap_word_index(bank, t, part):
    return bank * 2 * TAPS + 2 * t + part


# Block model at burst granularity

class AutonoePre:
    """Registers, capture buffers, tap sets, swap and hold mode of the block.

    Bursts advance with grant() and process(); APB accesses with read() and
    write(), which return (value, pslverr). Timing inside a burst is not
    modelled, only the order of events.
    """

    def __init__(self, taps_per_pass=TAPS_PER_PASS):
        passes = -(-TAPS // taps_per_pass)
        self.parameters = REVISION << 16 | passes << 8 | taps_per_pass
        self.banks = [[[(0, 0)] * TAPS for _ in range(PAIRS)] for _ in range(2)]
        self.reset_core()

    def reset_core(self):
        self.run = False
        self.irq_swap = False
        self.irq_error = False
        self.irq_overflow = False
        self.config = CONFIG_RESET
        self.frozen_full = False
        self.stream_error = False
        self.overflow_event = False
        self.swap_count = 0
        self.overflow = [[False] * PAIRS for _ in range(2)]
        self.active_set = 0
        self.buffers = []
        self.bursts_done = 0
        self.swap_due = False
        self.stopping = False

    # configuration fields
    @property
    def delay(self):
        return self.config & 0x3FF

    @property
    def count(self):
        return (self.config >> 16) & 0xFFF

    @property
    def hold(self):
        return bool(self.config >> 31)

    @property
    def busy(self):
        return self.run or self.stopping

    @property
    def holding(self):
        return self.swap_due

    @property
    def frozen_set(self):
        return 1 - self.active_set

    def status(self):
        value = int(self.frozen_full) | int(self.stream_error) << 1
        value |= int(self.busy) << 2 | int(self.holding) << 3
        for bank in range(PAIRS):
            value |= int(self.overflow[self.frozen_set][bank]) << (4 + bank)
        value |= int(self.overflow_event) << 8
        return value | (self.swap_count & 0xFFFF) << 16

    def control(self):
        return (int(self.run) | int(self.irq_swap) << 1 | int(self.irq_error) << 2
                | int(self.irq_overflow) << 3)

    @property
    def irq(self):
        return ((self.frozen_full and self.irq_swap) or (self.stream_error and self.irq_error)
                or (self.overflow_event and self.irq_overflow))

    @property
    def request(self):
        return self.run and len(self.buffers) < 2

    # APB
    def read(self, address):
        address &= 0xFFC
        if address == CONTROL:
            return self.control(), False
        if address == CONFIG:
            return self.config, False
        if address == STATUS:
            return self.status(), False
        if address == PARAMETERS:
            return self.parameters, False
        if TAP_BASE <= address <= TAP_END:
            bank = (address >> 9) & 3
            t = (address >> 3) & 0x3F
            part = (address >> 2) & 1
            return to_unsigned(self.banks[self.frozen_set][bank][t][part], 32), False
        return 0, True

    def write(self, address, data):
        address &= 0xFFC
        data &= WORD_MASK_32
        if address == CONTROL:
            start = bool(data & 1)
            if start and not self.run and self.stopping:
                return None, True
            self.irq_swap = bool(data & 2)
            self.irq_error = bool(data & 4)
            self.irq_overflow = bool(data & 8)
            if start and not self.run:
                self.run = True
                self.bursts_done = 0
            elif not start and self.run:
                self.stop()
            return None, False
        if address == CONFIG:
            if self.busy:
                return None, True
            self.config = data & CONFIG_MASK
            return None, False
        if address == STATUS:
            # Clear the event flag first, so that a held swap that the same
            # write lets run sets it again
            if data & 0x100:
                self.overflow_event = False
            if data & 1:
                self.frozen_full = False
                if self.swap_due:
                    self.swap()
            if data & 2:
                self.stream_error = False
            return None, False
        if address == PARAMETERS:
            return None, False
        return None, True

    def stop(self):
        self.swap_due = False
        self.run = False
        self.buffers = []
        self.bursts_done = 0
        self.stopping = False

    # bursts
    def grant(self, sample_beats, decision_beats):
        """Capture one granted burst; returns False for an ignored grant."""
        if not self.request:
            self.stream_error = True
            return False
        expected = decision_beat_count(self.delay)
        if len(sample_beats) > SAMPLE_WORDS or len(decision_beats) > expected:
            self.stream_error = True
        samples = capture_samples(sample_beats[:SAMPLE_WORDS])
        decisions = capture_decisions(decision_beats[:expected], self.delay)
        self.buffers.append((samples, decisions))
        return True

    def stray_beat(self):
        self.stream_error = True

    def can_process(self):
        return bool(self.buffers) and not self.swap_due

    def process(self):
        """Correlate the oldest buffered burst into the active set."""
        if not self.can_process():
            return False
        samples, decisions = self.buffers.pop(0)
        result = checked_estimate(samples, decisions)
        first = self.bursts_done == 0
        target = self.banks[self.active_set]
        for bank in range(PAIRS):
            if first:
                self.overflow[self.active_set][bank] = False
            for t in range(TAPS):
                old = (0, 0) if first else target[bank][t]
                re, re_clamped = saturate(old[0] + result[bank][t][0])
                im, im_clamped = saturate(old[1] + result[bank][t][1])
                target[bank][t] = (re, im)
                if re_clamped or im_clamped:
                    self.overflow[self.active_set][bank] = True
        self.bursts_done += 1
        if self.bursts_done == self.count + 1:
            self.bursts_done = 0
            if self.hold and self.frozen_full:
                self.swap_due = True
            else:
                self.swap()
        return True

    def backdoor_write(self, bank, t, value):
        """Overwrite tap t of a bank in the active set, as the testbench's backdoor write does."""
        re, im = value
        if not (fits(re, WIDTH_TAP) and fits(im, WIDTH_TAP)):
            raise ModelError(f"backdoor value {value} does not fit {WIDTH_TAP} bits")
        self.banks[self.active_set][bank][t] = (re, im)

    def swap(self):
        self.swap_due = False
        self.active_set = 1 - self.active_set
        self.frozen_full = True
        self.swap_count = (self.swap_count + 1) & 0xFFFF
        if any(self.overflow[self.frozen_set]):
            self.overflow_event = True

    def frozen_taps(self):
        return self.banks[self.frozen_set]


# Self-check

def random_burst(rng, level_bias=None):
    decisions = [tuple((rng.choice(LEVELS), rng.choice(LEVELS)) for _ in range(2))
                 for _ in range(KEPT_DECISIONS)]
    samples = [tuple((rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(2))
               for _ in range(BURST_SYMBOLS)]
    return burst_words(samples, decisions)


def burst_words(samples, decisions):
    sample_words = [pack_sample_word(samples[LANES * w:LANES * w + LANES])
                    for w in range(SAMPLE_WORDS)]
    codes = [pack_decision_symbol(d) for d in decisions]
    decision_words = [pack_decision_word(codes[LANES * w:LANES * w + LANES])
                      for w in range(DECISION_WORDS)]
    return sample_words, decision_words


class SelfCheck:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"  pass  {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {name} {detail}")


def self_check():
    rng = random.Random(7)
    check = SelfCheck()

    print("rounding and saturation")
    check.expect("round -256 up to 0", round_shift(-256) == 0)
    check.expect("round -257 to -1", round_shift(-257) == -1)
    check.expect("round 255 to 0", round_shift(255) == 0)
    check.expect("round 256 up to 1", round_shift(256) == 1)
    check.expect("round 767 to 1", round_shift(767) == 1)
    check.expect("clamp high", saturate((1 << 31) - 1 + 5) == ((1 << 31) - 1, True))
    check.expect("clamp low", saturate(-(1 << 31) - 1) == (-(1 << 31), True))
    check.expect("no clamp at the limit", saturate(-(1 << 31)) == (-(1 << 31), False))

    print("stream formats")
    symbol = ((-128, 127), (5, -1))
    check.expect("sample lane round trip",
                 unpack_sample_word(pack_sample_word([symbol] * 8))[3] == symbol)
    check.expect("decision code 00 is -3", unpack_decision_symbol(0x00)[0] == (-3, -3))
    check.expect("decision code 11 is +3", unpack_decision_symbol(0xFF)[1] == (3, 3))
    check.expect("decision lanes", unpack_decision_symbol(0b11_10_01_00) == ((-3, -1), (1, 3)))

    print("capture")
    _, decision_words = random_burst(rng)
    codes = [c for word in decision_words for c in unpack_decision_word(word)]
    for delay in (0, 1, 5, 7, 8, 9, 48, 511, 1022, 1023):
        beats = decision_stream(codes, delay, random.Random(delay))
        captured = capture_decisions(beats, delay)
        check.expect(f"delay {delay}: {len(beats)} beats give the kept decisions",
                     captured == decision_words)

    print("constant bursts cancel")
    samples = [((5, -2), (-128, 127))] * BURST_SYMBOLS
    decisions = [((1, 1), (-3, 3))] * KEPT_DECISIONS
    result = checked_estimate(*burst_words(samples, decisions))
    check.expect("every tap zero", all(tap == (0, 0) for taps in result for tap in taps))

    print("single-tap channel")
    decisions = [tuple((rng.choice(LEVELS), rng.choice(LEVELS)) for _ in range(2))
                 for _ in range(KEPT_DECISIONS)]
    lag = 9
    samples = []
    for n in range(BURST_SYMBOLS):
        dy = decisions[n - lag + LEAD_SYMBOLS][1]
        samples.append(((0, 0), (10 * dy[0], 10 * dy[1])))
    result = checked_estimate(*burst_words(samples, decisions))
    yy = [abs(re) + abs(im) for re, im in result[3]]
    peak = max(range(TAPS), key=lambda t: yy[t])
    check.expect("peak of pair YY at the channel lag", peak - 16 == lag, f"peak at {peak - 16}")
    check.expect("pair XX is zero", all(tap == (0, 0) for tap in result[0]))

    print("formula against passes")
    for trial in range(2):
        words = random_burst(rng)
        try:
            checked_estimate(*words)
            check.expect(f"random burst {trial}", True)
        except ModelError as error:
            check.expect(f"random burst {trial}", False, str(error))

    print("full scale")
    samples = [((-128, -128), (-128, -128))] * BURST_SYMBOLS
    decisions = [((3, 3), (3, 3))] * KEPT_DECISIONS
    try:
        result = checked_estimate(*burst_words(samples, decisions))
        check.expect("extreme sums fit", all(tap == (0, 0) for tap in result[1]))
    except ModelError as error:
        check.expect("extreme sums fit", False, str(error))

    print("hold mode sequencing")
    block = AutonoePre()
    words = random_burst(rng)
    sample_beats = words[0]
    codes = [c for word in words[1] for c in unpack_decision_word(word)]
    for count in (0, 2):
        block.reset_core()
        block.write(CONFIG, CONFIG_RESET | count << 16)
        block.write(CONTROL, 1)
        grants = 0
        while block.request or block.can_process():
            if block.request:
                block.grant(sample_beats, decision_stream(codes, 0))
                grants += 1
            else:
                block.process()
        check.expect(f"count {count + 1}: {grants} grants before holding",
                     grants == 2 * (count + 1) + 2)
        check.expect(f"count {count + 1}: holding", block.status() & 0xF == 0b1101)
        block.write(STATUS, 1)
        check.expect(f"count {count + 1}: clear runs the held swap",
                     block.status() >> 16 == 2 and block.frozen_full)

    print("stop with a held swap")
    block.reset_core()
    block.write(CONTROL, 1)
    while block.request or block.can_process():
        if block.request:
            block.grant(sample_beats, decision_stream(codes, 0))
        else:
            block.process()
    frozen = [list(taps) for taps in block.frozen_taps()]
    block.write(CONTROL, 0)
    check.expect("stop drops the held swap", block.status() == 0x10001)
    check.expect("stop keeps the frozen set", block.frozen_taps() == frozen)

    print("saturation in the accumulation")
    block.reset_core()
    block.write(CONFIG, CONFIG_RESET | 1 << 16)
    block.write(CONTROL, 1)
    block.grant(sample_beats, decision_stream(codes, 0))
    block.process()
    result = checked_estimate(*words)
    high = (1 << 31) - 1
    rising = next(t for t in range(TAPS) if result[2][t][0] > 0 and result[2][t][1] < 0)
    falling = next(t for t in range(TAPS) if result[2][t][0] > 0 and result[2][t][1] < -1)
    block.backdoor_write(2, rising, (high, -(1 << 31) - result[2][rising][1]))
    block.backdoor_write(2, falling, (high - result[2][falling][0], -(1 << 31) + 1))
    block.grant(sample_beats, decision_stream(codes, 0))
    block.process()
    frozen = block.frozen_taps()[2]
    check.expect("clamp at 2^31 - 1", frozen[rising][0] == high)
    check.expect("exact sum at -2^31 is no overflow", frozen[rising][1] == -(1 << 31))
    check.expect("clamp at -2^31", frozen[falling][1] == -(1 << 31))
    check.expect("exact sum at 2^31 - 1 is no overflow", frozen[falling][0] == high)
    check.expect("overflow flag of bank 2 alone", (block.status() >> 4) & 0xF == 0b0100)
    for _ in range(2):
        block.grant(sample_beats, decision_stream(codes, 0))
        block.process()
    check.expect("flags kept while the next accumulation waits to swap",
                 block.holding and (block.status() >> 4) & 0xF == 0b0100)
    block.write(STATUS, 1)
    check.expect("flags of the other set after its swap", (block.status() >> 4) & 0xF == 0)
    for _ in range(2):
        block.grant(sample_beats, decision_stream(codes, 0))
        block.process()
    block.write(STATUS, 1)
    check.expect("flags cleared by the next accumulation in that set",
                 block.status() >> 16 == 3 and (block.status() >> 4) & 0xF == 0)

    print("overflow event and interrupt")

    # Run one two-burst accumulation, clamping a tap of bank 2 when asked
    def accumulate(clamp):
        block.grant(sample_beats, decision_stream(codes, 0))
        block.process()
        if clamp:
            block.backdoor_write(2, rising, (high, 0))
        block.grant(sample_beats, decision_stream(codes, 0))
        block.process()

    block.reset_core()
    block.write(CONFIG, CONFIG_RESET | 1 << 16)
    block.write(CONTROL, 0b101)
    accumulate(True)
    check.expect("a swap with overflow sets the event", block.status() & 0x1F1 == 0x141)
    check.expect("no irq without IRQ_OVERFLOW", not block.irq)
    block.write(CONTROL, 0b1001)
    check.expect("IRQ_OVERFLOW reads back", block.read(CONTROL) == (0b1001, False))
    check.expect("irq from the event", block.irq)
    block.write(STATUS, 0x100)
    check.expect("bit 8 clears the event alone", block.status() & 0x1F1 == 0x041 and not block.irq)
    accumulate(True)
    check.expect("a held swap leaves the event clear", block.holding and not block.status() & 0x100)
    block.write(STATUS, 0x101)
    check.expect("0x101 runs the held swap, which sets both flags again",
                 block.status() & 0x1F1 == 0x141 and block.status() >> 16 == 2)
    accumulate(False)
    block.write(STATUS, 1)
    check.expect("a swap without overflow keeps the event",
                 block.status() & 0x1F1 == 0x101 and block.status() >> 16 == 3)
    block.write(STATUS, 0x101)
    accumulate(False)
    check.expect("a swap without overflow leaves the event clear",
                 block.status() & 0x1F1 == 0x001 and block.status() >> 16 == 4)
    accumulate(True)
    check.expect("an overflowed accumulation waits to swap", block.holding)
    block.write(CONTROL, 0b1000)
    check.expect("a stop that drops the held swap leaves the event",
                 block.status() & 0xFFFF01F9 == 0x40001)
    check.expect("the stop's CONTROL write keeps only IRQ_OVERFLOW", block.read(CONTROL) == (0b1000, False))
    block.reset_core()
    check.expect("core reset clears the event and IRQ_OVERFLOW",
                 block.status() == 0 and block.read(CONTROL) == (0, False))

    print("registers")
    block.reset_core()
    check.expect("CONFIG reset", block.read(CONFIG) == (CONFIG_RESET, False))
    check.expect("CONFIG reserved bits", block.write(CONFIG, WORD_MASK_32) == (None, False)
                 and block.read(CONFIG)[0] == CONFIG_MASK)
    check.expect("PARAMETERS as built", block.read(PARAMETERS) == (0x10B06, False))
    check.expect("PARAMETERS at four taps a pass", AutonoePre(4).read(PARAMETERS) == (0x11004, False))
    check.expect("unmapped read", block.read(0x010)[1])
    check.expect("tap write refused", block.write(0x804, 0)[1])
    check.expect("PARAMETERS write ignored", block.write(PARAMETERS, 0) == (None, False)
                 and block.read(PARAMETERS)[0] == 0x10B06)
    block.write(CONTROL, 1)
    check.expect("CONFIG write while busy refused", block.write(CONFIG, 0)[1]
                 and block.read(CONFIG)[0] == CONFIG_MASK)

    print(f"{check.passed} passed, {check.failed} failed")
    return check.failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
