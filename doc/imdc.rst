==================================
Ilmenite-IMDC block specification
==================================

1 Design
========

Ilmenite-IMDC is the intermodulation calibration engine of one transmit
chain. It captures a 512-sample block of the predistorter's composite basis
signal (reference) and of the feedback receiver (observation), transforms
both, aligns the observation by a fractional delay and windows both spectra.
The cross-spectrum and both powers are averaged over 2 to 64 block pairs. A
final pass sums the averages over up to eight IMD terms, and a Newton step
updates eight complex coefficients, which leave the block on a valid/ready
port toward the predistorter. Control and status are on an AXI4-Lite slave.

The block is hardened flat on ASAP7 at 1.0 GHz as one level named ``imdc``
with top module ``imdc``. It holds about 52,000 standard cells and six SRAM
macros as placed. The parameter ``BUTTERFLIES`` (1 or 2, default 1) sets the
number of butterfly units, and the other units are at full size for either
value. The ports, the stream format and the registers are specified in the
interface specification. This specification describes release 1.2, whose
function differs from releases 1.0 and 1.1.x in the write to FLAGS and the
command crossing at the resets (section 5.2), the second bin range of each
term (section 4.5) and the pairing of the two streams' blocks (section
2.1). The interface specification, section 7, lists the differences at the
ports and registers. The measured figures of sections 9 and 10 are those of the
release runs named there.

1.1 Data path
-------------

The units are listed below in the order in which data passes through them.

=================  ===========================================================
Unit               Function
=================  ===========================================================
Capture            Accepts 256 beats (512 samples) per stream into two
                   working banks per stream. Each stream runs on its own
                   handshake and starts at its block marker, and the two
                   markers are paired to one block.
FFT                Radix-2 decimation in frequency, 9 stages, in place,
                   scaled by one half per stage. With two butterfly units one
                   unit works on each stream in lockstep, so one address
                   generator and one twiddle read serve both. With one unit
                   the reference is transformed first.
Twiddle ROM        W\ :sub:`512`\ :sup:`k` for k = 0 to 255, 16-bit, built
                   from a quarter-wave table. It serves the rotator during
                   the spectral pass.
Rotator            Delays the observation by D/64 samples (DELAY) as a
                   per-bin phase ramp in 1/64-sample steps. The phase is split into a
                   coarse factor from the twiddle ROM and a fine factor from a
                   64-entry 16-bit table.
Window             Three-bin Hann kernel on both spectra, circular in the bin
                   index.
Cross-spectrum     Forms the observation times the conjugate reference and
                   both powers for each bin, shifts them by log2 of the
                   average count and adds them into the averaging banks.
Term accumulate    Final pass over bins 0 to 511 at one bin per cycle into
                   8 terms of four 42-bit sums.
Newton sequencer   Steps each enabled coefficient by the term's
                   cross-spectrum over its reference power with one shared
                   sequential divider, and sends the eight coefficients.
Register file      AXI4-Lite slave in the ``axil_clk`` domain with shadow
                   configuration, commands, flag clearing, coefficient
                   readback and term results.
=================  ===========================================================

2 Schedule
==========

2.1 Engine sequence
-------------------

The engine runs one average at a time. At the start of an average it takes
a snapshot of the committed configuration (count, delay, term enables and
bin ranges), so a change written during an average applies from the next
one. The snapshot is taken as the settle wait ends (or at the enable when
the average starts from IDLE), before the capture waits for the markers. Each block pair of the average is captured, transformed and passed
through the spectral units, which add it into the averaging banks. After
the last pair the engine runs the final pass and the Newton step, sends the
eight coefficients, and waits the settle time before it starts the next
average. During the settle wait both streams are accepted and discarded in
step, so the two streams drop the same beats to within two, and the next
capture starts at the next pair of markers of one block. No pair measured
with the old coefficients therefore enters an average.

A capture pairs its two markers. A stream that takes its marker while the
other still hunts keeps its block only if the other stream's marker
follows within 32 of that stream's beats, and otherwise hunts again. This
realigns the streams after a core reset or an abandoned capture, which can
leave them a few beats apart (interface specification, sections 2.2 and
2.3).

Coefficient loads apply only between averages, either in IDLE or after the
settle wait of an update. After a load, and after a core reset, the engine
sends all eight current coefficients and waits the settle time before it
captures the first pair, because the predistorter must hold the engine's
coefficients before any pair is measured. A load found pending after an
update is applied, sent and settled before the next average starts.

When the enable is cleared during the FFT or the spectral pass, the engine
stops at the end of that block pair and returns to IDLE without an update,
even if the pair completed the average. A capture that has not completed is
abandoned at once, because the front end may have stopped. Once the final
pass has started, the update follows. An update that has started, whatever
its cause, is sent whole and its settle wait completes before the engine
stops.

The engine states and their codes in the STATUS register are listed below.

====  ========  ==============================================================
Code  State     Activity
====  ========  ==============================================================
0     IDLE      Enable low, or stopped. A pending load is applied here.
1     SEND      Eight beats on the coefficient port, until the last is
                accepted.
2     SETTLE    Wait of the committed SETTLE value in core cycles, streams
                discarded in step.
3     CAPTURE   Streams accepted, beats before each stream's marker dropped,
                markers paired to one block.
4     FFT       Both blocks transformed.
5     SPECTRAL  Spectral pass with the averaging read-modify-write.
6     FINAL     Final pass into the term sums.
7     NEWTON    Divisions and coefficient updates.
====  ========  ==============================================================

2.2 Cycle budget
----------------

A block pair is measured from one capture start to the next within an
average, with both streams always valid and a marker every 256 beats. The
specification's limit is 3,400 cycles with two butterfly units. One unit is
acceptable at about 5,700 cycles if synthesis runs over the size. The plan's
estimate is given below.

=============================================================  =====  =====
Phase                                                          Two    One
                                                               units  unit
=============================================================  =====  =====
Capture, 256 beats per stream                                    256    256
FFT, 9 stages of 256 butterflies and at most 10 drain cycles   2,394  4,788
Spectral pass, 514 reads and pipeline                            550    550
Block pair                                                     3,200  5,594
=============================================================  =====  =====

Each FFT stage is bounded at 266 cycles because stage s+1 starts only when
stage s has drained. With two units the estimate leaves 200 cycles (6%)
against the limit.

