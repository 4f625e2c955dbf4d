#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Stimulus and expected results of the testbench runs
# ============================================================================

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.append(os.path.join(ROOT, "model"))

import imdc_model as model  # noqa: E402

CASES = os.path.join(HERE, "cases")
BANNER = "made by tests/gen_cases.py from the reference model"

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CTRL         = 0x000
CMD          = 0x004
STATUS       = 0x008
FLAGS        = 0x00C
COUNT        = 0x010
DELAY        = 0x014
TERM_EN      = 0x018
SETTLE       = 0x01C
RANGE        = 0x020
INIT         = 0x040
COEF         = 0x080
PAIR_COUNT   = 0x0C0
UPDATE_COUNT = 0x0C4
PASS_COUNT   = 0x0C8
RANGE2       = 0x0D0
BUILD        = 0x0F8
ID           = 0x0FC
TERM         = 0x100

ID_VALUE = 0x494D4443

CMD_COMMIT = 1
CMD_LOAD   = 2
CMD_CLEAR  = 4

STATE_IDLE     = 0
STATE_SETTLE   = 2
STATE_CAPTURE  = 3
STATE_FFT      = 4
STATE_SPECTRAL = 5
STATE_FINAL    = 6
STATE_NEWTON   = 7

MASK32 = 0xFFFFFFFF

# First above last, so an unwritten second range is empty
RANGE2_DEFAULT = (511, 0)

# Block-pair limits in cycles, by the butterfly count that BUILD reports
PAIR_LIMIT_TWO_UNITS = 3400
PAIR_LIMIT_ONE_UNIT  = 5700

# The bench starts the next block this many cycles after a settle wait ends
SETTLE_MARGIN = 64


def init_address(index, quadrature):
    return INIT + 8 * index + 4 * quadrature


def coef_address(index, quadrature):
    return COEF + 8 * index + 4 * quadrature


def term_address(term, field, high):
    return TERM + 8 * (4 * term + field) + 4 * high


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------

def tone_block(tones, noise=0.0, rng=None, advance=0.0):
    """Sum of complex tones (bin, amplitude, phase), quantized to 16 bits."""
    block = []
    for n in range(512):
        real = 0.0
        imag = 0.0
        for frequency, amplitude, phase in tones:
            angle = 2.0 * math.pi * signed_bin_float(frequency) * (n + advance) / 512.0 + phase
            real += amplitude * math.cos(angle)
            imag += amplitude * math.sin(angle)
        if noise:
            real += rng.gauss(0.0, noise)
            imag += rng.gauss(0.0, noise)
        block.append((model.sat16(int(round(real))), model.sat16(int(round(imag)))))
    return block


def signed_bin_float(frequency):
    return frequency if frequency < 256 else frequency - 512


def random_tones(rng, bands, per_band, amplitude, integer=False):
    tones = []
    for first, last in bands:
        for _ in range(per_band):
            if integer:
                frequency = rng.randint(first + 2, last - 2)
            else:
                frequency = rng.uniform(first + 2, last - 2)
            tones.append((frequency, amplitude * rng.uniform(0.4, 1.0), rng.uniform(0, 2 * math.pi)))
    return tones


def square_block(frequency, phase):
    """Full-scale complex square wave: its fundamental reaches 4/pi of full scale."""
    block = []
    for n in range(512):
        angle = 2.0 * math.pi * frequency * n / 512.0 + phase
        block.append((32767 if math.cos(angle) >= 0 else -32768, 32767 if math.sin(angle) >= 0 else -32768))
    return block


def power_carries(power, shift):
    """Bits 19 to 4 of the shifted power all set, so a first-pair sum propagates a carry from bit 4 to bit 20."""
    return (power >> shift) >> 4 & 0xFFFF == 0xFFFF


def carry_tone_block(frequency, shift, delay=None):
    """One tone on an integer bin, tuned so that the bin's windowed power meets power_carries.
    delay None tunes a reference block, otherwise an observation rotated by the delay."""
    top = 1 << (20 + shift)
    low = top - (1 << (4 + shift))
    points = []
    for real in range(math.isqrt(top)):
        imag = math.isqrt(top - 1 - real * real)
        if real * real + imag * imag >= low:
            points.append(complex(real, imag))
    if delay is None:
        factor = 1.0
    else:
        r_re, r_im = model.rotation(frequency, delay)
        factor = complex(r_re, r_im) / 32768.0

    # Steer the tone's complex amplitude onto one lattice point after another.
    # The window halves an isolated bin, so the amplitude moves by twice the miss.
    for target in points:
        amplitude = 2.0 * target / factor
        for _ in range(12):
            block = tone_block([(frequency, abs(amplitude), math.atan2(amplitude.imag, amplitude.real))])
            bins = model.fft(block)
            if delay is not None:
                bins = model.rotate(bins, delay)
            y_re, y_im = model.window(bins)[frequency]
            if power_carries(y_re * y_re + y_im * y_im, shift):
                return block
            amplitude += 2.0 * (target - complex(y_re, y_im)) / factor
    raise SystemExit("no tone found whose power carries across bits 4 to 20")


def gained_tones(tones, bands, gains):
    """Apply a complex gain per band to tones that fall in it."""
    result = []
    for frequency, amplitude, phase in tones:
        gain = complex(1.0, 0.0)
        for (first, last), band_gain in zip(bands, gains):
            if first <= frequency <= last:
                gain = band_gain
        result.append((frequency, amplitude * abs(gain), phase + math.atan2(gain.imag, gain.real)))
    return result


def full_scale_block(rng):
    """Opposite full-scale samples half a block apart, as in the butterfly overflow case."""
    block = [None] * 512
    for n in range(256):
        real = rng.choice((32767, -32768))
        imag = rng.choice((32767, -32768))
        block[n] = (real, imag)
        block[n + 256] = (-1 - real, -1 - imag)
    return block


# ----------------------------------------------------------------------------
# Engine state per branch
# ----------------------------------------------------------------------------

class Branch:
    """Core state that follows one outcome of a timing-dependent choice."""

    def __init__(self):
        self.coefs = [(0, 0)] * 8
        self.port_coefs = [(0, 0)] * 8
        self.flags = 0
        self.terms = [(0, 0, 0, 0)] * 8
        self.updates = []

    def copy(self):
        other = Branch()
        other.coefs = list(self.coefs)
        other.port_coefs = list(self.port_coefs)
        other.flags = self.flags
        other.terms = list(self.terms)
        other.updates = [list(update) for update in self.updates]
        return other


class Config:
    def __init__(self):
        self.count = 1
        self.delay = 0
        self.term_en = 0
        self.settle = 256
        self.ranges = [(0, 0)] * 8
        self.ranges2 = [RANGE2_DEFAULT] * 8

    def copy(self):
        other = Config()
        other.count = self.count
        other.delay = self.delay
        other.term_en = self.term_en
        other.settle = self.settle
        other.ranges = list(self.ranges)
        other.ranges2 = list(self.ranges2)
        return other


