# ----------------------------------------------------------------------------
# test_imdc_model.py
# Self-checks of the reference model
# ----------------------------------------------------------------------------
import cmath
import math
import random

import pytest

import imdc_model as m


# -- Helpers -----------------------------------------------------------------

def noise_block(seed, amplitude):
    rng = random.Random(seed)
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(m.POINTS)]


def tone_block(rng, bins, amplitude):
    phases = [rng.uniform(0, 2 * math.pi) for _ in bins]
    block = []
    for n in range(m.POINTS):
        value = sum(cmath.exp(1j * (2 * math.pi * k * n / m.POINTS + p)) for k, p in zip(bins, phases))
        block.append((round(amplitude * value.real), round(amplitude * value.imag)))
    return block


def dft(block, sign=-1):
    turn = [cmath.exp(sign * 2j * math.pi * i / m.POINTS) for i in range(m.POINTS)]
    samples = [complex(i, q) for i, q in block]
    return [sum(x * turn[k * n % m.POINTS] for n, x in enumerate(samples)) / m.POINTS
            for k in range(m.POINTS)]


def check_close(bins, expected, tolerance):
    worst = max(max(abs(b[0] - e.real), abs(b[1] - e.imag)) for b, e in zip(bins, expected))
    assert worst <= tolerance, f"worst error {worst:.2f} LSB"


def check_equal_within(bins, expected, tolerance):
    worst = max(max(abs(b[0] - e[0]), abs(b[1] - e[1])) for b, e in zip(bins, expected))
    assert worst <= tolerance, f"worst error {worst} LSB"


EMPTY_FIRST = [511] * m.TERMS
EMPTY_LAST = [0] * m.TERMS


# -- Rounding and tables -----------------------------------------------------