After the last pair of an average the final pass takes about 520 cycles from
the last averaging write. The divider retires two quotient bits per cycle on
a quotient clamped at 2\ :sup:`18` (section 4.7), so a division takes about
12 cycles and the Newton step at most about 230 cycles. The update then
takes eight beats, followed by the settle time (256 cycles by default) and
the wait for the next marker. At a count of N an update therefore follows
N block pairs plus about 760 cycles and the settle time. A slow
``coef_ready`` delays only the next average.

3 Memories
==========

The six macros are ASAP7 platform macros, each behind a wrapper with a
simulation model of the project, because the shipped register-file model
has other port names and the shipped RAM model ORs its writes. Their use is
listed below.

==================================  =========================  ============  ==========================
Instances                           Macro                      Size (um)     Use
==================================  =========================  ============  ==========================
``u_ref_bank0``, ``u_ref_bank1``    fakeregfile_128x64 (1R1W)  8.36 x 33.6   Reference block
``u_obs_bank0``, ``u_obs_bank1``    fakeregfile_128x64 (1R1W)  8.36 x 33.6   Observation block
``u_avg_even``, ``u_avg_odd``       fakeram_256x128 (1RW)      16.72 x 84.0  Averages of even, odd bins
==================================  =========================  ============  ==========================

The macros have a typical view only, with 218 ps from clock to read data and
50 ps of setup and hold at the inputs. Read data appears after the clock
edge that takes the address and is used in the next cycle.

3.1 Working banks
-----------------

A memory word holds two samples, word w holding positions 2w (bits 31:0) and
2w+1 (bits 63:32). Beat j of a block is stored as word j. The bank of a word
is the parity of its eight address bits (bank 0 even, bank 1 odd), and the
address within the bank is w[7:1]. In stages 0 to 7 a butterfly pair reads
words w and w + 2\ :sup:`7-s`, which differ in one bit and therefore lie in
different banks. Each stream's butterfly unit reads one word from each bank
every second cycle, does two butterflies from them, one per cycle, and
writes both results back in place. In stage 8 both positions of a butterfly
lie in one word. A stage reads each word once before it writes it, and the
next stage starts after the last write, so a 1R1W bank does not read and
write one address in the same cycle. The wrapper asserts this.

The spectral pass reads bin k from position bitrev9(k), one bin per stream
per cycle, in the order 511, 0, 1, ..., 511, 0 (514 reads), so the circular
window has both neighbours of each bin.

3.2 Averaging banks
-------------------

Bin k is held in ``u_avg_even`` (k even) or ``u_avg_odd`` (k odd) at address
k >> 1, as the 128-bit word {Pr, Po, C_im, C_re} with C_re in bits 31:0.
The read-modify-write of one bin takes four edges. With bin b read at edge
b of the pass and written at edge b+3, the two banks alternate as shown
below.

======  ====================  ====================
Edge    ``u_avg_even``        ``u_avg_odd``
======  ====================  ====================
2n      Read of bin 2n        Write of bin 2n-3
2n+1    Write of bin 2n-2     Read of bin 2n+1
2n+2    Read of bin 2n+2      Write of bin 2n-1
2n+3    Write of bin 2n       Read of bin 2n+3
======  ====================  ====================

The read data is registered at edge 2n+1 and the saturated sum at edge 2n+2,
so the macro's read path ends in a flop and the add has a full cycle. Each
single-port bank makes one access per cycle. The first pair of an average
writes without reading, so the banks are not cleared. The final pass starts
after the last averaging write.

4 Arithmetic and number formats
===============================

The model and the RTL agree bit for bit. Two functions are used throughout.
rhe(x, s) is x / 2\ :sup:`s` rounded to nearest with ties to even::

   f = floor(x / 2^s),  r = x - f * 2^s
   rhe(x, s) = f + 1  if r > 2^(s-1), or r = 2^(s-1) and f is odd
             = f      otherwise

satN(x) clamps x to the N-bit two's complement range, and sat32u(x) clamps
to [0, 2\ :sup:`32` - 1]. The formats are listed below.

====================================  ========================================
Quantity                              Format
====================================  ========================================
Input sample                          16-bit two's complement I and Q
Twiddle, fine table                   16-bit Q1.15, +1.0 stored as 32767
Butterfly, rotator and window output  16-bit, one rounding half to even,
                                      saturated
Average fields                        C_re, C_im signed 32-bit, Po, Pr
                                      unsigned 32-bit, saturated
Term sums                             42-bit two's complement
Coefficient                           18-bit two's complement I and Q,
                                      F = 16 fractional bits
====================================  ========================================

4.1 FFT
-------

Positions n = 0 to 511 hold the samples of the block. Stage s = 0 to 8 has
span h = 256 >> s. For each n whose bit 8-s is clear, with A = x[n],
B = x[n+h] and k = (n mod h) << s::

   x[n]   = sat16(rhe(A + B, 1))                  for I and Q
   D      = A - B                                 17-bit, exact
   P_re   = D_re * W_re[k] - D_im * W_im[k]
   P_im   = D_re * W_im[k] + D_im * W_re[k]
   x[n+h] = (sat16(rhe(P_re, 16)), sat16(rhe(P_im, 16)))

After stage 8, position n holds bin bitrev9(n). The twiddles come from the
quarter-wave table T[i] = min(32767, floor(32768 sin(2 pi i / 512) + 0.5)),
i = 0 to 128::

   k <= 128:  W_re = T[128 - k],   W_im = -T[k]
   k >  128:  W_re = -T[k - 128],  W_im = -T[256 - k]

4.2 Rotator
-----------

The rotator applies exp(-j 2 pi k_s D / 32768) to observation bin k, where
D is the signed 7-bit delay in 1/64-sample steps and k_s the signed bin
index (k for k < 256, k - 512 otherwise)::

   p      = (k_s * D) mod 32768,   coarse = p >> 6,   f = p & 63
   Wc     = W[coarse] if coarse < 256, else -W[coarse - 256]
   Cf[f]  = min(32767, floor(32768 cos(2 pi f / 32768) + 0.5))
   Sf[f]  = floor(32768 sin(2 pi f / 32768) + 0.5)
   R_re   = sat16(rhe(Wc_re * Cf[f] + Wc_im * Sf[f], 15))
   R_im   = sat16(rhe(Wc_im * Cf[f] - Wc_re * Sf[f], 15))
   Z_re   = sat16(rhe(X_re * R_re - X_im * R_im, 15))
   Z_im   = sat16(rhe(X_re * R_im + X_im * R_re, 15))