# ----------------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.blocks = []
        self.block_index = {}
        self.basis_sets = []
        self.script = []
        self.stream = []
        self.cycles = 20000
        self.pair_cache = {}

        self.enable = 0
        self.shadow = Config()
        self.committed = Config()
        self.init = [(0, 0)] * 8
        self.raw = {}

        self.branches = [Branch()]
        self.send_pending = True
        self.load_pending = False
        self.clear_pending = False
        self.pair_count = 0
        self.update_count = 0
        self.pass_count = 0
        self.update_number = 0
        self.average_number = 0
        self.holds = 0
        self.flow = False

    # script lines
    def emit(self, word, *arguments):
        fields = [word] + ["%x" % (value & ((1 << 64) - 1)) for value in arguments]
        self.script.append(" ".join(fields))

    def timed(self, part, *arguments):
        fields = ["timed", part] + ["%x" % (value & ((1 << 64) - 1)) for value in arguments]
        self.script.append(" ".join(fields))

    # blocks
    def block_id(self, block):
        key = tuple(block)
        if key not in self.block_index:
            self.block_index[key] = len(self.blocks)
            self.blocks.append(model.beats_from_block(block))
        return self.block_index[key]

    def basis_set(self, basis_blocks, error_block):
        self.basis_sets.append((basis_blocks, error_block))
        return len(self.basis_sets) - 1

    # register file
    def write(self, address, data, strobe=0xF, order=0):
        self.emit("write", address, data, strobe, order)
        self.apply_write(address, data, strobe)

    def post(self, address, data, strobe=0xF, order=0):
        self.emit("post", address, data, strobe, order)
        self.apply_write(address, data, strobe)

    def apply_write(self, address, data, strobe):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        old = self.register_value(address)
        merged = (old & ~mask) | (data & mask)
        if address == CTRL:
            self.raw[address] = merged & 1
            self.enable = merged & 1
        elif address == CMD:
            command = data & mask
            if command & CMD_COMMIT:
                self.committed = self.shadow.copy()
            if command & CMD_LOAD:
                self.load_pending = True
            if command & CMD_CLEAR:
                self.clear_pending = True
        elif address == FLAGS:
            for branch in self.branches:
                branch.flags &= ~(data & mask)
        elif address == COUNT:
            if strobe & 1:
                value = merged & 7
                value = min(max(value, 1), 6)
                self.raw[address] = value
                self.shadow.count = value
        elif address == DELAY:
            self.raw[address] = merged & 0x7F
            self.shadow.delay = sign_extend(merged, 7)
        elif address == TERM_EN:
            self.raw[address] = merged & 0xFF
            self.shadow.term_en = merged & 0xFF
        elif address == SETTLE:
            self.raw[address] = merged & 0xFFFFF
            self.shadow.settle = merged & 0xFFFFF
        elif RANGE <= address < RANGE + 32:
            term = (address - RANGE) // 4
            self.raw[address] = merged & 0x01FF01FF
            self.shadow.ranges[term] = (merged & 0x1FF, merged >> 16 & 0x1FF)
        elif RANGE2 <= address < RANGE2 + 32:
            term = (address - RANGE2) // 4
            self.raw[address] = merged & 0x01FF01FF
            self.shadow.ranges2[term] = (merged & 0x1FF, merged >> 16 & 0x1FF)
        elif INIT <= address < INIT + 64:
            index = (address - INIT) // 8
            quadrature = (address - INIT) // 4 % 2
            self.raw[address] = merged & 0x3FFFF
            value = sign_extend(merged, 18)
            pair = list(self.init[index])
            pair[quadrature] = value
            self.init[index] = tuple(pair)

    def register_value(self, address):
        if INIT <= address < INIT + 64:
            return sign_extend(self.raw.get(address, 0), 18) & MASK32
        if address == SETTLE and address not in self.raw:
            return 256
        if address == COUNT and address not in self.raw:
            return 1
        if RANGE2 <= address < RANGE2 + 32 and address not in self.raw:
            return RANGE2_DEFAULT[0] | RANGE2_DEFAULT[1] << 16
        return self.raw.get(address, 0)

    def axil_defaults(self):
        self.load_pending = False
        self.clear_pending = False
        self.raw = {}
        self.enable = 0
        self.shadow = Config()
        self.committed = Config()
        self.init = [(0, 0)] * 8

    def configure(self, count=None, delay=None, term_en=None, ranges=None, ranges2=None, settle=None, commit=True, order=0):
        if count is not None:
            self.write(COUNT, count, order=order)
        if delay is not None:
            self.write(DELAY, delay & 0x7F, order=order)
        if term_en is not None:
            self.write(TERM_EN, term_en, order=order)
        if settle is not None:
            self.write(SETTLE, settle, order=order)
        if ranges is not None:
            for term, (first, last) in enumerate(ranges):
                self.write(RANGE + 4 * term, first | last << 16, order=order)
        if ranges2 is not None:
            for term, (first, last) in enumerate(ranges2):
                self.write(RANGE2 + 4 * term, first | last << 16, order=order)
        if commit:
            self.write(CMD, CMD_COMMIT, order=order)

    def write_init(self, coefs, order=0):
        for index, (real, imag) in enumerate(coefs):
            self.write(init_address(index, 0), real & 0x3FFFF, order=order)
            self.write(init_address(index, 1), imag & 0x3FFFF, order=order)

    # checks
    def check_read(self, address, values, mask=MASK32):
        """values: one per branch."""
        values = [value & MASK32 for value in values]
        if all(value & mask == values[0] & mask for value in values):
            self.emit("read", address, values[0], mask)
        else:
            self.emit("readalt", address, values[0], values[1], mask)

    def read(self, address, value, mask=MASK32):
        self.emit("read", address, value, mask)

    def poll(self, address, value, mask, timeout):
        self.emit("poll", address, value, mask, timeout)

    def poll_state(self, state, timeout=60000):
        self.poll(STATUS, state, 7, timeout)

    def check_registers(self):
        self.read(CTRL, self.enable)
        self.read(COUNT, self.shadow.count)
        self.read(DELAY, self.shadow.delay & 0x7F)
        self.read(TERM_EN, self.shadow.term_en)
        self.read(SETTLE, self.shadow.settle)
        for term in range(8):
            first, last = self.shadow.ranges[term]
            self.read(RANGE + 4 * term, first | last << 16)
        for term in range(8):
            first, last = self.shadow.ranges2[term]
            self.read(RANGE2 + 4 * term, first | last << 16)
        for index in range(8):
            for quadrature in range(2):
                self.read(init_address(index, quadrature), self.init[index][quadrature] & MASK32)

    def check_counters(self):
        self.read(PAIR_COUNT, self.pair_count)
        self.read(UPDATE_COUNT, self.update_count)
        self.read(PASS_COUNT, self.pass_count)
        self.check_read(FLAGS, [branch.flags for branch in self.branches])

    def check_coef_registers(self):
        for index in range(8):
            for quadrature in range(2):
                self.check_read(coef_address(index, quadrature),
                                [branch.coefs[index][quadrature] for branch in self.branches])

    def check_terms(self, fields=range(4)):
        for term in range(8):
            for field in fields:
                values = [branch.terms[term][field] for branch in self.branches]
                self.check_read(term_address(term, field, 0), values)
                self.check_read(term_address(term, field, 1), [value >> 32 for value in values])

    def check_update(self, number):
        self.emit("wait_update", number)
        for index in range(8):
            words = [model.coef_word(*branch.updates[number - 1][index]) for branch in self.branches]
            if all(word == words[0] for word in words):
                self.emit("coef", number, index, words[0])
            else:
                self.emit("coefalt", number, index, words[0], words[1])

    # engine
    def send(self):
        self.update_number += 1
        for branch in self.branches:
            branch.updates.append(list(branch.coefs))
            branch.port_coefs = list(branch.coefs)
        self.send_pending = False
        self.cycles += 200
        return self.update_number

    def settle_wait(self, number):
        if not self.flow:
            self.stream.append(("sync", number, self.committed.settle))
        self.cycles += self.committed.settle + SETTLE_MARGIN + 300

    def apply_load(self):
        for branch in self.branches:
            branch.coefs = list(self.init)
        self.load_pending = False
        self.send_pending = True

    def start(self, order=0):
        """Enable the idle engine; returns the number of the update it sends, if any."""
        self.write(CTRL, 1, order=order)
        number = None
        if self.load_pending:
            self.apply_load()
        if self.send_pending:
            number = self.send()
            self.settle_wait(number)
        return number

    def stop(self):
        self.write(CTRL, 0)

    def clear(self):
        self.write(CMD, CMD_CLEAR)
        self.poll(STATUS, 0, 1 << 9, 20000)
        for branch in self.branches:
            branch.flags = 0
        self.clear_pending = False
        self.read(FLAGS, 0)

    def closed_obs(self, branch, set_index):
        basis_blocks, error_block = self.basis_sets[set_index]
        return model.predistorter(basis_blocks, error_block, branch.port_coefs)

    def pair_entry(self, pair, tag):
        self.cycles += 6000
        if self.flow:
            return None
        kind = pair[0]
        if kind == "block":
            self.stream.append(("block", self.block_id(pair[1]), self.block_id(pair[2]), tag))
        else:
            self.stream.append(("closed", self.block_id(pair[1]), pair[2], tag))
        return len(self.stream) - 1

    def cross(self, branch, pair, delay):
        if pair[0] == "block":
            ref_block, obs_block = pair[1], pair[2]
        else:
            ref_block, obs_block = pair[1], self.closed_obs(branch, pair[2])
        key = (tuple(ref_block), tuple(obs_block), delay)
        if key not in self.pair_cache:
            self.pair_cache[key] = model.process_pair(ref_block, obs_block, delay)
        return self.pair_cache[key]

    def average(self, pairs, hooks=None, configs=None, before_update=None, stop_after=None, abandon_at=None):
        """One average from its start. configs: the configuration each branch snapshots.
        stop_after: enable is cleared during that pair's FFT, so the engine idles after the pair.
        abandon_at: the hook of that pair ends its capture (enable cleared or a reset)."""
        self.average_number += 1
        if configs is None:
            configs = [self.committed.copy() for _ in self.branches]
        crosses = [[] for _ in self.branches]
        for index, pair in enumerate(pairs):
            tag = self.average_number << 8 | index
            entry = self.pair_entry(pair, tag)
            if hooks and index in hooks:
                self.emit("wait_beats", entry, 16, 16)
                hooks[index](entry)
            if abandon_at is not None and index == abandon_at:
                return entry
            for branch, config, cross_list in zip(self.branches, configs, crosses):
                cross_list.append(self.cross(branch, pair, config.delay))
            self.pair_count += 1
            if stop_after is not None and index == stop_after:
                return entry
        assert len(pairs) == 1 << configs[0].count

        for branch, config, cross_list in zip(self.branches, configs, crosses):
            fields, saturated = model.average(cross_list, config.count)
            firsts = [first for first, _ in config.ranges]
            lasts = [last for _, last in config.ranges]
            firsts2 = [first for first, _ in config.ranges2]
            lasts2 = [last for _, last in config.ranges2]
            terms = model.term_accumulate(fields, config.term_en, firsts, lasts, firsts2, lasts2)
            coefs, pr_zero, coef_saturated = model.newton(branch.coefs, terms, config.term_en)
            flags = 0
            for term in range(8):
                if pr_zero[term]:
                    flags |= 1 << term
                if coef_saturated[term]:
                    flags |= 1 << (8 + term)
            if saturated:
                flags |= 1 << 16
            branch.flags |= flags
            branch.terms = list(terms)
            branch.coefs = list(coefs)
        self.pass_count += 1
        if before_update:
            before_update()
        self.pass_count += 1
        self.update_count += 1
        self.cycles += 3000
        numbers = [self.send()]
        if self.load_pending:
            self.settle_wait_only()
            self.apply_load()
            numbers.append(self.send())
        self.settle_wait(numbers[-1])
        return numbers

    def hold(self):
        """Filler without markers until the script releases it."""
        self.holds += 1
        self.stream.append(("sync", 0, self.holds))

    def release(self):
        self.emit("release")

    def settle_wait_only(self):
        self.cycles += self.committed.settle + 300

    def core_reset(self, cycles=12):
        self.emit("core_reset", cycles)
        self.core_reset_state()

    def core_reset_state(self):
        for branch in self.branches:
            branch.coefs = [(0, 0)] * 8
            branch.flags = 0
            branch.terms = [(0, 0, 0, 0)] * 8
        self.pair_count = 0
        self.update_count = 0
        self.pass_count = 0
        self.send_pending = True
        self.load_pending = False
        self.clear_pending = False

    def checks_after(self, numbers, coef_registers=True, terms=True):
        """Everything that can be read back once an update has been sent."""
        if isinstance(numbers, int):
            numbers = [numbers]
        self.check_update(numbers[0])
        self.check_counters()
        for number in numbers[1:]:
            self.check_update(number)
        if coef_registers:
            self.check_coef_registers()
        if terms:
            self.check_terms()

    def finish(self):
        self.emit("updates", self.update_number)
        self.emit("end")

    # files
    def save(self):
        path = os.path.join(CASES, self.name)
        with open(path + ".script", "w") as handle:
            handle.write("# %s\n" % BANNER)
            handle.write("limit %x\n" % (2 * self.cycles + 50000))
            for line in self.script:
                handle.write(line + "\n")
        with open(path + ".stream", "w") as handle:
            handle.write("# %s\n" % BANNER)
            for entry in self.stream:
                handle.write(" ".join([entry[0]] + ["%x" % value for value in entry[1:]]) + "\n")
            handle.write("end\n")
        with open(path + ".blocks", "w") as handle:
            handle.write("// %s\n" % BANNER)
            for beats in self.blocks:
                for beat in beats:
                    handle.write("%016x\n" % beat)
        with open(path + ".basis", "w") as handle:
            handle.write("// %s\n" % BANNER)
            for basis_blocks, error_block in self.basis_sets:
                for block in list(basis_blocks) + [error_block]:
                    for beat in model.beats_from_block(block):
                        handle.write("%016x\n" % beat)
            if not self.basis_sets:
                handle.write("%016x\n" % 0)
        return self.cycles


