# ----------------------------------------------------------------------------
# imdc_model.py
# Bit-exact reference model of the calibration engine
# ----------------------------------------------------------------------------
import math
from dataclasses import dataclass, field, replace

POINTS   = 512
STAGES   = 9
TERMS    = 8
COEF_F   = 16
ID_VALUE = 0x494D4443


# -- Rounding and saturation -------------------------------------------------

def rhe(x, s):
    if s == 0:
        return x
    f = x >> s
    r = x - (f << s)
    half = 1 << (s - 1)
    if r > half or (r == half and f & 1):
        f += 1
    return f


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def sat16(x):
    return clamp(x, -32768, 32767)


def sat18(x):
    return clamp(x, -131072, 131071)


def sat32s(x):
    return clamp(x, -(1 << 31), (1 << 31) - 1)


def sat32u(x):
    return clamp(x, 0, (1 << 32) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -- Twiddle and sine tables -------------------------------------------------

T = [min(32767, math.floor(32768 * math.sin(2 * math.pi * i / 512) + 0.5)) for i in range(129)]


def twiddle(k):
    if k <= 128:
        return T[128 - k], -T[k]
    return -T[k - 128], -T[256 - k]


W_RE = [twiddle(k)[0] for k in range(256)]
W_IM = [twiddle(k)[1] for k in range(256)]

FINE_COS = [min(32767, math.floor(32768 * math.cos(2 * math.pi * f / 32768) + 0.5)) for f in range(64)]
FINE_SIN = [math.floor(32768 * math.sin(2 * math.pi * f / 32768) + 0.5) for f in range(64)]


def fine_table(f):
    return FINE_COS[f], FINE_SIN[f]


# -- FFT ---------------------------------------------------------------------

BITREV = [int(format(n, "09b")[::-1], 2) for n in range(POINTS)]


def butterfly(a, b, k):
    a_re, a_im = a
    b_re, b_im = b
    d_re = a_re - b_re
    d_im = a_im - b_im
    w_re = W_RE[k]
    w_im = W_IM[k]
    total = (sat16(rhe(a_re + b_re, 1)), sat16(rhe(a_im + b_im, 1)))
    product = (sat16(rhe(d_re * w_re - d_im * w_im, 16)),
               sat16(rhe(d_re * w_im + d_im * w_re, 16)))
    return total, product


def fft(block):
    x = [(int(i), int(q)) for i, q in block]

    for stage in range(STAGES):
        span = 256 >> stage
        for n in range(POINTS):
            if n & span:
                continue
            k = (n & (span - 1)) << stage
            x[n], x[n + span] = butterfly(x[n], x[n + span], k)

    return [x[BITREV[k]] for k in range(POINTS)]


# -- Spectral pass -----------------------------------------------------------

def coarse_factor(coarse):
    if coarse < 256:
        return W_RE[coarse], W_IM[coarse]
    return -W_RE[coarse - 256], -W_IM[coarse - 256]


def rotation(k, delay):
    k_signed = k if k < 256 else k - POINTS
    phase = (k_signed * delay) % 32768
    wc_re, wc_im = coarse_factor(phase >> 6)
    cf = FINE_COS[phase & 63]
    sf = FINE_SIN[phase & 63]
    return (sat16(rhe(wc_re * cf + wc_im * sf, 15)),
            sat16(rhe(wc_im * cf - wc_re * sf, 15)))


def rotate(bins, delay):
    out = []
    for k, (x_re, x_im) in enumerate(bins):
        r_re, r_im = rotation(k, delay)
        out.append((sat16(rhe(x_re * r_re - x_im * r_im, 15)),
                    sat16(rhe(x_re * r_im + x_im * r_re, 15))))
    return out


def window(bins):
    out = []
    for k in range(POINTS):
        before = bins[k - 1]
        after = bins[(k + 1) % POINTS]
        out.append(tuple(sat16(rhe(2 * bins[k][c] - before[c] - after[c], 2)) for c in (0, 1)))
    return out


def cross(yo, yr):
    out = []
    for (o_re, o_im), (r_re, r_im) in zip(yo, yr):
        out.append((o_re * r_re + o_im * r_im,
                    o_im * r_re - o_re * r_im,
                    o_re * o_re + o_im * o_im,
                    r_re * r_re + r_im * r_im))
    return out


def process_pair(ref_block, obs_block, delay):
    yr = window(fft(ref_block))
    yo = window(rotate(fft(obs_block), delay))
    return cross(yo, yr)


# -- Averaging ---------------------------------------------------------------

def accumulate(fields, terms, log2_count, first):
    out = []
    saturated = False
    for old, term in zip(fields, terms):
        shifted = [v >> log2_count for v in term]
        if first:
            out.append(tuple(shifted))
            continue
        new = (sat32s(old[0] + shifted[0]),
               sat32s(old[1] + shifted[1]),
               sat32u(old[2] + shifted[2]),
               sat32u(old[3] + shifted[3]))
        saturated |= new != tuple(a + b for a, b in zip(old, shifted))
        out.append(new)
    return out, saturated


def average(pairs_of_spectra_terms, log2_count):
    fields = [(0, 0, 0, 0)] * POINTS
    saturated = False
    for index, terms in enumerate(pairs_of_spectra_terms):
        fields, hit = accumulate(fields, terms, log2_count, index == 0)
        saturated |= hit
    return fields, saturated


# -- Final pass and Newton step ----------------------------------------------

def enabled(term_en, t):
    if isinstance(term_en, int):
        return bool(term_en >> t & 1)
    return bool(term_en[t])


def term_of_bin(k, term_en, first, last, first2, last2):
    for t in range(TERMS):
        if not enabled(term_en, t):
            continue
        if first[t] <= k <= last[t] or first2[t] <= k <= last2[t]:
            return t
    return None


def term_accumulate(fields, term_en, first, last, first2, last2):
    sums = [[0, 0, 0, 0] for _ in range(TERMS)]
    for k, values in enumerate(fields):
        t = term_of_bin(k, term_en, first, last, first2, last2)
        if t is not None:
            for f in range(4):
                sums[t][f] += values[f]
    return [tuple(s) for s in sums]


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def newton(coefs, terms, term_en):
    new_coefs = list(coefs)
    pr_zero = [False] * TERMS
    coef_saturated = [False] * TERMS

    for t in range(TERMS):
        if not enabled(term_en, t):
            continue
        c_re, c_im, _, pr = terms[t]
        if pr == 0:
            pr_zero[t] = True
            continue
        q_re = divide_toward_zero(c_re << COEF_F, pr)
        q_im = divide_toward_zero(c_im << COEF_F, pr)
        i = coefs[t][0] - q_re
        q = coefs[t][1] - q_im
        new_coefs[t] = (sat18(i), sat18(q))
        coef_saturated[t] = new_coefs[t] != (i, q)

    return new_coefs, pr_zero, coef_saturated


# -- Port formats ------------------------------------------------------------

def sample_word(sample):
    return (sample[0] & 0xFFFF) | (sample[1] & 0xFFFF) << 16


def word_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def beats_from_block(block):
    return [sample_word(block[2 * m]) | sample_word(block[2 * m + 1]) << 32 for m in range(256)]


def block_from_beats(beats):
    block = []
    for beat in beats:
        block.append(word_sample(beat))
        block.append(word_sample(beat >> 32))
    return block


def coef_word(i, q):
    return (q & 0x3FFFF) << 18 | (i & 0x3FFFF)


# -- Closed-loop fixture -----------------------------------------------------

# Predistorter output as the testbench builds it: each term is rounded to
# 16 fractional bits on its own, and only the final sum is saturated.

def reference_block(basis_blocks):
    return [(sat16(sum(b[n][0] for b in basis_blocks)), sat16(sum(b[n][1] for b in basis_blocks)))
            for n in range(POINTS)]


def predistorter(basis_blocks, error_block, coefs):
    out = []
    for n in range(POINTS):
        re, im = error_block[n]
        for (c_re, c_im), basis in zip(coefs, basis_blocks):
            b_re, b_im = basis[n]
            re += rhe(c_re * b_re - c_im * b_im, COEF_F)
            im += rhe(c_re * b_im + c_im * b_re, COEF_F)
        out.append((sat16(re), sat16(im)))
    return out


# -- Engine ------------------------------------------------------------------

STATE_IDLE    = 0
STATE_CAPTURE = 3

ADDR_CTRL         = 0x000
ADDR_CMD          = 0x004
ADDR_STATUS       = 0x008
ADDR_FLAGS        = 0x00C
ADDR_COUNT        = 0x010
ADDR_DELAY        = 0x014
ADDR_TERM_EN      = 0x018
ADDR_SETTLE       = 0x01C
ADDR_RANGE        = 0x020
ADDR_INIT         = 0x040
ADDR_COEF         = 0x080
ADDR_PAIR_COUNT   = 0x0C0
ADDR_UPDATE_COUNT = 0x0C4
ADDR_PASS_COUNT   = 0x0C8
ADDR_RANGE2       = 0x0D0
ADDR_BUILD        = 0x0F8
ADDR_ID           = 0x0FC
ADDR_TERM         = 0x100

CMD_COMMIT = 1
CMD_LOAD   = 2
CMD_CLEAR  = 4

RANGE_EMPTY = 0x000001FF


@dataclass
class Config:
    count_log2: int  = 1
    delay:      int  = 0
    term_en:    int  = 0
    settle:     int  = 256
    ranges:     list = field(default_factory=lambda: [0] * TERMS)
    ranges2:    list = field(default_factory=lambda: [RANGE_EMPTY] * TERMS)

    def first(self, t):
        return self.ranges[t] & 0x1FF

    def last(self, t):
        return self.ranges[t] >> 16 & 0x1FF

    def first2(self, t):
        return self.ranges2[t] & 0x1FF

    def last2(self, t):
        return self.ranges2[t] >> 16 & 0x1FF

    def copy(self):
        return replace(self, ranges=list(self.ranges), ranges2=list(self.ranges2))


@dataclass
class AverageResult:
    fields:         list
    terms:          list
    coefs:          list
    pr_zero:        list
    coef_saturated: list
    avg_saturated:  bool


def merge(old, data, strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << 8 * byte
    return (old & ~mask | data & mask) & 0xFFFFFFFF


class Engine:

    def __init__(self, butterflies=1):
        self.butterflies = butterflies
        self.events = []
        self.idle = True
        self.load_copy = 0
        self.clear_copy = 0
        self.axil_reset()
        self.core_reset()

    # Resets

    def core_reset(self):
        self.idle = True
        self.snapshot = None
        self.pair = 0
        self.coefs = [(0, 0)] * TERMS
        self.fields = [(0, 0, 0, 0)] * POINTS
        self.terms = [(0, 0, 0, 0)] * TERMS
        self.pr_zero = [False] * TERMS
        self.coef_saturated = [False] * TERMS
        self.avg_saturated = False
        self.pair_count = 0
        self.update_count = 0
        self.pass_count = 0
        self.send_pending = True
        self.load_copy = self.load_toggle
        self.clear_copy = self.clear_toggle
        self.service()

    def axil_reset(self):
        self.enable = 0
        self.shadow = Config()
        self.committed = Config()
        self.init = [(0, 0)] * TERMS
        self.high_latch = 0
        self.load_toggle = self.load_copy
        self.clear_toggle = self.clear_copy
        self.service()

    # Register file

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        shadow = self.shadow

        if address == ADDR_CTRL:
            self.enable = merge(self.enable, data, strobe) & 1
        elif address == ADDR_CMD:
            command = data & 7 if strobe & 1 else 0
            if command & CMD_COMMIT:
                self.committed = shadow.copy()
            if command & CMD_LOAD:
                self.load_toggle ^= 1
            if command & CMD_CLEAR:
                self.clear_toggle ^= 1
        elif address == ADDR_FLAGS:
            selected = merge(0, data, strobe)
            self.pr_zero = [flag and not selected >> t & 1 for t, flag in enumerate(self.pr_zero)]
            self.coef_saturated = [flag and not selected >> (8 + t) & 1 for t, flag in enumerate(self.coef_saturated)]
            self.avg_saturated = self.avg_saturated and not selected >> 16 & 1
        elif address == ADDR_COUNT:
            shadow.count_log2 = clamp(merge(shadow.count_log2, data, strobe) & 7, 1, 6)
        elif address == ADDR_DELAY:
            shadow.delay = merge(shadow.delay, data, strobe) & 0x7F
        elif address == ADDR_TERM_EN:
            shadow.term_en = merge(shadow.term_en, data, strobe) & 0xFF
        elif address == ADDR_SETTLE:
            shadow.settle = merge(shadow.settle, data, strobe) & 0xFFFFF
        elif ADDR_RANGE <= address < ADDR_INIT:
            t = (address - ADDR_RANGE) >> 2
            shadow.ranges[t] = merge(shadow.ranges[t], data, strobe) & 0x01FF01FF
        elif ADDR_RANGE2 <= address < ADDR_RANGE2 + 4 * TERMS:
            t = (address - ADDR_RANGE2) >> 2
            shadow.ranges2[t] = merge(shadow.ranges2[t], data, strobe) & 0x01FF01FF
        elif ADDR_INIT <= address < ADDR_COEF:
            t = (address - ADDR_INIT) >> 3
            part = address >> 2 & 1
            pair = list(self.init[t])
            pair[part] = merge(pair[part] & 0x3FFFF, data, strobe) & 0x3FFFF
            self.init[t] = tuple(pair)

        self.service()

    def read(self, address):
        address &= 0xFFC
        shadow = self.shadow

        if address == ADDR_CTRL:
            return self.enable
        if address == ADDR_STATUS:
            return self.state() | self.load_pending() << 8 | self.clear_pending() << 9
        if address == ADDR_FLAGS:
            return self.flags()
        if address == ADDR_COUNT:
            return shadow.count_log2
        if address == ADDR_DELAY:
            return shadow.delay
        if address == ADDR_TERM_EN:
            return shadow.term_en
        if address == ADDR_SETTLE:
            return shadow.settle
        if ADDR_RANGE <= address < ADDR_INIT:
            return shadow.ranges[(address - ADDR_RANGE) >> 2]
        if ADDR_INIT <= address < ADDR_COEF:
            value = self.init[(address - ADDR_INIT) >> 3][address >> 2 & 1]
            return signed(value, 18) & 0xFFFFFFFF
        if ADDR_COEF <= address < ADDR_PAIR_COUNT:
            return self.coefs[(address - ADDR_COEF) >> 3][address >> 2 & 1] & 0xFFFFFFFF
        if address == ADDR_PAIR_COUNT:
            return self.pair_count
        if address == ADDR_UPDATE_COUNT:
            return self.update_count
        if address == ADDR_PASS_COUNT:
            return self.pass_count
        if ADDR_RANGE2 <= address < ADDR_RANGE2 + 4 * TERMS:
            return shadow.ranges2[(address - ADDR_RANGE2) >> 2]
        if address == ADDR_BUILD:
            return self.butterflies
        if address == ADDR_ID:
            return ID_VALUE
        if ADDR_TERM <= address < ADDR_TERM + 0x100:
            index = (address - ADDR_TERM) >> 3
            value = self.terms[index >> 2][index & 3] & ((1 << 42) - 1)
            if address & 4:
                return signed(self.high_latch, 10) & 0xFFFFFFFF
            self.high_latch = value >> 32
            return value & 0xFFFFFFFF
        return 0

    def state(self):
        return STATE_IDLE if self.idle else STATE_CAPTURE

    def load_pending(self):
        return int(self.load_toggle != self.load_copy)

    def clear_pending(self):
        return int(self.clear_toggle != self.clear_copy)

    def flags(self):
        word = 0
        for t in range(TERMS):
            word |= self.pr_zero[t] << t | self.coef_saturated[t] << (8 + t)
        return word | self.avg_saturated << 16

    # Register helpers

    def configure(self, count_log2=None, delay=None, term_en=None, settle=None, ranges=None, ranges2=None):
        if count_log2 is not None:
            self.write(ADDR_COUNT, count_log2)
        if delay is not None:
            self.write(ADDR_DELAY, delay & 0x7F)
        if term_en is not None:
            self.write(ADDR_TERM_EN, term_en)
        if settle is not None:
            self.write(ADDR_SETTLE, settle)
        for t, (first, last) in enumerate(ranges or []):
            self.write(ADDR_RANGE + 4 * t, first | last << 16)
        for t, (first, last) in enumerate(ranges2 or []):
            self.write(ADDR_RANGE2 + 4 * t, first | last << 16)
        self.write(ADDR_CMD, CMD_COMMIT)

    def load(self, coefs):
        for t, (i, q) in enumerate(coefs):
            self.write(ADDR_INIT + 8 * t, i & 0x3FFFF)
            self.write(ADDR_INIT + 8 * t + 4, q & 0x3FFFF)
        self.write(ADDR_CMD, CMD_LOAD)

    def clear(self):
        self.write(ADDR_CMD, CMD_CLEAR)

    def set_enable(self, on):
        self.write(ADDR_CTRL, int(bool(on)))

    # Engine sequence

    def service(self):
        if self.clear_pending():
            self.pr_zero = [False] * TERMS
            self.coef_saturated = [False] * TERMS
            self.avg_saturated = False
            self.clear_copy = self.clear_toggle

        if not self.idle and not self.enable:
            self.idle = True
            self.snapshot = None
            self.pair = 0

        if self.idle:
            if self.load_pending():
                self.apply_load()
            if self.enable:
                self.idle = False
                if self.send_pending:
                    self.send(newton_update=False)
                self.start()

    def apply_load(self):
        self.coefs = [(signed(i, 18), signed(q, 18)) for i, q in self.init]
        self.load_copy = self.load_toggle
        self.send_pending = True

    def send(self, newton_update):
        self.events.append(("send", [coef_word(i, q) for i, q in self.coefs]))
        self.send_pending = False
        if newton_update:
            self.update_count = (self.update_count + 1) & 0xFFFFFFFF
        self.events.append(("settle", self.committed.settle))

    # The snapshot is taken as soon as the update has been sent. A commit that
    # reaches the engine during its settle wait needs another start() to match.
    def start(self):
        self.snapshot = self.committed.copy()
        self.pair = 0
        self.average_saturated = False

    # A call with fewer pairs than the count leaves the average open, and a later
    # call continues it. Dropping the enable abandons it.
    def run_average(self, pairs):
        if self.idle:
            raise RuntimeError("engine is idle, no capture starts")
        config = self.snapshot
        count = 1 << config.count_log2
        if self.pair + len(pairs) > count:
            raise ValueError("more pairs than the average count")

        for ref_block, obs_block in pairs:
            self.pair_count = (self.pair_count + 1) & 0xFFFFFFFF
            terms = process_pair(ref_block, obs_block, signed(config.delay, 7))
            self.fields, hit = accumulate(self.fields, terms, config.count_log2, self.pair == 0)
            self.average_saturated |= hit
            self.avg_saturated |= hit
            self.pair += 1
        if self.pair < count:
            return None

        # Final pass
        first = [config.first(t) for t in range(TERMS)]
        last = [config.last(t) for t in range(TERMS)]
        first2 = [config.first2(t) for t in range(TERMS)]
        last2 = [config.last2(t) for t in range(TERMS)]
        self.pass_count = (self.pass_count + 1) & 0xFFFFFFFF
        self.terms = term_accumulate(self.fields, config.term_en, first, last, first2, last2)
        self.pass_count = (self.pass_count + 1) & 0xFFFFFFFF

        # Newton step and update
        updated, pr_zero, coef_saturated = newton(self.coefs, self.terms, config.term_en)
        self.coefs = updated
        self.pr_zero = [a or b for a, b in zip(self.pr_zero, pr_zero)]
        self.coef_saturated = [a or b for a, b in zip(self.coef_saturated, coef_saturated)]
        self.send(newton_update=True)

        # Load between averages
        if self.load_pending():
            self.apply_load()
            self.send(newton_update=False)

        result = AverageResult(list(self.fields), list(self.terms), updated,
                               pr_zero, coef_saturated, self.average_saturated)
        self.start()
        return result
