#!/usr/bin/env python3
# ============================================================================
# gen_flags_cases.py
# Cases of the FLAGS write-one-to-clear runs
# ============================================================================

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as cases  # noqa: E402
from gen_cases import CMD, CMD_CLEAR, CTRL, DELAY, FLAGS, MASK32, PAIR_COUNT, PASS_COUNT  # noqa: E402
from gen_cases import STATE_CAPTURE, STATE_FFT, STATE_IDLE, STATUS, UPDATE_COUNT  # noqa: E402

BANNER = "made by tests/gen_flags_cases.py from the reference model"

FLAG_FIELDS = 0x1FFFF
NONE        = -1
FOLLOW      = 0xFFFF

# ----------------------------------------------------------------------------
# Flag pattern
# ----------------------------------------------------------------------------

# Terms 0, 2, 5 and 7 see no reference power (5 has an empty range), and the
# lines of terms 1, 3, 4 and 6 have observation gains far beyond the
# coefficient range, so every average raises pr_zero 0xA5 and
# coef_saturated 0x5A. Each gain is real or imaginary, so only one part of
# a coefficient saturates and each flag is raised at one edge per average.
FLAG_RANGES = [(8, 20), (40, 56), (70, 90), (104, 120), (168, 184), (200, 150), (296, 312), (400, 480)]
FLAG_LINES  = [(48, 1000, 6), (112, 800, -5), (176, 1200, 4j), (304, 900, -3j),
               (240, 700, 0.2), (360, 600, -0.3j)]
FLAGS_RAISED = 0x5AA5

# bits that the event runs aim at: pr_zero of term 0, coef_saturated of term 1
TARGET_FLAGS = (0, 9)


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def selected(data, strobe):
    return data & strobe_mask(strobe) & FLAG_FIELDS


def flag_pair(rng):
    ref_tones = []
    obs_tones = []
    for frequency, amplitude, gain in FLAG_LINES:
        phase = rng.uniform(0, 2 * math.pi)
        gain = complex(gain)
        ref_tones.append((frequency, amplitude, phase))
        obs_tones.append((frequency, amplitude * abs(gain), phase + math.atan2(gain.imag, gain.real)))
    return ("block", cases.tone_block(ref_tones), cases.tone_block(obs_tones, 20.0, rng))


# ----------------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------------

class FlagsRun(cases.Run):
    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.pairs = [flag_pair(self.rng), flag_pair(self.rng)]

    # A write to FLAGS clears the selected flags, whatever address bits 1:0 say
    def apply_write(self, address, data, strobe):
        if address & 0xFFC == FLAGS:
            for branch in self.branches:
                branch.flags &= ~selected(data, strobe)
            return
        super().apply_write(address, data, strobe)

    @property
    def flags(self):
        return self.branches[0].flags

    def flags_write(self, data, strobe, address=FLAGS):
        self.write(address, data, strobe)
        self.read(FLAGS, self.flags)

    def counters(self):
        self.read(PAIR_COUNT, self.pair_count)
        self.read(UPDATE_COUNT, self.update_count)
        self.read(PASS_COUNT, self.pass_count)

    # an average of the flag pairs, after which the engine waits in capture
    def raise_flags(self, hooks=None):
        self.release()
        numbers = self.average(self.pairs, hooks=hooks)
        assert self.flags == FLAGS_RAISED, "%s: flags %05x" % (self.name, self.flags)
        self.checks_after(numbers)
        self.hold()
        self.poll_state(STATE_CAPTURE, 4000)
        return numbers

    def idle(self):
        self.stop()
        self.poll_state(STATE_IDLE, 2000)

    # release phase of the block that follows the last settle wait
    def phase(self, code):
        assert self.stream[-1][0] == "sync" and self.stream[-1][1] != 0
        self.stream[-1] = self.stream[-1][:3] + (code,)

    def save(self):
        cycles = super().save()
        for suffix in (".script", ".stream", ".blocks", ".basis"):
            path = os.path.join(cases.CASES, self.name + suffix)
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace(cases.BANNER, BANNER))
        return cycles


def start_run(name, seed):
    run = FlagsRun(name, seed)
    run.configure(count=1, delay=0, term_en=0xFF, ranges=FLAG_RANGES, settle=256)
    run.checks_after(run.start(), terms=False)
    run.hold()
    return run


def timed_length(*ticks):
    return max(ticks) + 6