# ----------------------------------------------------------------------------
# Pair makers
# ----------------------------------------------------------------------------

def open_pair(rng, bands, gains, delay, amplitude=2600, noise=40.0):
    """Reference tones and an observation with per-band gains, advanced by the delay."""
    tones = random_tones(rng, bands, 2, amplitude)
    extra = [(rng.uniform(0, 511), amplitude * 0.3, rng.uniform(0, 2 * math.pi)) for _ in range(3)]
    ref_block = tone_block(tones + extra, noise, rng)
    obs_block = tone_block(gained_tones(tones, bands, gains), noise, rng, advance=delay / 64.0)
    return ("block", ref_block, obs_block)


def random_gains(rng, count, low=0.05, high=0.45):
    return [complex(rng.uniform(low, high) * rng.choice((1, -1)), rng.uniform(-high, high)) for _ in range(count)]


BANDS_SIX = [(20, 60), (75, 130), (140, 200), (300, 350), (380, 440), (455, 500)]
BANDS_FOUR = [(30, 90), (120, 180), (330, 390), (420, 480)]


def ranges_of(bands, total=8):
    ranges = list(bands) + [(0, 0)] * (total - len(bands))
    return ranges[:total]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload():
    run = Run("workload", 101)
    rng = run.rng
    delay = 13
    gains = random_gains(rng, 6, 0.05, 0.2)
    run.configure(count=2, delay=delay, term_en=0x3F, ranges=ranges_of(BANDS_SIX), settle=300)
    run.checks_after(run.start(), terms=False)

    for average in range(4):
        pairs = [open_pair(rng, BANDS_SIX, gains, delay) for _ in range(4)]
        if average == 1:
            def final_pass():
                run.poll_state(STATE_FINAL)
                run.read(PASS_COUNT, run.pass_count)
            numbers = run.average(pairs, before_update=final_pass)
        else:
            numbers = run.average(pairs)
        run.checks_after(numbers)

    run.emit("figure", PAIR_LIMIT_TWO_UNITS, PAIR_LIMIT_ONE_UNIT)
    run.finish()
    return run