The coarse and fine factors are multiplied and rounded to 16 bits first, and
the bin is rotated by that product R.

The rotator delays the observation by D/64 samples, so an observation that
lags the reference by tau samples is aligned with D = -64 tau.

4.3 Window
----------

Both spectra, the observation after the rotator, are windowed for I and Q
separately, with X[-1] = X[511] and X[512] = X[0]::

   Y[k] = sat16(rhe(2 X[k] - X[k-1] - X[k+1], 2))

4.4 Cross-spectrum and averaging
--------------------------------

For each bin, with L = log2 of the count (1 to 6)::

   C_re = Yo_re * Yr_re + Yo_im * Yr_im
   C_im = Yo_im * Yr_re - Yo_re * Yr_im
   Po   = Yo_re^2 + Yo_im^2
   Pr   = Yr_re^2 + Yr_im^2

The C terms are shifted right by L arithmetically (floor) and the P terms
logically. The first pair of an average writes the shifted terms. Later
pairs store sat32s(field + term) for C and sat32u(field + term) for P. A
saturation in any field of any bin sets the sticky flag ``avg_saturated``.

4.5 Term accumulate
-------------------

The final pass clears the 32 sums and reads bins 0 to 511 once, one per
cycle. Each term has two bin ranges, so a product that falls in two bands,
such as both sidebands of a third-order product, is summed into one term. A
range holds bin k when first <= k <= last. A range with first > last is
empty and no range wraps. Bin k belongs to the lowest-numbered term t whose
enable is set and which holds it in either of its two ranges. The bin's C
fields are sign-extended, its P fields zero-extended, and all four are added
to term t's sums. The sums keep their values until the next final pass
starts.

4.6 Newton step
---------------

Coefficient c[t] has 18-bit I and Q with F = 16 fractional bits, a value of
c / 65536 in [-2, 2). Term t updates coefficient t. For each enabled term in
order 0 to 7::

   Pr_t = 0:   no update, flag pr_zero[t]
   otherwise:  q_re = trunc(C_re_t * 65536 / Pr_t)     toward zero
               q_im = trunc(C_im_t * 65536 / Pr_t)
               c_re = sat18(c_re - q_re),  c_im = sat18(c_im - q_im)

A saturation in either part sets ``coef_saturated[t]``. Terms not enabled
keep their coefficients.

The predistorter adds c times the basis term to its output. The observation
of a term then holds E + c Yr, where E is the residual error, so
C = sum(E conj(Yr)) + c Pr and the step c - C/Pr leaves
c = -sum(E conj(Yr)) / Pr. This cancels the part of E that correlates with
the basis term in one update at unit loop gain, with the observation scaled
to the reference. With the opposite sign, c + C/Pr, a coefficient of 0.25
and no error would go to 0.5, 1.0 and then saturation. For example, with
c = 0 and E = 0.25 Yr, Pr = 2\ :sup:`30` and C_re = 2\ :sup:`28` give
q_re = 16,384, so c_re becomes -16,384 (-0.25) and the next observation
holds 0.25 Yr - 0.25 Yr = 0.

F = 16 gives steps of 2\ :sup:`-16` (96 dB below the basis term) and a
range of twice the basis amplitude. A term that needs more saturates and is
flagged.

4.7 Ranges and saturation
-------------------------

The ranges below show where saturation can occur. Each step is exact
outside the cases listed.

==========================  ==========================  ===================================
Step                        Range before saturation     Saturates
==========================  ==========================  ===================================
Butterfly sum               -32,768 to 32,767           No
Butterfly difference D      -65,535 to 65,535 per part  No (17 bits)
Butterfly product           Up to 46,339 per part       Only for abs(A-B) above 65,533
Rotator factor R            Up to 32,769 per part       At 80 of 32,768 phases, by 2 at most
Rotated bin Z               Up to 46,340 per part       Only for abs(X) above 32,766
Window                      -32,768 to 32,768           Only X[k] = 32767 with both
                                                        neighbours -32768, unreachable
C_re                        -2^31 + 2^16 to 2^31        No (33 bits before the shift)
C_im                        Within +-(2^31 - 2^15)      No
Po, Pr                      0 to 2^31                   No
C_re average field          Up to 2^31                  Only if all pairs have all four
                                                        window outputs at -32768,
                                                        unreachable
Other average fields        Within 32 bits              No
Term sums                   abs(C) up to 2^40,          No (42 bits)
                            P below 2^41
Newton quotient q           abs(q) up to 2^56           Clamped at 2^18, without effect
Coefficient                 c - q                       When c - q leaves 18 bits
==========================  ==========================  ===================================

The butterfly sum is the mean of two 16-bit values, which rounds into range
(65,534 / 2 = 32,767 and -65,536 / 2 = -32,768). The difference A - B needs
17 bits, because A = 32767, B = -32768 gives 65,535, which wraps to -1 in 16
bits. A part of D W / 65536 is at most abs(D) x 32,768.6 / 65,536, since the
largest twiddle magnitude is 32,768.6, so the product reaches 32,768 only
when abs(D) exceeds 65,533. For example A = 32767(1+j), B = -32768(1+j) and
k = 64 give a real part of 46,339, saturated to 32,767. A stage grows the
largest sample magnitude by at most a factor of 1.00002 plus 0.71 for
rounding. Samples of magnitude up to 32,750 therefore stay below 32,762
through all nine stages and do not saturate.

The rotator factor R exceeds 16 bits only within 31 phase steps below a
multiple of a quarter turn, where rounding gives 32,768 or 32,769 (or
-32,769), and is saturated by 2 at most. Its magnitude is at most
1.00005 x 32,768, so a bin of magnitude up to 32,762 is rotated without
saturation. The window reaches 131,070 / 4 = 32,767.5 only for X[k] = 32767
with both neighbours at -32768, which rounds to the even 32,768 and
saturates. The negative end, -131,070 / 4, rounds to -32,768 and fits. A
block pair whose samples all stay within magnitude 32,750 therefore does not
saturate before the averaging.