# ----------------------------------------------------------------------------
# Strobes and selection
# ----------------------------------------------------------------------------

def run_flags_strobe():
    run = start_run("flags_strobe", 808)
    rng = run.rng
    run.raise_flags()

    # writes that select nothing
    for data, strobe in ((MASK32, 0x0), (0x00000000, 0xF), (0xFFFE0000, 0xF), (MASK32, 0x8),
                         (0x0000FFFF, 0x4), (MASK32, 0x4), (0x000000FF, 0x2), (0xFF00FF00, 0x5)):
        run.flags_write(data, strobe)
    assert run.flags == FLAGS_RAISED

    # one byte at a time, data bits of other bytes ignored
    run.flags_write(0x0000FF01, 0x1)
    run.flags_write(0x00000880, 0x2)
    run.flags_write(0x00000004, 0xF, address=FLAGS + 2)
    run.flags_write(0x00004000, 0x2, address=FLAGS + 3)
    assert run.flags == FLAGS_RAISED & ~0x4805

    # other addresses and commands leave the flags alone
    for address in (STATUS, FLAGS + 0x800, FLAGS + 0x100, FLAGS + 0x40):
        run.write(address, MASK32)
    run.write(CMD, 0x1)
    run.read(FLAGS, run.flags)
    run.read(STATUS, STATE_CAPTURE, 0x317)
    run.check_registers()
    run.counters()

    # writing back what was read clears exactly that
    run.read(FLAGS, run.flags)
    run.flags_write(run.flags, 0xF)
    assert run.flags == 0

    # a flag that read as 0 and is raised later stays set
    run.raise_flags()
    run.flags_write(0x0000F0F0, 0x3)
    reported = run.flags
    run.read(FLAGS, reported)
    run.raise_flags()
    run.flags_write(reported, 0xF)
    assert run.flags == FLAGS_RAISED & ~reported

    # every strobe value with random data
    for strobe in range(16):
        if bin(run.flags).count("1") < 4:
            run.raise_flags()
        run.flags_write(rng.getrandbits(32) | 0x00010000, strobe)

    # writes during an average leave its sums and update exact
    def capture(entry):
        run.write(FLAGS, MASK32, 0x2)
        run.write(FLAGS, 0x0000FFFF, 0x1)
        run.read(FLAGS, 0)

    def transform(entry):
        run.poll_state(STATE_FFT)
        run.write(FLAGS, MASK32)
        run.read(FLAGS, 0)
    run.raise_flags(hooks={0: capture, 1: transform})
    run.finish()
    return run


# ----------------------------------------------------------------------------
# Edges: reads, commands and engine events
# ----------------------------------------------------------------------------