def run_handshake():
    run = Run("handshake", 202)
    rng = run.rng
    run.emit("backpressure", 50, 40, 40)
    run.emit("gaps", 25, 35)
    run.emit("order", 3)
    run.emit("background", 1)

    gains = random_gains(rng, 4)
    init = [(rng.randint(-60000, 60000), rng.randint(-60000, 60000)) for _ in range(8)]
    for index, (real, imag) in enumerate(init):
        run.write(init_address(index, 0), real & 0x3FFFF, order=1)
        run.write(init_address(index, 1), imag & 0x3FFFF, order=2)
    run.configure(count=0, delay=-64, term_en=0x0F, ranges=ranges_of(BANDS_FOUR), settle=64)
    run.read(COUNT, 1)
    run.read(DELAY, 0x40)
    run.checks_after(run.start(), terms=False)

    # delay -64, then 63 committed during the first average
    def to_late(entry):
        run.write(DELAY, 0x3F, order=1)
        run.write(CMD, CMD_COMMIT, order=2)
        run.read(DELAY, 0x3F)
    pairs = [open_pair(rng, BANDS_FOUR, gains, -64) for _ in range(2)]
    run.checks_after(run.average(pairs, hooks={1: to_late}))

    # load issued twice mid-average, with INIT rewritten while it waits
    def load(entry):
        run.write(CMD, CMD_LOAD, order=2)
        run.read(STATUS, 1 << 8, 1 << 8)
        run.write(CMD, CMD_LOAD, order=1)
        run.write(init_address(2, 0), rng.randint(-131072, 131071) & 0x3FFFF, order=2)
        run.write(init_address(5, 1), rng.randint(-131072, 131071) & 0x3FFFF, order=1)
        run.read(STATUS, 1 << 8, 1 << 8)
        run.check_coef_registers()
    pairs = [open_pair(rng, BANDS_FOUR, gains, 63) for _ in range(2)]
    numbers = run.average(pairs, hooks={1: load})
    run.checks_after(numbers)

    def widen(entry):
        run.configure(delay=5, term_en=0xFF, ranges=ranges_of(BANDS_FOUR + [(0, 25), (200, 250), (260, 320), (490, 511)]))
    pairs = [open_pair(rng, BANDS_FOUR, gains, 63) for _ in range(2)]
    run.checks_after(run.average(pairs, hooks={1: widen}))

    pairs = [open_pair(rng, BANDS_FOUR, gains, 5) for _ in range(2)]
    run.checks_after(run.average(pairs))

    # a write and a read of one address in flight together
    old = run.register_value(init_address(6, 0))
    run.emit("alt")
    run.post(init_address(6, 0), 0x2468A)
    run.emit("readalt", init_address(6, 0), old, sign_extend(0x2468A, 18) & MASK32, MASK32)
    run.emit("drain", 2000)
    run.emit("alt")
    run.read(init_address(6, 0), sign_extend(0x2468A, 18) & MASK32)
    run.finish()
    return run


def run_limits():
    run = Run("limits", 303)
    rng = run.rng

    # defaults and identity
    run.read(ID, ID_VALUE)
    run.read(STATUS, 0, 0x317)
    run.check_registers()
    run.check_counters()
    run.check_coef_registers()
    run.check_terms(fields=(0, 3))
    for address in (CMD, 0x0CC, 0x0F4, 0x200, 0x7FC, 0xFFC):
        run.read(address, 0)

    # BUILD holds the butterfly count, 1 or 2
    run.read(BUILD, 0, mask=0xFFFFFFFC)

    # field limits, strobes and read-only addresses
    run.write(COUNT, 7)
    run.read(COUNT, 6)
    run.write(COUNT, 0xFFFFFFF8)
    run.read(COUNT, 1)
    run.write(DELAY, 0xFF)
    run.read(DELAY, 0x7F)
    run.write(SETTLE, MASK32)
    run.read(SETTLE, 0xFFFFF)
    run.write(TERM_EN, MASK32)
    run.read(TERM_EN, 0xFF)
    run.write(CTRL, 0xFFFFFFFE)
    run.read(CTRL, 0)
    run.write(init_address(0, 0), 0x20000)
    run.read(init_address(0, 0), 0xFFFE0000)
    run.write(init_address(7, 1), 0x1FFFF)
    run.read(init_address(7, 1), 0x0001FFFF)
    run.write(RANGE + 8, 0xFFFFFFFF, strobe=0x3)
    run.read(RANGE + 8, 0x000001FF)
    run.write(RANGE + 8, 0x01230145, strobe=0x3)
    run.read(RANGE + 8, 0x00000145)
    run.write(RANGE + 8, 0xFFFF00AA, strobe=0xC)
    run.read(RANGE + 8, 0x01FF0145)
    run.write(init_address(3, 1), 0x00ABCDEF, strobe=0x2)
    run.read(init_address(3, 1), 0x0000CD00)
    run.write(CTRL, 1, strobe=0)
    run.read(CTRL, 0)
    run.write(CMD, CMD_LOAD | CMD_CLEAR, strobe=0xE)
    run.read(STATUS, 0)
    for address in (STATUS, FLAGS, coef_address(0, 0), PAIR_COUNT, ID, term_address(0, 0, 0)):
        run.write(address, 0x5A5A5A5A)
    run.read(ID, ID_VALUE)
    run.check_counters()
    run.check_coef_registers()
    run.read(term_address(0, 0, 0), 0)

    # terms: overlap, exact-zero curvature, empty range, saturation both ways,
    # a quotient too large for the divider, edges
    ranges = [(30, 50), (40, 90), (99, 109), (200, 150), (250, 270), (0, 20), (300, 399), (400, 511)]
    init = [(rng.randint(-131072, 131071), rng.randint(-131072, 131071)) for _ in range(8)]
    run.write_init(init)
    run.configure(count=0, delay=0, term_en=0xFF, ranges=ranges, settle=0x100)
    run.check_registers()
    run.checks_after(run.start(), terms=False)

    # (line, reference amplitude, observation gain); a line sits on bin 16 * line
    lines = [(0, 1500, 0.3), (1, 1500, -0.2j), (2, 1500, 0.5), (3, 1200, -0.4), (4, 1500, 0.25 + 0.25j),
             (5, 1000, -0.3j), (16, 800, 8 + 8j), (19, 3, 1000), (22, 3, -1000j),
             (25, 600, -8 - 8j), (28, 600, -8), (31, 100, 0.1)]

    def line_pair():
        ref_tones = []
        obs_tones = []
        for line, amplitude, gain in lines:
            phase = rng.uniform(0, 2 * math.pi)
            gain = complex(gain)
            ref_tones.append((16 * line, amplitude, phase))
            obs_tones.append((16 * line, amplitude * abs(gain), phase + math.atan2(gain.imag, gain.real)))
        return ("block", tone_block(ref_tones), tone_block(obs_tones, 20.0, rng))
    line_one = line_pair()
    line_two = line_pair()
    numbers = run.average([line_one, line_two])
    flags = run.branches[0].flags
    assert flags & 0x0C == 0x0C and flags >> 8 & 0xD0 == 0xD0, "limits: flags %05x" % flags
    assert run.branches[0].terms[6][3] > 0
    run.checks_after(numbers)

    # clear, then a load that waits for the end of the average
    run.clear()
    run.write(CMD, CMD_LOAD)
    run.read(STATUS, 1 << 8, 1 << 8)
    run.check_coef_registers()
    run.poll_state(STATE_FFT)
    run.poll_state(STATE_SPECTRAL)

    def wide(entry):
        run.poll_state(STATE_CAPTURE)
        run.configure(term_en=0xFF, ranges=[(0, 511), (10, 20), (480, 511), (0, 0), (511, 511), (255, 256), (1, 0), (100, 300)])
        run.poll_state(STATE_FFT)
    pairs = [("block", full_scale_block(rng), line_one[1]), ("block", line_two[1], full_scale_block(rng))]

    def final_pass():
        run.poll_state(STATE_FINAL)
        run.poll_state(STATE_NEWTON)
    numbers = run.average(pairs, hooks={1: wide}, before_update=final_pass)
    run.emit("wait_update", numbers[0])
    run.poll_state(STATE_SETTLE)
    run.emit("wait_update", numbers[1])
    run.emit("poll_time", STATUS, STATE_CAPTURE, 7, run.committed.settle - 8, run.committed.settle + 40)
    run.checks_after(numbers)

    # no settle wait, and enable cleared once the final pass has started:
    # the update still goes out, then the engine idles
    def no_settle(entry):
        run.configure(settle=0)

    def late_stop():
        run.poll_state(STATE_FINAL)
        run.stop()
    gains = random_gains(rng, 6)
    pairs = [open_pair(rng, BANDS_SIX, gains, 0) for _ in range(2)]
    numbers = run.average(pairs, hooks={1: no_settle}, before_update=late_stop)
    run.checks_after(numbers)
    run.poll_state(STATE_IDLE)
    run.emit("wait_cycles", 1000)
    run.check_counters()
    run.emit("updates", run.update_number)

    assert run.start() is None

    def load(entry):
        run.write(CMD, CMD_LOAD)
        run.configure(delay=37)
    pairs = [open_pair(rng, BANDS_SIX, gains, 0) for _ in range(2)]
    run.checks_after(run.average(pairs, hooks={1: load}))

    # square waves put bins above full scale into the rotator
    pairs = [("block", square_block(20, 1.1), square_block(20, 0.196)),
             ("block", square_block(-70, 0.4), square_block(-70, 0.982))]
    run.checks_after(run.average(pairs))

    # power fields that carry from bit 4 to bit 20 in the averaging adders
    # The pair goes in twice. A weak second pair would meet the same carry
    # pattern at these bins and flip a wrong bit 20 back.
    shift = run.committed.count
    carry = ("block", carry_tone_block(300, shift), carry_tone_block(100, shift, run.committed.delay))
    run.checks_after(run.average([carry, carry]))
    run.finish()
    return run