C_re reaches 2\ :sup:`31` only when all four window outputs are -32768.
After a shift by L >= 1 each term fits 32 bits. A C_re term is at most
2\ :sup:`31-L` - 1 unless its product was 2\ :sup:`31`, so the sum of
2\ :sup:`L` terms exceeds 2\ :sup:`31` - 1 only when all pairs of the
average reached 2\ :sup:`31` at that bin. C_im lies within
+-(2\ :sup:`31` - 2\ :sup:`15`) and Po and Pr within 2\ :sup:`31`, so their
sums of 2\ :sup:`L` terms shifted by L cannot saturate.

The window and averaging cases above are limits of the formats, and no
input block reaches them. The scaled FFT keeps the sum of abs(X[k])² over
the bins at the mean of abs(x[n])², which is at most 2 x 32768² =
2\ :sup:`31`, apart from rounding and the saturation above, which only
removes energy. A window output part is at most
(2 abs(X[k]) + abs(X[k-1]) + abs(X[k+1])) / 4, so it stays within
sqrt(6 x 2\ :sup:`31`) / 4 = 28,378. The cross products therefore stay
below 28,378² (8.1 x 10\ :sup:`8`), and ``avg_saturated`` is not expected
to be raised. The window's gain is at most one, so the sums of any term
also stay within about 2\ :sup:`31`.

A term sums at most 512 bins, because each bin counts once. The C sums are
within 512 x 2\ :sup:`31` = 2\ :sup:`40` and the P sums below
512 x 2\ :sup:`32` = 2\ :sup:`41`, counted on the full field format, so 42
bits hold any sum without saturation. The Newton dividend C x 2\ :sup:`16`
is within 2\ :sup:`56` and Pr is at least 1, so the exact quotient needs 57
bits. The coefficient update sat18(c - q) is defined on the exact quotient.
A quotient of magnitude 2\ :sup:`18` or more takes c - q outside 18 bits for
any c, so the divider clamps the quotient magnitude at 2\ :sup:`18` without
changing a coefficient or a flag.

5 Clocks and resets
===================

The block has two clock inputs and no asynchronous clock. ``axil_clk`` is
generated outside by dividing ``clk`` by two, with its rising edges aligned
to every second rising edge of ``clk`` at the pins. Both clocks are defined
on their ports with no clock groups, so the paths between them are timed as
synchronous. Their periods are listed below.

============  ========  ========  ==========================================
Clock         func      shift     Domain
============  ========  ========  ==========================================
``clk``       1.000 ns  10.0 ns   Data path, stream and coefficient ports
``axil_clk``  2.000 ns  10.0 ns   AXI4-Lite slave and register file
============  ========  ========  ==========================================

The constraints add 20 ps of pin-to-pin skew to the setup and hold
uncertainty of paths between the clocks, in both directions and at both
corners, which gives 50 ps for setup and 28 ps for hold. The top level
bounds the pin skew itself.

The ``axil_clk`` registers are clocked on average 10 ps after the ``clk``
registers on the placement estimate at SS, which the routes have moved to
about 20 ps. Paths from ``axil_clk`` into ``clk`` carry the 28 ps of hold
uncertainty and have over 100 ps of setup slack, so the later launch saves
their hold cells, while the paths back into ``axil_clk`` keep their hold
with few cells.