def run_flags_timing():
    run = start_run("flags_timing", 909)
    run.raise_flags()

    # reads around edge A, with AW and W in either order
    for aw, w, ar, relative, data, strobe in ((1, 1, 1, 0, 0x00000001, 0x1),
                                              (0, 2, 2, 0, 0x00000004, 0x1),
                                              (2, 0, 2, 0, 0x00000020, 0x1),
                                              (1, 1, 0, -1, 0x00000080, 0x1),
                                              (3, 0, 4, 1, 0x00000200, 0x2),
                                              (0, 2, 3, 1, 0x00000800, 0x2),
                                              (0, 0, 2, 2, 0x00001000, 0x2)):
        before = run.flags
        after = before & ~selected(data, strobe)
        run.timed("plan")
        run.timed("write", 0, aw, w, FLAGS, data, strobe)
        run.timed("read", ar, FLAGS)
        run.timed("run", timed_length(aw, w, ar), 1)
        run.timed("check_read", 0, relative, before if relative <= 0 else after, MASK32)
        run.timed("check_response", 0, 1)
        run.apply_write(FLAGS, data, strobe)
        run.read(FLAGS, run.flags)

    # FLAGS write, then a clear as soon as the response is taken
    run.raise_flags()
    run.timed("plan")
    run.timed("write", 0, 0, 0, FLAGS, 0x000000FF, 0x1)
    run.timed("write", 1, FOLLOW, FOLLOW, CMD, CMD_CLEAR, 0x1)
    run.timed("read", 3, FLAGS)
    run.timed("run", 16, 1)
    run.timed("check_either", 1, FLAGS_RAISED & ~0xFF, 0, MASK32)
    run.timed("check_response", 0, 1)
    run.timed("check_response", 1, 1)
    run.timed("check_gap")
    run.branches[0].flags = 0
    run.read(FLAGS, 0)
    run.read(STATUS, STATE_CAPTURE, 0x317)

    # clear, then a FLAGS write: no clear is pending when it acts
    run.raise_flags()
    run.timed("plan")
    run.timed("write", 0, 0, 0, CMD, CMD_CLEAR, 0x1)
    run.timed("write", 1, FOLLOW, FOLLOW, FLAGS, 0x0000FF00, 0x2)
    run.timed("read", 4, STATUS)
    run.timed("run", 16, 1)
    run.timed("check_either", 1, STATE_CAPTURE, STATE_CAPTURE, 0x317)
    run.timed("check_response", 0, 1)
    run.timed("check_response", 1, 1)
    run.timed("check_gap")
    run.branches[0].flags = 0
    run.read(FLAGS, 0)

    # Back to back: the next write's data is not a selection, and a second
    # FLAGS write clears only its own flags
    run.raise_flags()
    for address, data, selection in ((cases.init_address(0, 0), MASK32, 0x00000005),
                                     (FLAGS, 0x00000200, 0x00000020)):
        run.timed("plan")
        run.timed("write", 0, 0, 0, FLAGS, selection, 0xF)
        run.timed("write", 1, FOLLOW, FOLLOW, address, data, 0xF)
        run.timed("read", 3, FLAGS)
        run.timed("run", 16, 1)
        run.apply_write(FLAGS, selection, 0xF)
        before = run.flags
        run.apply_write(address, data, 0xF)
        run.timed("check_either", 1, before, run.flags, MASK32)
        run.timed("check_response", 1, 1)
        run.timed("check_gap")
        run.read(FLAGS, run.flags)
    run.check_registers()

    # An ordinary average ends in a settle wait whose release the next
    # average can set on a clock phase.
    run.release()
    run.clear()
    numbers = run.average(run.pairs)
    run.checks_after(numbers)
    run.clear()

    def trial(hook):
        numbers = run.average(run.pairs, hooks={1: hook})
        run.check_update(numbers[0])
        run.counters()
        run.clear()

    # each flag's event edge, from reads on both clock phases
    for phase in (0, 1):
        for offset in range(4):
            run.phase(0x10 | phase)
            trial(lambda entry: run.emit("locate", entry, offset, run.update_number + 1, FLAGS_RAISED))
    run.emit("located", FLAGS_RAISED)

    # writes of all ones at the event, one edge before and one after, with
    # reads in the cycle of the write and the next
    for flag in TARGET_FLAGS:
        for gap, relative in ((3, 0), (3, 1), (1, 1), (2, 0), (4, 1)):
            run.phase(0x1000 | flag << 4 | gap)
            trial(lambda entry: run.emit("collide", entry, flag, gap, relative, run.update_number + 1))
    run.finish()
    return run


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

def core_reset_write(run, fall, selection, read_value):
    """FLAGS write at edge A with rst_n falling at core cycle fall; the read at A+1 returns read_value."""
    run.timed("plan")
    run.timed("write", 0, 0, 0, FLAGS, selection, 0xF)
    run.timed("read", 1, FLAGS)
    run.timed("core", fall, fall + 12)
    run.timed("run", 20, 1)
    run.timed("check_read", 0, 1, read_value, MASK32)
    run.timed("check_response", 0, 1)
    run.core_reset_state()
    run.read(FLAGS, 0)
    run.counters()
    run.check_coef_registers()