def closed_loop_sets(run, count=2):
    rng = run.rng
    bands = [(20 + 60 * term, 56 + 60 * term) for term in range(8)]
    gains = [complex(rng.uniform(0.1, 0.4) * rng.choice((1, -1)), rng.uniform(-0.3, 0.3)) for _ in range(8)]
    target = [(int(round(gain.real * 65536)), int(round(gain.imag * 65536))) for gain in gains]
    sets = []
    for _ in range(count):
        basis_blocks = []
        for first, last in bands:
            tones = random_tones(rng, [(first, last)], 3, 1500, integer=True)
            basis_blocks.append(tone_block(tones))
        zero = [(0, 0)] * 512
        error_block = model.predistorter(basis_blocks, zero, target)
        error_block = [(model.sat16(real + int(round(rng.gauss(0, 3)))), model.sat16(imag + int(round(rng.gauss(0, 3)))))
                       for real, imag in error_block]
        ref_block = model.reference_block(basis_blocks)
        sets.append((run.basis_set(basis_blocks, error_block), ref_block))
    return bands, target, sets


def converged(run, target, number, tolerance):
    """Each coefficient of the update must sit on minus the target gain."""
    for (real, imag), (goal_real, goal_imag) in zip(run.branches[0].updates[number - 1], target):
        if abs(real + goal_real) > tolerance or abs(imag + goal_imag) > tolerance:
            raise SystemExit("closed loop: update %d is %s, target %s" % (number, (real, imag), (-goal_real, -goal_imag)))


def settled(run, number, tolerance):
    before = run.branches[0].updates[number - 2]
    after = run.branches[0].updates[number - 1]
    for (real, imag), (old_real, old_imag) in zip(after, before):
        if abs(real - old_real) > tolerance or abs(imag - old_imag) > tolerance:
            raise SystemExit("closed loop: update %d moved from %s to %s" % (number, before, after))


def run_closed_loop():
    run = Run("closed_loop", 404)
    bands, target, sets = closed_loop_sets(run)

    def pairs_of(count):
        return [("closed", sets[index % 2][1], sets[index % 2][0]) for index in range(count)]

    run.configure(count=7, delay=0, term_en=0xFF, ranges=bands, settle=256)
    run.read(COUNT, 6)
    run.checks_after(run.start(), terms=False)

    # one update at a count of 64 converges
    def shorten(entry):
        run.configure(count=1)
    numbers = run.average(pairs_of(64), hooks={3: shorten})
    converged(run, target, numbers[0], 600)
    run.checks_after(numbers)

    # the next one, at a count of 2, stays put
    numbers = run.average(pairs_of(2))
    settled(run, numbers[0], 120)
    run.checks_after(numbers)

    # core reset alone mid-capture: zeros go out before any capture, then reconvergence
    def reset(entry):
        run.emit("wait_beats", entry, 100, 100)
        run.core_reset(10)
        run.emit("guard", run.update_number + 1)
    run.average(pairs_of(2), abandon_at=1, hooks={1: reset})
    number = run.send()
    run.settle_wait(number)
    run.checks_after(number, terms=False)
    run.check_terms(fields=(0, 3))
    run.check_registers()

    numbers = run.average(pairs_of(2))
    converged(run, target, numbers[0], 600)
    run.checks_after(numbers)
    numbers = run.average(pairs_of(2))
    settled(run, numbers[0], 120)
    run.checks_after(numbers)
    run.finish()
    return run


def run_core_reset():
    run = Run("core_reset", 505)
    rng = run.rng
    gains = random_gains(rng, 5)
    bands = BANDS_SIX[:5]
    init = [(rng.randint(-90000, 90000), rng.randint(-90000, 90000)) for _ in range(8)]
    run.write_init(init)
    run.configure(count=1, delay=20, term_en=0x1F, ranges=ranges_of(bands), settle=256)
    run.write(CMD, CMD_LOAD)
    run.checks_after(run.start(), terms=False)

    pairs = [open_pair(rng, bands, gains, 20) for _ in range(2)]
    run.checks_after(run.average(pairs))

    # core reset alone mid-capture, observation behind the reference, load toggle odd
    run.emit("gaps", 0, 50)

    def reset(entry):
        run.emit("wait_beats", entry, 150, 40)
        run.emit("core_hold", 1)
        run.emit("wait_cycles", 12)
        run.read(STATUS, 1 << 4, 1 << 4)
        run.emit("core_hold", 0)
        run.emit("guard", run.update_number + 1)
        run.emit("gaps", 0, 0)
    pairs = [open_pair(rng, bands, gains, 20) for _ in range(2)]
    run.average(pairs, hooks={1: reset}, abandon_at=1)
    run.core_reset_state()
    number = run.send()
    run.settle_wait(number)
    run.checks_after(number, coef_registers=True, terms=True)
    run.check_registers()

    pairs = [open_pair(rng, bands, gains, 20) for _ in range(2)]
    run.checks_after(run.average(pairs))

    # enable cleared during the FFT: the pair completes, then the engine idles
    def drop(entry):
        run.poll_state(STATE_FFT)
        run.stop()
    pairs = [open_pair(rng, bands, gains, 20) for _ in range(2)]
    run.average(pairs, hooks={1: drop}, stop_after=1)
    run.poll_state(STATE_IDLE)
    run.check_counters()
    run.check_coef_registers()

    # core reset while idle: zeros read back at once
    run.core_reset(10)
    run.check_coef_registers()
    run.check_terms()
    run.check_counters()

    # a load written during the core reset waits for its end, then applies
    init = [(rng.randint(-90000, 90000), rng.randint(-90000, 90000)) for _ in range(8)]
    run.write_init(init)
    run.emit("core_hold", 1)
    run.emit("wait_cycles", 16)
    run.post(CMD, CMD_LOAD)
    run.emit("wait_cycles", 60)
    run.emit("posted", 1)
    run.emit("core_hold", 0)
    run.emit("drain", 40)
    run.poll(STATUS, 0, 1 << 8, 2000)
    run.apply_load()
    run.check_coef_registers()
    run.read(STATUS, STATE_IDLE)

    number = run.start()
    run.checks_after(number, terms=False)
    pairs = [open_pair(rng, bands, gains, 20) for _ in range(2)]
    run.checks_after(run.average(pairs))

    # a capture that is filling is abandoned at once when the enable clears
    def fill_stop(entry):
        run.emit("wait_beats", entry, 100, 100)
        run.stop()
    pairs = [open_pair(rng, bands, gains, 20) for _ in range(2)]
    run.average(pairs, hooks={1: fill_stop}, abandon_at=1)
    run.poll_state(STATE_IDLE, 4000)
    run.check_counters()
    assert run.start() is None
    pairs = [open_pair(rng, bands, gains, 20) for _ in range(2)]
    run.checks_after(run.average(pairs))

    # a capture still hunting for its marker is abandoned when the enable clears
    run.hold()
    run.poll_state(STATE_CAPTURE, 5000)
    run.stop()
    run.poll_state(STATE_IDLE, 2000)
    run.check_counters()
    assert run.start() is None
    run.poll_state(STATE_CAPTURE, 2000)
    run.release()
    pairs = [open_pair(rng, bands, gains, 20) for _ in range(2)]
    run.checks_after(run.average(pairs))
    run.finish()
    return run