The tree builder grows a register tree and a tree for the clock gates.
The gate tree is hung on the output of the register tree's first buffer,
so the two share that stage and paths between gated and ungated registers
get its reconvergence credit (about 2.5 ps at FF). Each clock gate is
delayed until its registers' mean arrival is within 15 ps of the ungated
mean. Each SRAM clock pin has a buffer of its own, fed from the level of
the register tree at which the pin arrives within 5 ps of the mean arrival
at FF of the registers that drive its inputs (the write pins for ``wclk``,
the read pins for ``rclk``). A leaf whose ``clk`` registers lie on
functional port paths and arrive more than 30 ps after the ``clk`` mean at
SS, on the tree stage's estimate, is fed one level higher, since sign-off
holds the port registers within 5% of the period of the mean (run 17 missed
that by 2.8 ps on the coefficient port's registers). A leaf whose clock pins
span more than 45 um is split at the median of its longer side, the far
half driven by a copy of its buffer. Where a macro stands inside a leaf, a
half can still reach round it, so the ECO splits again, at the widest gap
between its pins, every leaf that reads over 55 ps of slew at a register
clock pin on the extracted routed block (four leaves in run 25, against
the limit of 60 ps at TT).

5.1 Resets
----------

``rst_n`` and ``axil_rst_n`` are asserted low and are asynchronous at the
pin. Each is synchronized in its domain by a two-flop synchronizer wrapper
and used as a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. Its clock must run while it is asserted. A clock gate's
enable includes its group's reset, so a reset also clears gated registers.
The effect of each reset alone is given below.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
``rst_n``       The engine returns to IDLE. Captures, term sums, current
                coefficients, flags and counters are cleared, and a send of
                the coefficients is made pending. The register file keeps
                its contents and performs no write while the core is in
                reset. A write it has accepted waits for the end of the
                reset.
``axil_rst_n``  The register file returns to its defaults, which clears the
                enable. The engine stops as described in section 2.1 and
                keeps its coefficients, counters, flags and term sums.
==============  ==============================================================

The memories are not reset. Capture writes each word of a working bank
before the FFT reads it, and the first pair of an average writes the
averaging banks without reading them.

5.2 Commands between the domains
--------------------------------

The clocks are synchronous, but the register file sees only every second
core edge. Core events are therefore sticky flags or counters, which the
register file reads directly. The load and clear commands are toggles in the
register file with a copy in the core. The core acts when its copy differs
from the toggle and then copies it. A core reset loads each copy from the
current toggle, and an AXI4-Lite reset alone sets each toggle to the core's
copy, so neither reset alone issues a command. A toggle must not move while
its copy is set from it, nor a copy while its toggle is set from it. A write
performed in a core reset would have its command taken into the copy and
lost, and a command taken at a reset edge of the register file would swap
toggle and copy, which would then still differ. The register file therefore
performs no write while ``core_reset`` is high, and a write that the slave
has accepted waits there. The core registers the register file's
synchronized reset as ``register_in_reset`` and takes no command while it is
high, which is from the register file's first reset edge to the first core
edge after its last. At an edge at which both domains are in reset, the
toggle is cleared (the register file's reset takes the copy gated by the
live ``core_reset``) and so is the copy (the core's reset takes the toggle
gated by the register file's reset), so two resets that end on one edge
leave no command behind. The commit command acts inside the register file,
copying the shadow registers into the committed set in one ``axil_clk``
cycle.

A write to FLAGS crosses in the same way, with the toggle ``flags_toggle``
in the register file and the copy ``flags_copy`` in the core. The toggle
changes at the edge at which the response is issued, and the core acts one
``clk`` cycle later. There each flag takes its old value with the selected
flags cleared, ORed with its event of that cycle, and the flags' clock gate
is enabled. The core takes the selected flags straight from the register
file's write data and strobe registers, which hold the write's value until
the next W transfer. That transfer comes one and a half ``axil_clk``
cycles after the core has acted at the earliest, because W is accepted
only after the response. A clear takes precedence over a FLAGS write in the
same cycle, but the two never act in one cycle, since each write is
performed only after the previous response has been accepted. An AXI4-Lite
reset clears the write data and strobe at the edge at which it sets the
toggle, so a toggle that then differs from the copy (when the core has just
left its reset) clears no flag. Releases 1.0 and 1.1.x have neither the
toggle nor the copy, and ignore a write to FLAGS.

6 Modes and test
================

The sign-off modes are ``func`` (the main mode, ``scan_en`` = 0) and
``shift`` (scan shift at 100 MHz, ``scan_en`` = 1, both clocks at 10 ns).

All flops are scan flops. A register group of eight bits or more that has
an enable is clocked through the clock gate wrapper (ICGx1), whose test
enable is ``scan_en``, so the gates are open during shift. There are eight
scan chains, divided between the two clocks by their flop counts, and no
chain mixes clocks. The scan ports stand in the RTL with ``scan_out`` tied
low and ``scan_in`` unused, and a script of the flow swaps and stitches the
flops, because scan replacement fails on ASAP7. The chains are stitched by
location at placement and again after the clock tree. There each chain
keeps its flops and its first flop and is walked again through them, among
the next 256 flops of its placement order: to the nearest flop of the same
clock leaf within 10 um, else to the nearest within 10 um whose link keeps
hold easy, else to the nearest. A link keeps hold easy when the launch
clock's early arrival after the last clock cell that both flops share,
less 1.05/0.95 of the capture clock's arrival after it, is at least
-2 ps at FF; the 5% derates on the unshared clock path, not the arrival
difference alone, decide whether a link between leaves needs a hold cell.
A link within one leaf needs none. Taking every leaf whole, latest first,
removes more hold cells but triples the scan wire (runs 15 and 16). The
chains keep the placement stitch's lengths, and none ends on a reset
synchronizer's first stage; such a flop trades places with the one before
it. The SDFH scan flops have
only a QN output, so each flop inverts the shifted data, and a chain of odd
length delivers its input inverted. The flow's constraints leave
``scan_en`` free, so shift paths get hold repair, while the sign-off modes
set it by case analysis.

7 Floorplan
===========

7.1 Outline
-----------

The core is sized at 53% utilization, counting the standard cells after scan
replacement and the macros, as a 1.6:1 rectangle with its long side east to
west. The plan's first estimate is 6,700 um² of cells (52,000 cells at
0.129 um² each) and 3,933 um² of macros (4 x 8.36 x 33.6 plus
2 x 16.72 x 84.0). This gives (6,700 + 3,933) / 0.53 = 20,060 um², or
179.1 x 112.0 um, and a first cut of 180 x 112 um. The height is a whole
number of 0.270 um rows. The outline is fixed at RTL freeze from the
measured cell area.

The die width is 0.032 + 0.192 n um. M7 tracks lie at 0.016 + 0.064 i um
from the west edge, and the tracks with i a multiple of three are reserved
(section 7.5). With this width the last track has an index that is a
multiple of three, so a copy mirrored east to west keeps the reservation on
the same tracks. A 180.000 um die would end on index 2,812, which is 1 mod
3. A die of about 180 um rounds to 180.128 um (n = 938).

7.2 Regions
-----------

The regions follow the data flow from west to east. Their first-cut
positions in core coordinates are listed below.

===============  =============  ============================================
Region           x (um)         Contents
===============  =============  ============================================
Capture and FFT  0 to 72        Capture next to the west pins. The reference
                                banks sit at the north edge and the
                                observation banks at the south edge, each
                                pair with its pins facing a 36 um channel
                                that holds its butterfly unit. The twiddle
                                ROM and address generator lie east of the
                                banks on the centre line, between the units.
Spectral         72 to 110      Rotator on the observation side, windows,
                                cross-spectrum multipliers.
Averaging        110 to 165     ``u_avg_even`` and ``u_avg_odd`` flush with
                                the south edge, pins facing a channel that
                                holds the read-modify-write adders. The term
                                accumulate fills the 28 um strip north of
                                the two banks.
Newton           165 to 180     Divider, coefficient registers, coefficient
                                port.
Register file    North, centre  AXI4-Lite slave under its pins.
===============  =============  ============================================

A butterfly channel holds (36 - 2 x 2) x 33.6 = 1,075 um² between the halos
for one unit of about 6,000 cells (774 um²), a local density of 72%. The
term accumulate strip holds 26 x 55 = 1,430 um² for about 5,500 cells
(710 um²), a density of 50%. The accumulate loop's registers and adders are
placed there as one cluster.

7.3 Macros
----------

Macros are placed in R0 or MY without rotation, so their M4 pins stay on a
horizontal layer. Each sits flush with a core edge, and the two banks of a
pair face each other with their pins. The floorplan script sets 2 um halos
in place of the platform default of 10 um, which would leave no width in the
averaging channel. The channels are checked against the congestion map.

7.4 Pins
--------

The pin sides follow the neighbours of the block. West and east pins are on
M4 and north and south pins on M5, which keeps M7 free. The sides, counts,
spans and pitches of the abstract are listed below. The span is the range
of pin centres along the edge, and the pitch is the span divided by the
number of gaps between the edge's pins.

=====  ==============================================  ====  ================  ==========
Edge   Ports                                           Pins  Span (um)         Pitch (um)
=====  ==============================================  ====  ================  ==========
West   ``ref_t*`` in the north half, ``obs_t*`` in     134   y 3.6 to 113.1    0.82
       the south half
East   ``coef_*``                                      42    y 30.9 to 85.7    1.34
North  ``s_axil_*``, with ``clk``, ``axil_clk``,       110   x 48.3 to 139.0   0.83
       ``rst_n`` and ``axil_rst_n`` in the centre
South  ``scan_en``, ``scan_in``, ``scan_out``          17    x 79.9 to 107.5   1.72
=====  ==============================================  ====  ================  ==========

7.5 Routing layers
------------------

Signals route on M1 to M7. The top level runs the front end's sample buses
over the block on M7, so one M7 track in three is reserved. The flow blocks
each M7 track whose index from the die's west edge is a multiple of three,
and the block places no metal on those tracks, power included. M8 and M9
carry only power. The block has two thirds of the M7 tracks, while the bank
buses crowd M5 and M6.

7.6 Power grid
--------------

The grid has followpin rails on M1 and M2, straps on M5 and M6, stripes of
minimum width (0.032 um) on unreserved M7 tracks, and a mesh on M8 and M9.
The supply pins are the M9 straps. M6 and M8 are both horizontal, so M7
stripes are needed to join them. Only minimum-width stripes fit between the
reserved tracks. The next legal width, 0.16 um, needs 0.072 um of spacing on
each side, 0.304 um in all, while two reserved tracks 0.192 um apart leave
0.160 um between their wires. The M7 stripes run at the M5 strap pitch P,
one VDD and one VSS stripe per pitch. They take 0.192 / P of the usable M7
tracks, 3.6% at the first-cut pitch of 5.4 um. The M5 and M6 pitch is set by
the IR analysis and kept sparse, because the bank buses crowd those layers.
M5 straps cross each macro to reach its M4 supply pins.

Static IR drop must stay within 2% per rail (14 mV at 0.70 V). The analysis
uses 3 mW per fakeregfile_128x64 and 5 mW per fakeram_256x128, 22 mW for the
six macros, and the standard-cell power of the workload run.

8 Timing
========

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty,
and hold at SS and FF with 8 ps. LVT cells are used freely and SLVT cells
are limited to 28% of the cells. The macros have typical views only, so
they are derated by 10%, and figures on their paths are estimates. Port
budgets are counted from the mean clock arrival at the registers. The
budgets are listed below with the time left inside the block after the
30 ps uncertainty.

================================  ======================================  ======================
Path                              Budget                                  Left in the block
================================  ======================================  ======================
Stream inputs, ``*_tready``       400 ps input and output delay           570 ps
``coef_*`` outputs, coef_ready    450 ps output and input delay           520 ps
AXI4-Lite                         1.0 ns input and output delay           970 ps
Macro read                        218 ps clock to data, 240 ps derated    About 700 ps to a flop
Term accumulate loop              One cycle                               About 850 ps of logic
Multipliers                       Two pipeline stages                     One cycle each
================================  ======================================  ======================

Inputs are captured in a flop and outputs are driven from one. The ready
inputs (``coef_ready``, ``s_axil_bready``, ``s_axil_rready``) are the
exception. Each enables the output register of its handshake, with the next
beat staged behind it, because a sender that learns of ready one cycle late
repeats or drops a beat. ``coef_ready`` therefore drives the enable of about
41 flops at the east edge within its 520 ps.

The macro read path leads straight into a flop placed within about 30 um of
the macro pins. At 240 ps derated, it leaves about 700 ps, which absorbs the
wire through the crowded M5 and M6 channels.

The term accumulate is the loop that sets the clock, because consecutive
bins can land on any term. The term of each bin is decoded one stage ahead,
and the operand of the next bin is loaded a cycle early, either from the
accumulator of its term or, when two bins in a row belong to one term, from
the adder's own sum. The loop therefore holds only the 42-bit
parallel-prefix add and a two-way select into the operand register, and the
read of the selected accumulator, the clear gate and the write of the
accumulators lie outside it. Only the selected accumulator is clocked. The
scan flop (SDFHx1 at SS) takes about 80 ps from clock to output and about
25 ps of setup, which leaves about 850 ps for the loop logic after the
uncertainty.

The 16 x 16 complex products (17 x 16 in the butterfly) take two pipeline
stages. The first stage forms the partial products with radix-4 Booth
recoding, as described in "Design and Realization of a High Speed 64 x 64-bit
Multiplier for Low Power Applications", section 2.1.2.3, and reduces them to
two rows with 4:2 compressors (section 2.2.2 of the same document). The two
products of each output part share one tree, which ends in a registered
carry-save pair. The second stage is the final adder, a parallel-prefix
(Sklansky) form of the carry-lookahead adder of section 4.3 of the same
document. The rounding half to even and the saturation follow the product
register. Each complex product uses four real multipliers. The
three-multiplication split of "Design & Analysis of an Area-Efficient Binary
Multiplier Architecture", section B, stays bit-exact and saves one
multiplier, but its pre-adder lengthens the first stage, so it is held in
reserve for area.

8.1 Port drivers and loads
--------------------------

Each input is driven by BUFx4_ASAP7_75t_L and each output drives 5 fF. A
BUFx4 is a medium buffer of the kind the top places at a block boundary.
The load stands for about 30 um of top-level wire on the upper layers
(0.147 fF/um on M7, 4.4 fF) plus one input pin (about 0.5 fF). The
hand-off timing models are written without the input driver, because the
top counts its own (integration notes, section 1).

9 Size
======

The target is about 52,000 standard cells as placed, counted without the
six macros, tap cells and fill. The plan's rough split at synthesis is
listed below.

=====================================  ======
Unit                                   Cells
=====================================  ======
Butterfly units (two)                  12,000
Twiddle ROM and FFT control             2,500
Capture                                 1,000
Rotator                                 8,000
Windows                                 1,500
Cross-spectrum and read-modify-write   11,000
Term accumulate                         5,500
Newton                                  3,500
Register file and readback              5,000
Control                                 1,000
Total at synthesis                     51,000
=====================================  ======

The plan expected placement to add about 4,700 cells. These were hold
buffers at the macro inputs (about 3,000, since each input needs about
50 ps of hold), scan hold buffers (about 1,400) and the clock tree (about
300). With two butterfly units the split would place about 55,700 cells,
7% over the target, so the synthesis budget is about 47,000 cells. The
trial synthesis counts the cells, and ``BUTTERFLIES`` is set to bring the
placed count nearest 52,000. One butterfly unit saves about 6,000 cells and
places about 49,700.

The trial synthesis of the full RTL gave 53,637 cells with two butterfly
units and 47,200 with one, so it ran over its budget. With the 4,700 cells
that placement was expected to add, two units would place about 58,300
cells and one unit about 51,900. ``BUTTERFLIES`` is therefore 1, and a
block pair takes at most 5,700 cycles (5,512 measured in the workload run
of the testbench) in place of 3,400. The BUILD register reports the
butterfly count, and the testbench applies the limit that belongs to it.

9.1 Measured counts
-------------------

The cell counts of run 10 at each stage of the flow are listed below. The
stages are the synthesized netlist, the floorplan after scan replacement
and tie insertion, placement with its repair, the clock tree with its
repair, global routing with its repair, the routed block before the ECO,
and the final block after it. Macros, tap cells, fill and decap are not
counted among the standard cells.

===========================  =========  =========  =========  ======  ======  ======  ======
Kind                         Synthesis  Floorplan  Placement  Clock   Global  Routed  Final
                                                              tree    route
===========================  =========  =========  =========  ======  ======  ======  ======
Logic cells                     37,156     37,156     37,156  37,156  37,156  37,156  37,156
Synthesis buffers                3,434      3,434          0       0       0       0       0
Flip-flops                       6,869      6,869      6,869   6,869   6,869   6,869   6,869
Clock gates                        104        104        104     104     104     104     104
Tie cells                            2        270        262     262     262     262     262
Clock buffers and inverters          0          0          0   1,339   1,339   1,339   1,339
Port and repair buffers              0          0      2,347   2,359   2,406   2,406   2,412
Hold buffers                         0          0          0   8,027   8,700   8,700   8,920
Standard cells                  47,565     47,833     46,738  56,116  56,836  56,836  57,062
SRAM macros                          6          6          6       6       6       6       6
Tap, fill and decap                  0      3,887      3,887   3,887   3,887  72,982  72,956
===========================  =========  =========  =========  ======  ======  ======  ======

The table is printed by ``tools/cell_census.py``, which reads the stage
databases of a build and tells the buffers apart by the instance names that
their tools give them::

   openroad -python -exit -threads 2 tools/cell_census.py build/flow/results/asap7/imdc/base

Logic cells, flip-flops and clock gates do not change after synthesis. Their
sum, 44,129, is the count without buffers and ties that the sign-off run of
run 10 reports. The flip-flops become SDFH scan flops at the floorplan. The
3,434 buffers from synthesis are removed at the start of placement, and
placement repair buffers those nets again. Each tied pin gets its own tie
cell at the floorplan, 256 of them on the write masks of the four
register-file macros, and the scan stitch removes the eight on the
``scan_out`` ports. The ECO adds 220 hold buffers and 6 repair buffers.

9.2 Hold buffers
----------------

The hold buffers of the final block of run 10 are listed below by the path
that each one delays, against the plan. Each buffer is traced through
combinational cells to the pins at both ends of its path, and a buffer that
feeds a scan input is counted as scan. The same script prints this table.

==================================================  =====  ======
Path                                                Plan   Run 10
==================================================  =====  ======
Scan inputs, from the previous flop of the chain    1,400   3,655
SRAM inputs (estimate, typical-only macro views)    3,000   2,472
Register data inputs, from input ports                  0     718
Register data inputs, from ``axil_clk`` registers       0   1,718
Register data inputs, between ``clk`` registers         0     357
Total                                               4,400   8,920
==================================================  =====  ======

The SRAM figure is an estimate because the macros' typical view, with 50 ps
of hold at its inputs, is used at SS and FF alike. The analysis of run 11
gives each buffer to the worst endpoint whose path runs through it and
splits the hold requirement of each class into skew, derate, uncertainty,
library hold and margin. That method places 8,202 of the buffers, so its
class totals differ somewhat from the table above.

9.3 Against the plan
--------------------

The routed block of run 10 holds 57,062 standard cells, 9.7% above the
target and 5,162 above the plan's 51,900 for one butterfly unit.
Synthesis stayed close to the plan's basis, with 47,565 cells from the
frozen RTL against 47,200 in the trial synthesis. The difference lies in
the cells that the flow adds after synthesis.

Hold buffers are 8,920 against 4,400. The plan put most of them at the SRAM
inputs, which take 2,472. The scan chains are stitched in placement order
within strips and not by clock leaf, so neighbouring flops of a chain can
hang on different leaves or gated branches, and a path from QN straight to
SI has no delay to absorb the skew between them. Run 11 found no hold
buffer on any of the 2,939 chain links between flops on one leaf, and
buffers on 2,018 of the 2,750 links between flops under different clock
gates. Scan takes 3,655 buffers against 1,400.

The plan counted no hold buffers on register data paths, which take 2,793
in run 10. Of these, 1,718 lie on paths from ``axil_clk`` registers into
the ``clk`` domain, which carry 28 ps of hold uncertainty. Another 718 lie
behind the input ports, whose minimum input delay of 0 is counted from the
mean clock arrival, so a register clocked after the mean needs delay. The
remaining 357 lie between ``clk`` registers. The flow repairs hold to 10 ps
past the uncertainty, which adds to every group.

The plan counted no repair buffers, and run 10 has 2,412. Of these, 270 are
port buffers at the inputs and outputs, and most of the rest come from the
slew and capacitance repair at placement, which found 353 slew and 226
capacitance violations once the synthesis buffers were removed (placement
log of run 10). The clock tree has 1,339 cells against 300. It
holds the tree builder's buffers and its dummy loads for balance, as well as
the cells that the flow's clock script adds after it (split wide leaves,
delay buffers ahead of clock gates and at the ``axil_clk`` root, and one
buffer per SRAM clock pin). The 262 tie cells were not counted either.