def test_round_half_even():
    cases = [(3, 1, 2), (1, 1, 0), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
             (7, 2, 2), (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (32769, 16, 1), (32768, 16, 0)]
    for x, s, expected in cases:
        assert m.rhe(x, s) == expected, (x, s)


def test_saturation_limits():
    assert m.sat16(40000) == 32767 and m.sat16(-40000) == -32768
    assert m.sat18(1 << 20) == 131071 and m.sat18(-(1 << 20)) == -131072
    assert m.sat32s(1 << 31) == (1 << 31) - 1 and m.sat32s(-(1 << 32)) == -(1 << 31)
    assert m.sat32u(-1) == 0 and m.sat32u(1 << 32) == (1 << 32) - 1


def test_tables():
    assert m.T[0] == 0 and m.T[64] == 23170 and m.T[128] == 32767
    assert m.twiddle(0) == (32767, 0)
    assert m.twiddle(64) == (23170, -23170)
    assert m.twiddle(128) == (0, -32767)
    assert m.fine_table(0) == (32767, 0)
    for k in range(256):
        w = m.twiddle(k)
        ideal = 32768 * cmath.exp(-2j * math.pi * k / 512)
        assert abs(w[0] - ideal.real) <= 1 and abs(w[1] - ideal.imag) <= 1


# -- FFT ---------------------------------------------------------------------

def test_fft_matches_dft():
    for seed in (1, 2):
        block = noise_block(seed, 16000)
        check_close(m.fft(block), dft(block), 3.0)


def test_wrong_reference_is_detected():
    block = noise_block(3, 16000)
    with pytest.raises(AssertionError):
        check_close(m.fft(block), dft(block, sign=+1), 3.0)


def test_full_scale_difference():
    total, product = m.butterfly((32767, 0), (-32768, 0), 0)
    assert total == (0, 0)
    assert product == (32767, 0)

    wrapped = m.signed(32767 - -32768, 16)
    assert m.sat16(m.rhe(wrapped * 32767, 16)) == 0


def test_fft_single_tone():
    block = [(16384, 0)] * m.POINTS
    bins = m.fft(block)
    assert bins[0][0] >= 16380
    assert all(abs(i) <= 1 and abs(q) <= 1 for i, q in bins[1:])


# -- Spectral pass -----------------------------------------------------------

def test_rotation_by_one_sample():
    block = noise_block(4, 16000)
    delayed = [block[n - 1] for n in range(m.POINTS)]
    advanced = [block[(n + 1) % m.POINTS] for n in range(m.POINTS)]
    spectrum = m.fft(block)
    check_equal_within(m.rotate(spectrum, 64), m.fft(delayed), 4)
    check_equal_within(m.rotate(spectrum, -64), m.fft(advanced), 4)


def test_rotation_factor_accuracy():
    for delay in (1, 17, -5, 63, -64):
        for k in range(0, m.POINTS, 7):
            k_signed = k if k < 256 else k - m.POINTS
            ideal = 32768 * cmath.exp(-2j * math.pi * k_signed * delay / 32768)
            r_re, r_im = m.rotation(k, delay)
            assert abs(r_re - ideal.real) <= 2 and abs(r_im - ideal.imag) <= 2, (k, delay)


def test_rotation_zero_delay_gain():
    assert all(m.rotation(k, 0) == (32766, 0) for k in range(m.POINTS))


def test_window_single_bin():
    for k0 in (0, 100, 511):
        bins = [(0, 0)] * m.POINTS
        bins[k0] = (1000, -600)
        out = m.window(bins)
        assert out[k0] == (500, -300)
        assert out[(k0 - 1) % m.POINTS] == (-250, 150)
        assert out[(k0 + 1) % m.POINTS] == (-250, 150)
        assert sum(1 for value in out if value != (0, 0)) == 3


def test_window_reaches_negative_full_scale():
    bins = [(32767, 32767), (-32768, -32768), (32767, 32767)] + [(0, 0)] * (m.POINTS - 3)
    assert m.window(bins)[1] == (-32768, -32768)
    assert m.window([(-32768, 0), (32767, 0), (-32768, 0)] + [(0, 0)] * (m.POINTS - 3))[1][0] == 32767


# -- Ranges ------------------------------------------------------------------

def test_cross_range():
    extremes = (-32768, -32767, 32767, 0)
    for o_re in extremes:
        for o_im in extremes:
            for r_re in extremes:
                for r_im in extremes:
                    c_re, c_im, po, pr = m.cross([(o_re, o_im)], [(r_re, r_im)])[0]
                    if (o_re, o_im, r_re, r_im) == (-32768,) * 4:
                        assert c_re == 1 << 31
                    else:
                        assert -(1 << 31) <= c_re < 1 << 31
                    assert -(1 << 31) <= c_im < 1 << 31
                    assert 0 <= po <= 1 << 31 and 0 <= pr <= 1 << 31


def test_shifted_terms_fit():
    worst = m.cross([(-32768, -32768)], [(-32768, -32768)])[0]
    least = m.cross([(32767, -32768)], [(-32768, 32767)])[0]
    for log2_count in range(1, 7):
        fields, saturated = m.average([[worst], [least]], log2_count)
        assert not saturated
        for term in (worst, least):
            shifted = [v >> log2_count for v in term]
            assert -(1 << 31) <= shifted[0] < 1 << 31 and -(1 << 31) <= shifted[1] < 1 << 31
            assert 0 <= shifted[2] < 1 << 32 and 0 <= shifted[3] < 1 << 32


def test_term_sums_fit_42_bits():
    limit = 1 << 41
    for c in (-(1 << 31), (1 << 31) - 1):
        fields = [(c, c, (1 << 32) - 1, (1 << 32) - 1)] * m.POINTS
        sums = m.term_accumulate(fields, 1, [0] * 8, [511] * 8, EMPTY_FIRST, EMPTY_LAST)
        assert all(-limit <= value < limit for value in sums[0])


def test_average_saturates():
    big = [((1 << 31) - 1, -(1 << 31), (1 << 32) - 1, 0)] * m.POINTS
    fields, saturated = m.average([big, big, big], 1)
    assert saturated
    assert fields[0] == ((1 << 31) - 1, -(1 << 31), (1 << 32) - 1, 0)
    single, saturated = m.average([big], 1)
    assert not saturated and single[0] == (big[0][0] >> 1, big[0][1] >> 1, big[0][2] >> 1, 0)


# -- Term accumulate and Newton ----------------------------------------------

def test_term_priority_and_empty_range():
    fields = [(k, -k, 1, 2) for k in range(m.POINTS)]
    first = [10, 5, 300, 0, 0, 0, 0, 0]
    last = [20, 30, 200, 0, 0, 0, 0, 0]
    sums = m.term_accumulate(fields, 0b0111, first, last, EMPTY_FIRST, EMPTY_LAST)
    assert sums[0] == (sum(range(10, 21)), -sum(range(10, 21)), 11, 22)
    assert sums[1] == (sum(range(5, 31)) - sum(range(10, 21)), -(sum(range(5, 31)) - sum(range(10, 21))), 15, 30)
    assert sums[2] == (0, 0, 0, 0)
    assert m.term_accumulate(fields, 0b0110, first, last, EMPTY_FIRST, EMPTY_LAST)[1][3] == 52


def test_second_range():
    fields = [(k, -k, 1, 2) for k in range(m.POINTS)]
    first = [100, 50, 0, 1, 0, 0, 0, 0]
    last = [110, 60, 0, 0, 0, 0, 0, 0]
    first2 = [400, 105, 70, 200, 511, 511, 511, 511]
    last2 = [410, 120, 80, 100, 0, 0, 0, 0]
    sums = m.term_accumulate(fields, 0b1011, first, last, first2, last2)

    # Term 0 sums both sidebands and nothing between them.
    both = list(range(100, 111)) + list(range(400, 411))
    assert sums[0] == (sum(both), -sum(both), 22, 44)

    # Bins 105 to 110 of term 1's second range belong to term 0.
    upper = list(range(50, 61)) + list(range(111, 121))
    assert sums[1] == (sum(upper), -sum(upper), 21, 42)

    # Term 2 is disabled, and term 3 has two empty ranges.
    assert sums[2] == (0, 0, 0, 0)
    assert sums[3] == (0, 0, 0, 0)

    assert m.term_of_bin(405, 0b1011, first, last, first2, last2) == 0
    assert m.term_of_bin(108, 0b1010, first, last, first2, last2) == 1
    assert m.term_of_bin(75, 0b1011, first, last, first2, last2) is None
    assert m.term_of_bin(75, 0b0111, first, last, first2, last2) == 2


def test_second_range_lower_term_wins():
    fields = [(1, 0, 0, k) for k in range(m.POINTS)]
    first = [300, 20, 0, 0, 0, 0, 0, 0]
    last = [310, 40, 0, 0, 0, 0, 0, 0]
    first2 = [30, 305, 511, 511, 511, 511, 511, 511]
    last2 = [35, 320, 0, 0, 0, 0, 0, 0]
    sums = m.term_accumulate(fields, 0b11, first, last, first2, last2)
    assert sums[0] == (17, 0, 0, sum(range(300, 311)) + sum(range(30, 36)))
    assert sums[1] == (25, 0, 0, sum(range(20, 30)) + sum(range(36, 41)) + sum(range(311, 321)))
    assert m.term_of_bin(0, 0xFF, [511] * 8, [0] * 8, EMPTY_FIRST, EMPTY_LAST) is None


def test_newton_rules():
    coefs = [(1000, -1000), (5, 5), (131000, 0), (0, 0), (7, 7), (0, 0), (0, 0), (0, 0)]
    terms = [(-3, 3, 0, 65536 * 2), (1, 1, 0, 0), (-(1 << 30), 0, 0, 1), (0, 0, 0, 0),
             (1, 1, 0, 1), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
    new, pr_zero, saturated = m.newton(coefs, terms, 0b00000111)
    assert new[0] == (1001, -1001)
    assert new[1] == (5, 5) and pr_zero[1]
    assert new[2] == (131071, 0) and saturated[2]
    assert new[3] == (0, 0) and not pr_zero[3]
    assert new[4] == (7, 7)
    assert not saturated[0] and not pr_zero[0]


def closed_loop_pairs(rng, target, coefs, count):
    pairs = []
    for _ in range(count):
        basis = [tone_block(rng, (37,), 28000)] + [[(0, 0)] * m.POINTS] * 7
        c_re, c_im = target
        error = [(-m.rhe(c_re * b_re - c_im * b_im, 16), -m.rhe(c_re * b_im + c_im * b_re, 16))
                 for b_re, b_im in basis[0]]
        pairs.append((m.reference_block(basis), m.predistorter(basis, error, coefs)))
    return pairs


# The tolerance is 3 LSB, not 1. Bin rounding of about 0.5 LSB rms on a full-scale
# tone gives 1.4 LSB rms in q at a count of 2, and truncation plus the 32766/32768
# rotator gain at D = 0 pull every step about 1 LSB toward zero.
def test_newton_converges_in_one_update():
    target = (9000, -5000)
    engine = m.Engine()
    engine.configure(count_log2=1, delay=0, term_en=0b1, ranges=[(35, 39)])
    engine.set_enable(1)
    rng = random.Random(11)

    for update in range(2):
        result = engine.run_average(closed_loop_pairs(rng, target, engine.coefs, 2))
        assert abs(result.coefs[0][0] - target[0]) <= 3
        assert abs(result.coefs[0][1] - target[1]) <= 3
        assert result.coefs[1:] == [(0, 0)] * 7


# Each tone is at half scale and only one pair is measured, so bin rounding alone
# gives about 4 LSB rms in q.
def test_two_terms_stay_apart():
    rng = random.Random(12)
    targets = [(6000, 2000), (-4000, 7000)]
    basis = [tone_block(rng, (40,), 14000), tone_block(rng, (-171,), 14000)] + [[(0, 0)] * m.POINTS] * 6
    error = [(0, 0)] * m.POINTS
    for (c_re, c_im), b in zip(targets, basis):
        error = [(e[0] - m.rhe(c_re * x[0] - c_im * x[1], 16), e[1] - m.rhe(c_re * x[1] + c_im * x[0], 16))
                 for e, x in zip(error, b)]
    observation = m.predistorter(basis, error, [(0, 0)] * 8)
    terms = m.process_pair(m.reference_block(basis), observation, 0)
    fields, _ = m.average([terms, terms], 1)
    sums = m.term_accumulate(fields, 0b11, [38, 338] + [0] * 6, [42, 344] + [0] * 6, EMPTY_FIRST, EMPTY_LAST)
    coefs, pr_zero, _ = m.newton([(0, 0)] * 8, sums, 0b11)
    assert not any(pr_zero)
    for t in range(2):
        assert abs(coefs[t][0] - targets[t][0]) <= 12 and abs(coefs[t][1] - targets[t][1]) <= 12


# -- Port formats ------------------------------------------------------------

def test_beats_round_trip():
    block = noise_block(5, 32768)
    beats = m.beats_from_block(block)
    assert len(beats) == 256 and all(0 <= b < 1 << 64 for b in beats)
    assert m.block_from_beats(beats) == block
    assert m.beats_from_block([(1, -1), (-32768, 2)] * 256)[0] == 0x0002_8000_FFFF_0001


def test_coef_word():
    assert m.coef_word(1, -1) == (0x3FFFF << 18) | 1
    assert m.coef_word(-131072, 131071) == (0x1FFFF << 18) | 0x20000


# -- Engine ------------------------------------------------------------------

def test_register_defaults_and_rules():
    engine = m.Engine()
    assert engine.read(m.ADDR_ID) == 0x494D4443
    assert engine.read(m.ADDR_COUNT) == 1 and engine.read(m.ADDR_SETTLE) == 256
    engine.write(m.ADDR_COUNT, 0)
    assert engine.read(m.ADDR_COUNT) == 1
    engine.write(m.ADDR_COUNT, 7)
    assert engine.read(m.ADDR_COUNT) == 6
    engine.write(m.ADDR_INIT + 4, 0x20000)
    assert engine.read(m.ADDR_INIT + 4) == 0xFFFE0000
    engine.write(m.ADDR_SETTLE, 0x12345678, strobe=0b0001)
    assert engine.read(m.ADDR_SETTLE) == 0x178
    engine.write(m.ADDR_CMD, m.CMD_COMMIT, strobe=0b0010)
    assert engine.committed.count_log2 == 1
    assert engine.read(m.ADDR_CMD) == 0 and engine.read(0x800) == 0


def test_second_range_registers():
    engine = m.Engine()
    assert [engine.read(m.ADDR_RANGE2 + 4 * t) for t in range(m.TERMS)] == [0x1FF] * m.TERMS
    assert engine.read(m.ADDR_RANGE + 4) == 0
    engine.write(m.ADDR_RANGE2 + 28, 0xFFFFFFFF, strobe=0b1100)
    assert engine.read(m.ADDR_RANGE2 + 28) == 0x01FF01FF
    engine.configure(term_en=1, ranges=[(0, 0)], ranges2=[(7, 9)])
    assert engine.committed.first2(0) == 7 and engine.committed.last2(0) == 9
    assert engine.read(m.ADDR_RANGE2) == 0x00090007
    assert engine.read(0x0CC) == 0 and engine.read(0x0F0) == 0
    engine.axil_reset()
    assert engine.read(m.ADDR_RANGE2) == 0x1FF


def test_flags_write_one_to_clear():
    engine = m.Engine()
    engine.pr_zero = [True] * m.TERMS
    engine.coef_saturated = [True] * m.TERMS
    engine.avg_saturated = True
    engine.write(m.ADDR_FLAGS, 0xFFFF0081, strobe=0b1101)
    assert engine.read(m.ADDR_FLAGS) == 0x0FF7E
    engine.write(m.ADDR_FLAGS, 0xFFFFFFFF, strobe=0b0000)
    assert engine.read(m.ADDR_FLAGS) == 0x0FF7E
    engine.write(m.ADDR_FLAGS, 0x0000FF00, strobe=0b0010)
    assert engine.read(m.ADDR_FLAGS) == 0x0007E
    assert engine.read(m.ADDR_COUNT) == 1 and engine.read(m.ADDR_STATUS) == 0


def test_flags_write_keeps_the_average():
    engine = m.Engine()
    engine.configure(count_log2=1, term_en=1, ranges=[(0, 511)])
    engine.set_enable(1)
    block = noise_block(8, 8000)
    assert engine.run_average([(block, block)]) is None
    engine.avg_saturated = True
    engine.write(m.ADDR_FLAGS, 1 << 16)
    assert engine.read(m.ADDR_FLAGS) == 0 and engine.pair == 1
    assert engine.run_average([(block, block)]) is not None
    assert engine.read(m.ADDR_UPDATE_COUNT) == 1


def test_load_and_send_sequence():
    engine = m.Engine()
    engine.load([(3, -4)] + [(0, 0)] * 7)
    assert engine.coefs[0] == (3, -4) and engine.events == []
    engine.configure(count_log2=1, term_en=1, settle=100, ranges=[(0, 511)])
    engine.set_enable(1)
    assert engine.events == [("send", [m.coef_word(3, -4)] + [0] * 7), ("settle", 100)]

    block = noise_block(6, 8000)
    engine.load([(9, 9)] * 8)
    assert engine.load_pending() and engine.coefs[0] == (3, -4)
    assert engine.run_average([(block, block)]) is None
    result = engine.run_average([(block, block)])
    assert result.coefs[0] != (3, -4)
    assert engine.events[2] == ("send", [m.coef_word(i, q) for i, q in result.coefs])
    assert engine.coefs == [(9, 9)] * 8 and not engine.load_pending()
    assert [kind for kind, _ in engine.events] == ["send", "settle"] * 3
    assert engine.read(m.ADDR_PAIR_COUNT) == 2
    assert engine.read(m.ADDR_UPDATE_COUNT) == 1
    assert engine.read(m.ADDR_PASS_COUNT) == 2


def test_term_readback_latches_high_bits():
    engine = m.Engine()
    engine.terms[1] = (-(1 << 40) + 5, 0, 0, 0)
    low = engine.read(m.ADDR_TERM + 8 * 4)
    engine.terms[1] = (0, 0, 0, 0)
    high = engine.read(m.ADDR_TERM + 8 * 4 + 4)
    assert low == 5 and high == 0xFFFFFF00


def test_single_resets_issue_no_command():
    engine = m.Engine()
    engine.load([(1, 1)] * 8)
    engine.axil_reset()
    assert engine.coefs == [(1, 1)] * 8 and not engine.load_pending()
    engine.load([(2, 2)] * 8)
    engine.core_reset()
    assert engine.coefs == [(0, 0)] * 8 and not engine.load_pending()


def test_enable_drop_abandons_average():
    engine = m.Engine()
    engine.configure(count_log2=2, term_en=1, ranges=[(0, 511)])
    engine.set_enable(1)
    block = noise_block(7, 8000)
    assert engine.run_average([(block, block)] * 3) is None
    engine.set_enable(0)
    engine.set_enable(1)
    assert engine.run_average([(block, block)] * 3) is None
    assert engine.run_average([(block, block)]) is not None
    assert engine.read(m.ADDR_PAIR_COUNT) == 7 and engine.read(m.ADDR_UPDATE_COUNT) == 1