def run_axil_reset():
    run = Run("axil_reset", 606)
    rng = run.rng
    gains = random_gains(rng, 3)
    bands = [(40, 100), (150, 230), (330, 420)]
    ranges = ranges_of(bands + [(300, 200)])
    init = [(rng.randint(-90000, 90000), rng.randint(-90000, 90000)) for _ in range(8)]
    run.write_init(init)
    run.configure(count=1, delay=-20, term_en=0x0F, ranges=ranges, settle=256)
    run.write(CMD, CMD_LOAD)
    run.checks_after(run.start(), terms=False)

    pairs = [open_pair(rng, bands, gains, -20) for _ in range(2)]
    run.checks_after(run.average(pairs))
    run.clear()
    pairs = [open_pair(rng, bands, gains, -20) for _ in range(2)]
    run.checks_after(run.average(pairs))

    # AXI reset alone during an FFT, with a load pending, a negative sum in the
    # high-word latch, and reads and a write in flight
    terms = run.branches[0].terms
    negative = [(term, field) for term in range(8) for field in (0, 1) if terms[term][field] < 0][0]

    def reset(entry):
        run.read(term_address(negative[0], negative[1], 0), terms[negative[0]][negative[1]] & MASK32)
        run.write(CMD, CMD_LOAD)
        run.poll_state(STATE_FFT)
        run.emit("background", 1)
        run.emit("wait_cycles", 9)
        run.emit("post", DELAY, 0x11, 0xF, 1)
        run.emit("axil_reset", 6, init_address(2, 1), 0x15A5A)
        run.emit("background", 0)
    pairs = [open_pair(rng, bands, gains, -20) for _ in range(2)]
    run.average(pairs, hooks={1: reset}, stop_after=1)
    run.axil_defaults()
    run.apply_write(init_address(2, 1), 0x15A5A, 0xF)
    run.read(term_address(negative[0], negative[1], 1), 0)
    run.read(init_address(2, 1), sign_extend(0x15A5A, 18) & MASK32)
    run.read(STATUS, 0, 0x300)
    run.check_registers()
    run.poll_state(STATE_IDLE)
    run.check_counters()
    run.check_coef_registers()
    run.check_terms()
    run.emit("wait_cycles", 3000)
    run.emit("updates", run.update_number)

    bands = [(40, 100), (150, 230), (330, 420), (450, 500)]
    gains = random_gains(rng, 4)
    run.configure(count=1, delay=30, term_en=0x0F, ranges=ranges_of(bands), settle=256)
    assert run.start() is None
    pairs = [open_pair(rng, bands, gains, 30) for _ in range(2)]
    run.checks_after(run.average(pairs))
    run.finish()
    return run


def run_config():
    run = Run("config", 707)
    rng = run.rng
    bands_x = BANDS_FOUR
    bands_y = [(10, 70), (100, 200), (300, 360), (400, 500)]
    all_bands = sorted(set(bands_x + bands_y))
    gains = random_gains(rng, len(all_bands))
    settle = 200
    run.configure(count=1, delay=10, term_en=0x0F, ranges=ranges_of(bands_x), settle=settle)
    run.checks_after(run.start(), terms=False)

    def pair(delay):
        return open_pair(rng, all_bands, gains, delay)

    # half of the new set written during one average, half during the next, no commit
    def first_half(entry):
        run.write(RANGE + 0, bands_y[0][0] | bands_y[0][1] << 16)
        run.write(RANGE + 4, bands_y[1][0] | bands_y[1][1] << 16)
        run.write(DELAY, (-25) & 0x7F)
    numbers = run.average([pair(10), pair(10)], hooks={1: first_half})
    run.checks_after(numbers)

    def second_half(entry):
        run.write(RANGE + 8, bands_y[2][0] | bands_y[2][1] << 16)
        run.write(RANGE + 12, bands_y[3][0] | bands_y[3][1] << 16)
        run.write(TERM_EN, 0x0B)
        run.check_registers()
    old = run.committed.copy()
    numbers = run.average([pair(10), pair(10)], hooks={1: second_half})
    run.checks_after(numbers)

    # commit at about the next average start: either set applies, whole
    run.emit("wait_cycles", settle - 6)
    run.write(CMD, CMD_COMMIT)
    run.emit("alt")
    run.branches = [run.branches[0], run.branches[0].copy()]
    numbers = run.average([pair(-25), pair(-25)], configs=[old, run.committed.copy()])
    run.checks_after(numbers)
    numbers = run.average([pair(-25), pair(-25)])
    run.checks_after(numbers)

    # Term sums stay below 2^31 (the window and rotator gains are at most one),
    # so the high word is only the sign: a negative field late in the spectrum
    # shows whether the high word was latched with the low one.
    terms = run.branches[0].terms
    late = [(term, field) for term in range(8) for field in (0, 1)
            if run.committed.term_en >> term & 1 and run.committed.ranges[term][0] >= 100 and terms[term][field] < 0]
    positive = [(term, field) for term in range(8) for field in range(4) if terms[term][field] > 0]
    assert late and positive, "config: no negative late field or no positive field"
    negative_term, negative_field = late[0]
    positive_term, positive_field = positive[0]
    run.read(PASS_COUNT, run.pass_count)
    run.read(term_address(positive_term, positive_field, 0), terms[positive_term][positive_field] & MASK32)
    run.read(term_address(negative_term, negative_field, 1), 0)
    run.read(term_address(negative_term, negative_field, 0), terms[negative_term][negative_field] & MASK32)
    run.read(term_address(positive_term, positive_field, 1), MASK32)

    def straddle():
        run.poll(PASS_COUNT, run.pass_count, MASK32, 40000)
        run.read(term_address(negative_term, negative_field, 1), MASK32)
    numbers = run.average([pair(-25), pair(-25)], before_update=straddle)
    run.checks_after(numbers)
    run.finish()
    return run


# ----------------------------------------------------------------------------
# Writes accepted as a core reset starts
# ----------------------------------------------------------------------------

def held_load(run, tick, init):
    """Load written with AW and W at tick 1 or 2 of a timed run whose rst_n
    falls at its start, so the core is in reset from the edge of tick 1."""
    run.write_init(init)
    run.timed("plan")
    run.timed("write", 0, tick, tick, CMD, CMD_LOAD, 0xF)
    run.timed("core", 0, 12)
    run.timed("run", 24, 0)
    run.timed("check_response", 0, 3)
    run.core_reset_state()
    run.load_pending = True
    run.poll(STATUS, 0, 1 << 8, 2000)
    run.apply_load()
    run.check_coef_registers()
    run.read(STATUS, STATE_IDLE, 0x317)
    run.check_counters()