def held_write(run, aw, w, fall, rise, read=NONE, read_address=FLAGS):
    """FLAGS write whose AW or W waits out a core reset."""
    run.timed("plan")
    run.timed("write", 0, aw, w, FLAGS, MASK32, 0xF)
    if read != NONE:
        run.timed("read", read, read_address)
    run.timed("core", fall, rise)
    run.timed("run", rise // 2 + 16, 0)
    run.timed("check_hold", 0)
    run.timed("check_response", 0, 1)


def axil_reset_write(run, aw, w, bready, selection, kind):
    """FLAGS write around an AXI4-Lite reset whose pin falls at tick 2."""
    run.timed("plan")
    run.timed("write", 0, aw, w, FLAGS, selection, 0xF)
    run.timed("bready", bready)
    run.timed("axil", 2, 8, 2)
    run.timed("run", 20, 1)
    run.timed("check_response", 0, kind)
    if kind != 0:
        run.apply_write(FLAGS, selection, 0xF)
    run.axil_defaults()
    run.read(FLAGS, run.flags)


def run_flags_reset():
    run = start_run("flags_reset", 1010)
    run.raise_flags()
    run.idle()

    # Core reset just after edge A+1.5: the read at A+1 shows the clear
    core_reset_write(run, 2, 0x000000FF, FLAGS_RAISED & ~0xFF)
    run.checks_after(run.start(), terms=False)
    run.raise_flags()
    run.idle()

    # core in reset from edge A+1.5: every flag cleared by the reset
    core_reset_write(run, 1, 0x000000FF, 0)

    # AW or W transferred alone, the other one waits out the reset
    held_write(run, 0, 6, 1, 17, read=4, read_address=STATUS)
    run.timed("check_either", 0, 1 << 4, 1 << 4, 1 << 4)
    run.core_reset_state()
    run.read(FLAGS, 0)
    held_write(run, 6, 0, 1, 17)
    run.core_reset_state()
    run.read(FLAGS, 0)

    # write and read presented in the first cycle after the core reset
    held_write(run, 7, 7, 0, 14, read=7)
    run.timed("check_either", 0, 0, 0, MASK32)
    run.core_reset_state()
    run.read(FLAGS, 0)
    run.counters()

    # flags raised after these writes stay set
    run.checks_after(run.start(), terms=False)
    run.raise_flags()
    run.idle()

    # AXI4-Lite reset pin at tick 2, register file in reset from edge Y+2
    axil_reset_write(run, 1, 1, 0, 0x00000001, 1)        # performed at Y, response taken
    axil_reset_write(run, 2, 2, NONE, 0x00000004, 2)     # A = Y: performed, response dropped
    axil_reset_write(run, 0, 3, 0, 0x00000020, 0)        # A = Y+1: in reset at A+1, dropped
    axil_reset_write(run, 0, NONE, 0, 0x00000080, 0)     # W never transferred
    assert run.flags == FLAGS_RAISED & ~0x5

    # write and read presented in the first cycle after the AXI4-Lite reset
    before = run.flags
    run.timed("plan")
    run.timed("write", 0, 6, 6, FLAGS, 0x00000200, 0xF)
    run.timed("read", 6, FLAGS)
    run.timed("axil", 0, 6, 2)
    run.timed("run", 24, 0)
    run.timed("check_response", 0, 1)
    run.axil_defaults()
    run.apply_write(FLAGS, 0x00000200, 0xF)
    run.timed("check_either", 0, before, run.flags, MASK32)
    run.read(FLAGS, run.flags)
    run.read(STATUS, STATE_IDLE, 0x317)
    run.check_registers()
    run.counters()
    run.check_coef_registers()

    # core reset in mid-capture: W taken before it, AW and a read of FLAGS in
    # the first cycle after it
    run.configure(count=1, delay=0, term_en=0xFF, ranges=FLAG_RANGES, settle=256)
    assert run.start() is None
    run.release()

    def core_reset(entry):
        run.emit("wait_beats", entry, 120, 120)
        held_write(run, 12, 0, 2, 24, read=12)
        run.timed("check_either", 0, 0, 0, MASK32)
        run.emit("guard", run.update_number + 1)
    run.average(run.pairs, hooks={1: core_reset}, abandon_at=1)
    run.core_reset_state()
    number = run.send()
    run.settle_wait(number)
    run.checks_after(number)
    run.check_registers()
    numbers = run.average(run.pairs)
    assert run.flags == FLAGS_RAISED
    run.checks_after(numbers)

    # AXI4-Lite reset during an FFT with reads and a FLAGS write in flight,
    # and a FLAGS write in the first cycle after it
    first = 0x00000005
    second = 0x00001200

    def axil_reset(entry):
        run.poll_state(STATE_FFT)
        run.emit("background", 1)
        run.emit("wait_cycles", 9)
        run.emit("post", FLAGS, first, 0xF, 1)
        run.emit("post", DELAY, 0x11, 0xF, 2)
        run.emit("axil_reset", 6, FLAGS, second)
        run.emit("background", 0)
    run.average(run.pairs, hooks={1: axil_reset}, stop_after=1)
    run.axil_defaults()
    run.emit("alt")
    run.emit("readalt", FLAGS, FLAGS_RAISED & ~second, FLAGS_RAISED & ~(first | second), MASK32)
    run.branches[0].flags = FLAGS_RAISED & ~(first | second)
    run.read(STATUS, 0, 0x300)
    run.check_registers()
    run.poll_state(STATE_IDLE)
    run.counters()
    run.check_coef_registers()
    run.check_terms()

    # the next average raises every flag again
    run.configure(count=1, delay=0, term_en=0xFF, ranges=FLAG_RANGES, settle=256)
    assert run.start() is None
    numbers = run.average(run.pairs)
    assert run.flags == FLAGS_RAISED
    run.checks_after(numbers)
    run.finish()
    return run


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
# Clear pending across resets
# ----------------------------------------------------------------------------

def clear_write(run, aw, w, core=None, axil=None, kind=1):
    """CMD clear with AW and W at the given ticks, around the planned resets."""
    run.timed("plan")
    run.timed("write", 0, aw, w, CMD, CMD_CLEAR, 0xF)
    run.timed("bready", 0)
    if core:
        run.timed("core", *core)
    if axil:
        run.timed("axil", *axil)
    run.timed("run", 32, 1)
    run.timed("check_response", 0, kind)


def restart(run, update):
    """Configure again after an AXI4-Lite reset and raise the flags."""
    run.configure(count=1, delay=0, term_en=0xFF, ranges=FLAG_RANGES, settle=256)
    number = run.start()
    if update:
        run.checks_after(number, terms=False)
    else:
        assert number is None
    run.raise_flags()
    run.idle()


def run_clear_reset():
    run = start_run("clear_reset", 1717)
    run.raise_flags()
    run.idle()

    # AXI4-Lite reset alone, pin at tick 2. A clear performed before the
    # register file's first reset edge acts, and one in reset at A+1 is dropped.
    clear_write(run, 1, 1, axil=(2, 8, 2))
    for branch in run.branches:
        branch.flags = 0
    run.axil_defaults()
    run.read(FLAGS, 0)
    run.read(STATUS, STATE_IDLE, 0x317)
    restart(run, False)
    clear_write(run, 0, 3, axil=(2, 8, 2), kind=0)
    run.axil_defaults()
    run.read(FLAGS, FLAGS_RAISED)
    run.read(STATUS, STATE_IDLE, 0x317)
    restart(run, False)

    # Core reset alone from edge A+1.5. The reset clears every flag, and no
    # clear is left over for the flags raised after it.
    clear_write(run, 0, 0, core=(1, 13))
    run.core_reset_state()
    run.read(FLAGS, 0)
    run.read(STATUS, STATE_IDLE, 0x317)
    run.counters()
    run.checks_after(run.start(), terms=False)
    run.raise_flags()
    run.read(FLAGS, FLAGS_RAISED)
    run.clear()
    run.raise_flags()
    run.idle()

    # Both resets with the clear pending, the register file leaving its reset
    # before the core, after it, or with it. Each case runs after an odd and
    # an even number of clears, so the clear toggle meets the resets at 0 and 1.
    for core, axil in (((1, 24), (2, 6, 2)), ((1, 9), (2, 10, 2)), ((1, 17), (2, 8, 2)), ((1, 18), (2, 8, 2))):
        for clears in (1, 2):
            clear_across(run, core, axil, clears)
    run.finish()
    return run


def clear_across(run, core, axil, clears):
    """Clear pending as both resets start, then a fresh set of flags and clears."""
    clear_write(run, 0, 0, core=core, axil=axil, kind=2)
    run.core_reset_state()
    run.axil_defaults()
    run.read(FLAGS, 0)
    run.read(STATUS, STATE_IDLE, 0x317)
    run.counters()
    run.check_registers()
    restart(run, True)
    run.read(FLAGS, FLAGS_RAISED)
    for _ in range(clears):
        run.clear()
    assert run.start() is None
    run.raise_flags()
    run.idle()


# ----------------------------------------------------------------------------

RUNS = [run_flags_strobe, run_flags_timing, run_flags_reset, run_clear_reset]


def main():
    selected_runs = sys.argv[1:]
    for maker in RUNS:
        name = maker.__name__[4:]
        if selected_runs and name not in selected_runs:
            continue
        run = maker()
        cycles = run.save()
        print("%-12s %3d blocks %4d script lines  about %7d cycles" % (run.name, len(run.blocks), len(run.script), cycles))


if __name__ == "__main__":
    main()