The design is kept as it is. No logic is added or removed to move the
count, and ``BUTTERFLIES`` stays at 1, as chosen from the trial synthesis.
The outline fixed at RTL freeze holds the routed block of run 10 at 58%
utilization.

9.4 Counts of release 1.1
-------------------------

The figures above are release 1.0's. Release 1.1 changes the clock tree,
the scan order and the hold repair (sections 5 and 6) with the RTL
unchanged. The counts of run 19, the routed run whose views the release
run (run 20) rebuilt, by stage:

===========================  =========  =========  =========  ======  ======  ======  ======
Kind                         Synthesis  Floorplan  Placement  Clock   Global  Routed  Final
                                                              tree    route
===========================  =========  =========  =========  ======  ======  ======  ======
Logic cells                     37,156     37,156     37,156  37,156  37,156  37,156  37,156
Synthesis buffers                3,434      3,434          0       0       0       0       0
Flip-flops                       6,869      6,869      6,869   6,869   6,869   6,869   6,869
Clock gates                        104        104        104     104     104     104     104
Tie cells                            2        270        262     262     262     262     262
Clock buffers and inverters          0          0          0   1,360   1,360   1,360   1,360
Port and repair buffers              0          0      2,347   2,370   2,389   2,389   2,392
Hold buffers                         0          0          0       0   1,950   1,950   2,148
Standard cells                  47,565     47,833     46,738  48,121  50,090  50,090  50,291
===========================  =========  =========  =========  ======  ======  ======  ======