def run_reset_write():
    run = Run("reset_write", 1111)
    rng = run.rng
    bands = [(20, 200), (300, 480)]
    gains = random_gains(rng, 2)
    ranges = ranges_of([(300, 200)] + bands)

    # load at the first edge of the reset, then an average that raises pr_zero[0]
    run.configure(count=1, delay=0, term_en=0x07, ranges=ranges, settle=256)
    held_load(run, 1, [(12345, -2345)] * 8)
    run.checks_after(run.start(), terms=False)
    pairs = [open_pair(rng, bands, gains, 0) for _ in range(2)]
    run.checks_after(run.average(pairs))
    assert run.branches[0].flags & 1
    run.hold()
    run.poll_state(STATE_CAPTURE, 4000)
    run.stop()
    run.poll_state(STATE_IDLE, 2000)

    # FLAGS write at the first edge: the reset clears every flag
    run.timed("plan")
    run.timed("write", 0, 1, 1, FLAGS, 0x00000001, 0xF)
    run.timed("core", 0, 12)
    run.timed("run", 24, 0)
    run.timed("check_response", 0, 3)
    run.core_reset_state()
    run.read(FLAGS, 0)
    run.check_counters()

    # load at the second edge of the reset
    held_load(run, 2, [(-23456, 3456 + 8 * index) for index in range(8)])
    run.release()
    run.checks_after(run.start(), terms=False)
    pairs = [open_pair(rng, bands, gains, 0) for _ in range(2)]
    run.checks_after(run.average(pairs))
    run.finish()
    return run


# ----------------------------------------------------------------------------
# AXI4-Lite reset with a load pending
# ----------------------------------------------------------------------------

def run_axil_reset_load():
    run = Run("axil_reset_load", 1414)
    kept = (1234, 0)
    loaded = (999, 0)

    # AW and W of the CTRL write at tick 1, the edge at clk offset 3, and
    # axil_rst_n falling on the falling clk edge at the given offset
    for fall in range(0, 8):
        run.core_reset(12)
        run.write(init_address(0, 0), kept[0])
        run.write(CMD, CMD_LOAD)
        run.poll(STATUS, 0, 1 << 8, 2000)
        run.apply_load()
        number = run.start()
        run.hold()
        run.check_update(number)
        run.poll_state(STATE_CAPTURE, 4000)

        run.write(init_address(0, 0), loaded[0])
        run.write(CMD, CMD_LOAD)
        run.read(STATUS, 1 << 8 | STATE_CAPTURE, 0x317)
        rise = (fall + 21) // 2
        run.timed("plan")
        run.timed("write", 0, 1, 1, CTRL, 0, 0xF)
        run.timed("bready", 0)
        run.timed("axil_pin", fall, rise, 2)
        run.timed("run", rise + 8, 0)

        # The load is applied before the reset or discarded by it. With the
        # pin at offset 0 the register file is in reset at the edge after
        # the transfers, so the write is dropped and the enable falls only
        # with the reset, too late for the load.
        run.axil_defaults()
        applied = run.branches[0]
        applied.coefs = [loaded] + [(0, 0)] * 7
        discarded = applied.copy()
        discarded.coefs = [kept] + [(0, 0)] * 7
        run.branches = [applied, discarded] if fall > 0 else [discarded]
        run.emit("alt")
        run.poll_state(STATE_IDLE, 2000)
        run.read(STATUS, STATE_IDLE, 0x317)
        run.check_coef_registers()
        run.check_counters()
        run.check_registers()

        # only an applied load sends an update on the next enable
        run.write(CTRL, 1)
        run.poll_state(STATE_CAPTURE, 4000)
        if fall > 0:
            run.emit("coefheld", 0, model.coef_word(*loaded), model.coef_word(*kept))
            number = run.send()
            run.emit("updatesalt", number, number - 1)
        else:
            run.emit("coefheld", 0, model.coef_word(*kept), model.coef_word(*kept))
            run.emit("updates", run.update_number)
        run.check_coef_registers()
        run.stop()
        run.poll_state(STATE_IDLE, 2000)
        run.release()
        run.branches = [run.branches[0]]
    run.core_reset(12)
    run.check_coef_registers()
    run.finish()
    return run


# ----------------------------------------------------------------------------
# Stream alignment
# ----------------------------------------------------------------------------

def quarter_turn(block, turns):
    for _ in range(turns):
        block = [(-imag, real) for real, imag in block]
    return block


def flow_setup(run, settle):
    """Both streams repeat four blocks, each a quarter turn on from the last.
    A pair of corresponding blocks gives the same spectra whichever block it
    is, while a pair one or two blocks apart turns the cross-spectrum."""
    rng = run.rng
    bands = [(20, 200), (300, 480)]
    tones = random_tones(rng, bands, 3, 3000)
    ref_block = tone_block(tones, 40.0, rng)
    obs_block = tone_block(gained_tones(tones, bands, [complex(0.3, 0.2), complex(-0.25, 0.1)]), 40.0, rng)
    refs = [quarter_turn(ref_block, turns) for turns in range(4)]
    observations = [quarter_turn(obs_block, turns) for turns in range(4)]
    ref_ids = [run.block_id(block) for block in refs]
    obs_ids = [run.block_id(block) for block in observations]
    assert ref_ids == list(range(ref_ids[0], ref_ids[0] + 4)) and obs_ids == list(range(obs_ids[0], obs_ids[0] + 4))
    run.stream.append(("flow", ref_ids[0], obs_ids[0], 4))
    run.flow = True

    run.configure(count=1, delay=0, term_en=0x01, ranges=ranges_of([(0, 511)]), settle=settle)
    aligned = run.cross(run.branches[0], ("block", ref_block, obs_block), 0)

    def term_zero(spectra):
        fields, _ = model.average([spectra, spectra], 1)
        return model.term_accumulate(fields, 0x01, [0] * 8, [511] + [0] * 7, [511] * 8, [0] * 8)[0]
    expected = term_zero(aligned)
    for ref_turns in range(4):
        for obs_turns in range(4):
            spectra = model.process_pair(refs[ref_turns], observations[obs_turns], 0)
            if ref_turns == obs_turns:
                assert spectra == aligned, "aligned pairs differ"
            else:
                assert term_zero(spectra)[:2] != expected[:2], "a pair of blocks apart gives the aligned sums"
    return ("block", ref_block, obs_block)


def run_align_settle():
    run = Run("align_settle", 1212)
    pair = flow_setup(run, 257)

    # observation three beats behind during the first settle wait
    number = run.start()
    run.emit("wait_update", number)
    run.emit("stall", 1, 0, 40, 3)
    run.checks_after(number, terms=False)
    for _ in range(2):
        run.checks_after(run.average([pair, pair]))

    # reference three beats behind during a later settle wait
    numbers = run.average([pair, pair])
    run.emit("wait_update", numbers[0])
    run.emit("stall", 0, 0, 40, 3)
    run.checks_after(numbers)
    for _ in range(2):
        run.checks_after(run.average([pair, pair]))

    # A shorter settle wait places the next capture one block after each
    # update, so an abandoned capture can be placed within its block.
    run.configure(settle=157)
    run.checks_after(run.average([pair, pair]))
    for position, init in zip(ABANDON_POSITIONS, ABANDON_INIT):
        numbers = run.average([pair, pair])
        run.check_update(numbers[0])
        run.emit("stall", 1, 1, 8, 3)
        run.emit("flow_wait", 0, 1, position)
        run.stop()
        run.poll_state(STATE_IDLE, 2000)
        run.check_counters()
        run.check_coef_registers()
        run.check_terms()

        # a load sends the coefficients and waits the settle time again
        run.write_init(init)
        run.write(CMD, CMD_LOAD)
        run.poll(STATUS, 0, 1 << 8, 2000)
        run.apply_load()
        run.checks_after(run.start(), terms=False)
        run.checks_after(run.average([pair, pair]))
    run.finish()
    return run


ABANDON_POSITIONS = range(90, 103, 4)
ABANDON_INIT = [[(1000 * position - 7 * index, 300 * index - position) for index in range(8)]
                for position in ABANDON_POSITIONS]


def run_align_reset():
    run = Run("align_reset", 1313)
    pair = flow_setup(run, 157)
    run.checks_after(run.start(), terms=False)
    run.checks_after(run.average([pair, pair]))

    # core reset in the capture of the second pair of an average, with the
    # observation three beats behind
    for position in range(90, 111, 2):
        run.average([pair, pair], abandon_at=1)
        run.emit("stall", 1, 2, 8, 3)
        run.emit("flow_wait", 0, 2, position)
        run.core_reset(6)
        run.emit("guard", run.update_number + 1)
        number = run.send()
        run.settle_wait(number)
        run.checks_after(number, terms=False)
        run.checks_after(run.average([pair, pair]))
    run.finish()
    return run


def run_align_apart():
    run = Run("align_apart", 1616)
    pair = flow_setup(run, 157)
    run.checks_after(run.start(), terms=False)
    run.checks_after(run.average([pair, pair]))

    # The observation falls behind by the given number of beats in a
    # capture that is then abandoned, so the next capture starts with the
    # streams that far apart.
    for distance, init in zip(APART_DISTANCES, APART_INIT):
        numbers = run.average([pair, pair])
        run.check_update(numbers[0])
        run.emit("stall", 1, 1, 8, distance)
        run.emit("flow_wait", 0, 1, 200)
        run.stop()
        run.poll_state(STATE_IDLE, 2000)
        run.check_counters()

        # A long gap on the observation just ahead of the reference marker
        # lets the reference fill its block before the observation drops its
        # beats. No pair forms, and the engine waits in capture.
        run.emit("stall", 1, 1, 252 - distance, 400)
        assert run.start() is None
        run.emit("wait_cycles", 3000)
        run.read(STATUS, STATE_CAPTURE, 7)
        run.check_counters()
        run.stop()
        run.poll_state(STATE_IDLE, 2000)
        run.check_counters()
        run.check_coef_registers()
        run.check_terms()

        # the front end brings its streams together, then a load restarts
        run.emit("rejoin")
        run.write_init(init)
        run.write(CMD, CMD_LOAD)
        run.poll(STATUS, 0, 1 << 8, 2000)
        run.apply_load()
        run.checks_after(run.start(), terms=False)
        run.checks_after(run.average([pair, pair]))
    run.finish()
    return run


APART_DISTANCES = (100, 40)
APART_INIT = [[(500 * distance + 11 * index, -200 * index - distance) for index in range(8)]
              for distance in APART_DISTANCES]


def run_align_hunt():
    run = Run("align_hunt", 1717)
    pair = flow_setup(run, HUNT_GAPS[0][0])
    numbers = [run.start()]
    terms = False

    # The first capture of an average starts after a settle wait, and both
    # streams drop beats until the marker of the next block. One stream
    # stops at the start of that capture, or four beats into it, while the
    # other stays valid.
    for settle, stream, gap, offset in HUNT_GAPS:
        if settle != run.committed.settle:
            run.configure(settle=settle)
            run.checks_after(numbers, terms=terms)
            numbers = run.average([pair, pair])
        run.emit("wait_update", numbers[-1])
        run.emit("stall", stream, 0, settle + offset, gap)
        run.checks_after(numbers, terms=terms)
        run.poll(PAIR_COUNT, run.pair_count + 1, MASK32, 4000)
        numbers = run.average([pair, pair])
        terms = True
    run.checks_after(numbers)
    run.finish()
    return run


# A settle time of 260 starts the capture at beat 4 of a block, so the hunt
# is longer than the longest gap.
HUNT_GAPS = ([(64, stream, gap, offset) for gap in (40, 100) for stream in (1, 0) for offset in (0, 4)]
             + [(260, stream, 240, offset) for stream in (1, 0) for offset in (0, 4)])


# ----------------------------------------------------------------------------
# Two bin ranges per term
# ----------------------------------------------------------------------------

def run_two_ranges():
    run = Run("two_ranges", 1515)
    rng = run.rng

    # defaults, strobes and field limits of RANGE2
    run.check_registers()
    run.write(RANGE2 + 12, MASK32, strobe=0x3)
    run.read(RANGE2 + 12, 0x000001FF)
    run.write(RANGE2 + 12, 0xFFFF0045, strobe=0xC)
    run.read(RANGE2 + 12, 0x01FF01FF)
    run.write(RANGE2 + 28, 0x01230045)
    run.read(RANGE2 + 28, 0x01230045)
    run.read(RANGE + 28, 0)

    # Term 0 holds a lower and an upper sideband. Term 1 overlaps both of
    # them and keeps only the rest. Term 2 has an empty first range, and its
    # second range takes bins 300 to 320 from term 3's first. Term 3's second
    # range is empty, and disabled term 4 takes nothing.
    ranges = [(40, 80), (60, 120), (200, 150), (300, 340), (100, 110), (0, 0), (0, 0), (0, 0)]
    ranges2 = [(430, 470), (450, 490), (150, 320), (360, 300), (0, 511), (511, 0), (511, 0), (511, 0)]
    bands = [(40, 120), (150, 200), (300, 340), (430, 490)]
    gains = random_gains(rng, 4)
    run.configure(count=1, delay=0, term_en=0x0F, ranges=ranges, ranges2=ranges2, settle=256)
    run.check_registers()
    run.checks_after(run.start(), terms=False)
    for _ in range(2):
        pairs = [open_pair(rng, bands, gains, 0) for _ in range(2)]
        run.checks_after(run.average(pairs))

    # Second ranges written during an average leave the next one alone, and
    # a commit during that one applies them to the average after it.
    def swap(entry):
        run.configure(ranges2=[(250, 290), (200, 150), (0, 30), (150, 299), (511, 0), (511, 0), (511, 0), (511, 0)],
                      commit=False)
        run.check_registers()

    def commit(entry):
        run.write(CMD, CMD_COMMIT)
    wide_bands = bands + [(0, 30), (250, 290)]
    wide_gains = gains + random_gains(rng, 2)
    for hooks in ({1: swap}, {1: commit}, None):
        pairs = [open_pair(rng, wide_bands, wide_gains, 0) for _ in range(2)]
        run.checks_after(run.average(pairs, hooks=hooks))
    run.finish()
    return run


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

README = """Test cases of the top-level testbench, %s.
Do not edit: rerun python3 tests/gen_cases.py instead.

NAME.script   commands of one run (write, read, waits, resets, checks)
NAME.stream   block pairs and settle waits, in capture order
NAME.blocks   stream blocks, 256 beats each ($readmemh)
NAME.basis    closed-loop basis and error blocks, 9 per set ($readmemh)
""" % BANNER

RUNS = [run_workload, run_handshake, run_limits, run_closed_loop, run_core_reset, run_axil_reset, run_config,
        run_reset_write, run_axil_reset_load, run_align_settle, run_align_reset, run_two_ranges,
        run_align_apart, run_align_hunt]


def main():
    os.makedirs(CASES, exist_ok=True)
    selected = sys.argv[1:]
    for maker in RUNS:
        name = maker.__name__[4:]
        if selected and name not in selected:
            continue
        run = maker()
        cycles = run.save()
        print("%-12s %3d blocks %4d script lines  about %7d cycles" % (run.name, len(run.blocks), len(run.script), cycles))
    with open(os.path.join(CASES, "README"), "w") as handle:
        handle.write(README)


if __name__ == "__main__":
    main()