The tree adds no hold buffers; hold is repaired once after global route
with the HB delay cells (1,950) and again in the ECO (198). The hold
buffers of the final block by the path they delay, against run 10 and the
plan:

==================================================  =====  ======  ======
Path                                                Plan   Run 10  Run 19
==================================================  =====  ======  ======
Scan inputs, from the previous flop of the chain    1,400   3,655     818
SRAM inputs (estimate, typical-only macro views)    3,000   2,472     426
Register data inputs, from input ports                  0     718     188
Register data inputs, from ``axil_clk`` registers       0   1,718     617
Register data inputs, between ``clk`` registers         0     357      99
Total                                               4,400   8,920   2,148
==================================================  =====  ======  ======

By hold class of ``tools/hold_census.tcl``, which counts each buffer by
the pins that it drives, the 2,148 serve SRAM inputs 262, register data
inputs 328, scan inputs 805 and other logic 753. The block holds 50,291
standard cells against the target of about 52,000, and its hold buffers
are under the plan's 4,400. The scan chains are walked again after the tree
so that 5,376 of their 6,861 links between flops stay within one clock leaf,
and none of those links has a hold buffer (runs 19 and 20).

9.5 Counts of release 1.2
-------------------------

Release 1.2 adds 432 flops of the second bin ranges and the logic of the
repairs (design review, section 6), and its ECO splits slow clock leaves
and repairs hold once more on the routed result (section 5, design review
section 7). The counts of run 25 by stage (``tools/cell_census.py`` on its
build; the stages to the route are run 24's). Release run 26 rebuilt the
same databases up to the tree byte for byte, and the same final netlist:

===========================  =========  =========  =========  ======  ======  ======  ======
Kind                         Synthesis  Floorplan  Placement  Clock   Global  Routed  Final
                                                              tree    route
===========================  =========  =========  =========  ======  ======  ======  ======
Logic cells                     38,577     38,577     38,577  38,577  38,577  38,577  38,577
Synthesis buffers                3,656      3,656          0       0       0       0       0
Flip-flops                       7,314      7,314      7,314   7,314   7,314   7,314   7,314
Clock gates                        113        113        113     113     113     113     113
Tie cells                            2        270        262     262     262     262     262
Clock buffers and inverters          0          0          0   1,355   1,355   1,355   1,355
Port and repair buffers              0          0      2,494   2,514   2,552   2,552   2,564
Hold buffers                         0          0          0       0   2,134   2,134   2,280
Standard cells                  49,662     49,930     48,760  50,135  52,307  52,307  52,465
===========================  =========  =========  =========  ======  ======  ======  ======

The ECO adds 146 hold buffers in its two rounds (101 and 45), 8 slew
buffers and the 4 buffers of the split leaves, which the census counts
among the port and repair buffers, since it tells buffers apart by the
names that the tree builder and the tree stage give them. The hold buffers of the final
block by the path they delay::

   Scan input (SI) of the next flop in a chain         741
   SRAM inputs                                         332
   Register data inputs, from input ports              354
   Register data inputs, from axil_clk registers       683
   Register data inputs, from clk registers            170
   Other                                                 0
   Total                                             2,280

The block holds 52,465 standard cells against the target of about
52,000 (+0.9%), 46,004 without buffers and ties.

10 Measured figures
===================

The figures of the release run of release 1.1 (run 20, a clean build from
the RTL to sign-off) are listed below against the targets, with release
1.0's (run 12) and release 1.2's (release run 26, a clean build from the
RTL to sign-off whose final DEF and netlist equal run 25's). The release
runs of releases 1.1.1 and 1.1.2 (runs 21 and 22), which change only the
timing models, rebuilt release 1.1's layout with the same figures. The run
table in runs/ gives the figures of every run.

======================================  ====================  ========================  ========================  ========================
Quantity                                Target or estimate    Run 12 (release 1.0)      Run 20 (release 1.1)      Run 26 (release 1.2)
======================================  ====================  ========================  ========================  ========================
Standard cells as placed                52,000                57,062                    50,291                    52,465
Cell area                               6,700 um²             7,878 um²                 7,440 um²                 7,768 um²
Die                                     21,862 um² at most    187.424 x 116.640 um      187.424 x 116.640 um      187.424 x 116.640 um
Block pair, one butterfly unit          5,700 cycles at most  5,512 cycles              5,512 cycles              5,512 cycles
Setup WNS at SS                         0 ps or better        +8.8 ps                   +5.5 ps                   +3.7 ps
Hold WNS at SS and FF                   0 ps or better        +15.5 ps SS, +5.9 ps FF   +24.3 ps SS, +6.4 ps FF   +15.7 ps SS, +9.0 ps FF
Static IR drop per rail                 Within 2%             1.27% (estimate)          1.27% (estimate)          1.27% (estimate)
SLVT share of cells                     At most 28%           7.1%                      8.0%                      7.6%
======================================  ====================  ========================  ========================  ========================
