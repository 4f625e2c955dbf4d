======================================
Ilmenite-IMDC interface specification
======================================

1 Ports
=======

Ilmenite-IMDC has two AXI4-Stream capture inputs from the digital front end,
a valid/ready coefficient output toward the predistorter, an AXI4-Lite slave
for control and status, and scan ports. Inputs are captured in a flop and
outputs other than ``scan_out`` are driven from a flop. The ready inputs
``coef_ready``, ``s_axil_bready`` and ``s_axil_rready`` each enable the
output register of their handshake, with the next beat staged behind it,
so no beat is repeated or dropped. No other path runs from an input
port to an output port. This specification describes release 1.2, and
section 7 gives what earlier releases lack. The ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, asserted low, asynchronous at the pin
   * - ``axil_rst_n``
     - in
     - 1
     -
     - AXI4-Lite reset, asserted low, asynchronous at the pin
   * - ``ref_tdata``
     - in
     - 64
     - ``clk``
     - Reference beat, two samples
   * - ``ref_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``ref_tuser``
     - in
     - 1
     - ``clk``
     - Block marker, 1 on the first beat of a 256-beat block
   * - ``ref_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``obs_tdata``, ``obs_tvalid``, ``obs_tuser``, ``obs_tready``
     -
     -
     - ``clk``
     - Observation stream, as the reference stream
   * - ``coef_data``
     - out
     - 36
     - ``clk``
     - {Q[17:0], I[17:0]} of one coefficient
   * - ``coef_index``
     - out
     - 3
     - ``clk``
     - Coefficient index, 0 to 7
   * - ``coef_last``
     - out
     - 1
     - ``clk``
     - 1 on index 7
   * - ``coef_valid``
     - out
     - 1
     - ``clk``
     -
   * - ``coef_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``axil_clk``
     - Byte address, bits 1:0 ignored
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - in, out
     - 32
     - ``axil_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     -
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - Always OKAY
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``axil_clk``
     -
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``axil_clk``
     - Registered
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs, connected by the flow
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs, tied low in the RTL and connected by the flow

AWPROT and ARPROT are not ports.

2 Capture streams
=================

2.1 Beat format
---------------

Each beat carries two consecutive samples in 16-bit two's complement, laid
out as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 15:0
     - I of sample 2m
   * - 31:16
     - Q of sample 2m
   * - 47:32
     - I of sample 2m+1
   * - 63:48
     - Q of sample 2m+1

2.2 Capture
-----------

A block is 256 beats (512 samples), and its first beat carries the marker
(``tuser`` = 1). Each stream runs on a separate handshake. While the engine
captures, ``tready`` is high on each stream until that stream's block is
complete, apart from the holds given below. Beats with ``tuser`` = 0 are
accepted and dropped until a beat with ``tuser`` = 1 arrives, which is beat
0 of the block, and beats 1 to 255 follow. Once a stream takes its block,
the marker of beats 1 to 255 is ignored. A stream that drops beats before
its marker cannot tell a marker on beats 1 to 255 from a block's own and
takes it as beat 0, so the front end must not send one (section 2.3). After
beat 254, ``tready`` is low in every second cycle until beat 255 is
accepted, because a beat taken at the coming edge is seen a cycle late.
After beat 255 the stream's ``tready`` stays low until the next capture, so
a stream that finishes first waits for the other. PAIR_COUNT increments
when both streams are complete.

The two markers of a capture are paired to one block. While both streams
drop beats before their markers they are kept in step as in the settle wait
(below), so a ``tvalid`` gap on one stream holds the other. When one stream
takes its marker while the other stream is still dropping beats, the first
stream keeps its block only if the other stream's marker is among the next
32 beats that the other stream accepts. Otherwise the first stream drops
the beats it has taken and hunts for its next marker. While the other
stream still hunts, the first stream takes no more than 33 beats of its
block and then holds ``tready`` low, so that it cannot reach its next
marker during a ``tvalid`` gap on the other stream. The window is counted
in beats, so a ``tvalid`` gap of any length on either stream does not
change the outcome. With both streams valid and their markers on
corresponding beats, the capture of a block takes 256 cycles.

During the settle wait the beats of both streams are accepted and dropped,
markers included, and the two streams are kept in step. A stream's
``tready`` is lowered once the stream has dropped two beats more than the
other, counting the beat that its ``tready`` may still take at the next
edge, so the numbers of beats dropped on the two streams never differ by
more than two. With ``tvalid`` high on both streams both ``tready`` are high
for the whole wait. Between the settle wait and the capture both
``tready`` are low for one cycle. In the other states, and in core reset,
both ``tready`` are low.

2.3 Front end obligations
-------------------------

The front end must send both streams with the same block structure, a
marker on beat 0 of every block and on no other beat, and the markers on
corresponding beats, that is on beats whose samples belong to the same
instant apart from a fractional delay, which DELAY compensates (section
4.2).

When a capture starts, the next beats of the two streams must lie fewer
than 32 beats apart in that block structure. In normal operation the engine
keeps this itself, because every capture stops both streams at the end of
the same block and the settle wait drops the same beats from both to
within two. After a core reset or an abandoned capture, both streams stop
together and the settle wait keeps their distance, so the distance is the
one that the front end had when ``tready`` fell. A ``tvalid`` gap of a few
cycles on either stream leaves a distance of a few beats, far inside the
bound. A front end whose streams can drift further apart must bring them
back together before the next capture.

Within the bound, the capture pairs the markers of one block. If the
partner of a stream's next marker was dropped before the capture started,
the other stream's next marker belongs to the following block and lies at
least 224 beats away. The first stream therefore finds no partner within
32 beats and returns to the hunt, and both streams then take the marker of
the following block. Streams 32 to 223 beats apart find no pair, and the
engine stays in CAPTURE until the front end brings them together or the
enable is cleared. A pair of different blocks is never formed below 224
beats.

The settle time (SETTLE, in core cycles) must cover the predistorter's
latency from the acceptance of the last coefficient beat to the first
sample produced with the new coefficients, plus the largest number of beats
that the front end holds per stream while ``tready`` is low. Those beats
drain at one per cycle during the settle wait while both streams are
valid, so no beat captured after it was produced with the old
coefficients. Because the streams are kept in step, a ``tvalid`` gap on
one stream also holds the other, and SETTLE must cover the gaps expected
during the wait as well.

3 Coefficient port
==================

An update is eight beats with ``coef_index`` 0 to 7 in order and
``coef_last`` on index 7. Each beat carries the current coefficient
{Q, I} of its index, changed or not. A beat is held with ``coef_valid``
high until ``coef_ready`` accepts it, and beats can be accepted on
consecutive cycles. The predistorter adds c times the basis term to its
output and must apply the eight coefficients together when it accepts the
beat with ``coef_last``.

An update is sent after each Newton step, after a load is applied, and on
the first enable after a core reset (zero coefficients, or the loaded ones
if a load has been applied since). UPDATE_COUNT increments when the last beat of a
Newton update is accepted. While ``coef_ready`` is low the engine waits
with the beat unchanged, the streams are not accepted and no pair is
measured. The settle wait starts after the last beat is accepted.

4 AXI4-Lite slave
=================

4.1 Transfers
-------------

The slave decodes a 12-bit byte address and ignores bits 1:0. AW and W are
accepted independently and in either order, and the write is performed when
both are held, after which B is issued. No new AW or W is accepted until B
has been accepted. One read is outstanding at a time. ``bresp`` and
``rresp`` are always OKAY. An unmapped read returns 0, and a write to an
unmapped or read-only address is ignored. ``wstrb`` applies per byte to the
read-write registers. A bit of CMD or FLAGS counts only if the strobe of its
byte is set.

A write is performed at the first ``axil_clk`` edge after the later of its
AW and W transfers at which the core is not in reset, and ``bvalid`` rises
at that edge. A read whose AR transfer is at edge R takes the register's
value at edge R+1, and ``rvalid`` rises at edge R+2.

Reads complete normally while the core is in reset, and writes wait.
``awready`` and ``wready`` are registered behind the register file's own
flop of the core reset, so AW and W can still transfer at the first two
``axil_clk`` edges at which the core is in reset. Such a write is held in
the slave and performed at the first ``axil_clk`` edge after the reset. From
the third edge of the reset until one ``axil_clk`` cycle after it,
``awready`` and ``wready`` are low and no AW or W is accepted.

4.2 Registers
-------------

The registers are listed below. Fields not listed read as 0, and shadow
registers read back their shadow value.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 54

   * - Address
     - Name
     - Access
     - Fields (default)
   * - 0x000
     - CTRL
     - RW
     - [0] enable (0)
   * - 0x004
     - CMD
     - W, reads 0
     - [0] commit, [1] load, [2] clear. A 1 issues the command.
   * - 0x008
     - STATUS
     - RO
     - [2:0] engine state, [4] core in reset, [8] load pending,
       [9] clear pending
   * - 0x00C
     - FLAGS
     - R, write 1 to clear, sticky
     - [7:0] pr_zero[t], [15:8] coef_saturated[t], [16] avg_saturated.
       Cleared by a write of 1 (section 4.5), by clear or by core reset.
   * - 0x010
     - COUNT
     - RW shadow
     - [2:0] log2 of the average count (1). A write of 0 stores 1 and a
       write of 7 stores 6.
   * - 0x014
     - DELAY
     - RW shadow
     - [6:0] delay D, signed, in 1/64 sample (0). The observation is
       delayed by D/64 samples, so a lag of tau samples is aligned with
       D = -64 tau.
   * - 0x018
     - TERM_EN
     - RW shadow
     - [7:0] term enables (0)
   * - 0x01C
     - SETTLE
     - RW shadow
     - [19:0] settle time in core cycles (256). 0 skips the wait.
   * - 0x020 + 4t
     - RANGE_t
     - RW shadow
     - First range of term t: [8:0] first bin, [24:16] last bin (0, 0)
   * - 0x040 + 8i
     - INIT_I_i
     - RW
     - [17:0] initial coefficient I, read sign-extended (0)
   * - 0x044 + 8i
     - INIT_Q_i
     - RW
     - [17:0] initial coefficient Q, read sign-extended (0)
   * - 0x080 + 8i
     - COEF_I_i
     - RO
     - Current coefficient I, sign-extended
   * - 0x084 + 8i
     - COEF_Q_i
     - RO
     - Current coefficient Q, sign-extended
   * - 0x0C0
     - PAIR_COUNT
     - RO
     - Block pairs captured, 32-bit, wraps
   * - 0x0C4
     - UPDATE_COUNT
     - RO
     - Newton updates sent, 32-bit, wraps
   * - 0x0C8
     - PASS_COUNT
     - RO
     - Increments when a final pass starts and when it ends, so it is odd
       while a pass runs
   * - 0x0D0 + 4t
     - RANGE2_t
     - RW shadow
     - Second range of term t: [8:0] first bin, [24:16] last bin (511, 0)
   * - 0x0F8
     - BUILD
     - RO
     - Number of butterfly units, 1 or 2 (the parameter ``BUTTERFLIES``)
   * - 0x0FC
     - ID
     - RO
     - 0x494D4443
   * - 0x100 + 8(4t+f)
     - TERM_LO
     - RO
     - Bits 31:0 of sum f of term t. The read latches bits 41:32.
   * - 0x104 + 8(4t+f)
     - TERM_HI
     - RO
     - Bits 41:32 latched by the latest TERM_LO read, sign-extended

The indices t and i run from 0 to 7, and the sum index f is 0 for C_re, 1 for
C_im, 2 for Po and 3 for Pr. The engine state codes are 0 IDLE, 1 SEND,
2 SETTLE, 3 CAPTURE, 4 FFT, 5 SPECTRAL, 6 FINAL and 7 NEWTON. The average
count is 2\ :sup:`COUNT`, from 2 to 64.

4.3 Configuration and commands
------------------------------

COUNT, DELAY, TERM_EN, SETTLE, RANGE_0 to RANGE_7 and RANGE2_0 to RANGE2_7
are shadow registers. A commit copies all of them into the committed set in
one ``axil_clk`` cycle. The engine takes a snapshot of the committed count,
delay, term enables and both ranges of every term at the start of each
average. The snapshot is taken as the settle wait ends (or at the enable
when the average starts from IDLE), before the capture waits for the
markers. The committed SETTLE is read when a settle wait starts. CTRL and
the INIT registers act directly.

Load and clear are commands to the core. A load copies the eight INIT pairs
into the current coefficients in one cycle and is applied only between
averages, in IDLE or after the settle wait of an update. After a settle
wait the engine then sends the coefficients and waits the settle time. In
IDLE a load is applied at once, and its update is sent at the next enable. A clear clears FLAGS and
acts at once in any state. Each command shows as pending in STATUS from its
write until the core has acted on it. Selected flags are cleared by a write
to FLAGS, without a command (section 4.5).

4.4 Reading results
-------------------

The term sums keep the results of the last final pass until the next pass
starts and clears them. A TERM_LO read returns bits 31:0 and latches bits
41:32 of the same value, which the next TERM_HI read returns. To read a
complete set of results, software reads PASS_COUNT, then the TERM_LO and
TERM_HI pairs it needs, then PASS_COUNT again, and accepts the results only
if both PASS_COUNT readings are equal and even. PASS_COUNT changes no later
than the first change of a sum at the start of a pass, and no earlier than
the last change at its end.

A load replaces all eight coefficients in one cycle. During the Newton step
the coefficients change one part at a time. A set of COEF readings taken
without a load or a core reset in between is consistent if UPDATE_COUNT reads u and
PASS_COUNT reads 2u both before and after it, because then each final
pass has been followed by its update.

4.5 Clearing flags
------------------

A write to FLAGS clears each flag whose data bit is 1 in a byte whose strobe
is set, that is bits 7:0 with ``wstrb[0]``, bits 15:8 with ``wstrb[1]`` and
bit 16 with ``wstrb[2]``. These are the selected flags. Every other flag,
bits 31:17 and every other register are unchanged, and the response is
OKAY. A write that selects no flag changes nothing. Software that writes
back the value it read from FLAGS clears exactly the flags that the read
reported, and a flag that read as 0 and is raised later stays set.

The write passes to the core as the load and clear commands do. Its events
are listed below, in rising edges of ``axil_clk`` counted from edge A, at
which the later of its AW and W transfers takes place. The ``clk`` edge
that lies between ``axil_clk`` edges n and n+1 is called core edge n+0.5.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - A
     - Later of the AW and W transfers
   * - A+1
     - Write performed, ``bvalid`` rises
   * - A+1.5
     - Selected flags cleared in the core

A write that is held over a core reset (section 4.1) takes these events
from the ``axil_clk`` edge at which it is performed, in place of edge A+1.

At core edge A+1.5 a selected flag is cleared unless the engine raises it
at that edge, in which case it stays set, as with a clear. A selected flag
raised at an earlier edge is cleared, and a flag raised at a later edge is
set as usual. A read with its AR transfer at edge R returns FLAGS as left
by core edge R+0.5 (section 4.1), which gives the results below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - AR transfer
     - FLAGS returned
   * - At edge A or earlier
     - The value before the clear
   * - At edge A+1 or later
     - The value after the clear, with the flags raised since then

The core is in reset at the ``clk`` edges from the third after ``rst_n``
falls to the second after it rises, and the register file at the
``axil_clk`` edges from the third after ``axil_rst_n`` falls to the second
after it rises. The outcome of a FLAGS write that meets another request is
given below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Flag raised by the engine at core edge A+1.5
     - The flag stays set.
   * - CMD write with clear before or after a FLAGS write
     - Each acts at core edge A+1.5 of its own write, in the order of the
       writes. A write is performed only after the previous response has
       been accepted, so the two edges are at least three ``axil_clk``
       cycles apart and a clear is never pending when a FLAGS write acts.
   * - FLAGS read in the cycle of the write or the next
     - As given in the table above.
   * - Core reset alone, with AW or W not transferred when ``awready``
       and ``wready`` fall
     - ``awready`` and ``wready`` stay low while the core is in reset and
       one ``axil_clk`` cycle more (section 4.1). The write then completes
       as usual and clears the selected flags raised since the reset.
   * - Core reset alone, with AW and W transferred and the core in reset
       at the next ``axil_clk`` edge
     - The write is held and performed at the first ``axil_clk`` edge
       after the reset (section 4.1). It then completes as usual and
       clears the selected flags raised since the reset.
   * - Core reset alone, with AW and W transferred and the core out of
       reset at the next ``axil_clk`` edge
     - The write completes with OKAY. If the core is in reset at core edge
       A+1.5, the reset clears every flag and the write has no further
       effect. Otherwise the selected flags are cleared at that edge.
   * - AXI4-Lite reset alone, with the register file in reset at edge A+1
       or before both AW and W are transferred
     - The write is dropped. ``bvalid`` does not rise and no flag changes.
   * - AXI4-Lite reset alone, with the register file first in reset after
       edge A+1
     - The selected flags are cleared at core edge A+1.5. The reset may
       drop the response before it is accepted.
   * - Write in the first ``axil_clk`` cycle after an AXI4-Lite reset
     - Completes as usual (section 5). The reset neither clears nor sets a
       flag.
   * - Write in the first ``axil_clk`` cycle after a core reset
     - Waits while ``awready`` and ``wready`` are low, then completes as
       usual and clears the selected flags raised since the reset.

5 Resets
========

Each reset pin must be held low for at least four rising edges of its
clock, with that clock running. The ports of a domain are quiet from the
third rising edge of its clock after the pin falls, and can become active
from the third rising edge after the pin rises. The register file sees
the core reset late, so ``awready`` and ``wready`` fall and rise later
than the core's ports, and a write that transfers early in a core reset is
held until the reset ends (section 4.1). The behaviour at the ports
while one reset is asserted alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - ``rst_n`` alone
     - ``axil_rst_n`` alone
   * - ``ref_tready``, ``obs_tready``
     - Low
     - Low once the cleared enable reaches a capture, which is abandoned.
       A pair in its FFT or spectral pass completes first.
   * - ``coef_valid``
     - Low, an update in progress is cut short
     - As in operation. An update in progress completes.
   * - ``s_axil_awready``, ``s_axil_wready``
     - Low, writes wait (section 4.1)
     - Low
   * - ``s_axil_arready``, ``s_axil_rvalid``, ``s_axil_bvalid``
     - As in operation
     - Low, a transfer in progress is dropped
   * - Register reads
     - Core values read as reset (zero coefficients, counters, flags and
       sums), STATUS[4] = 1
     - No read is accepted

A core reset also discards a pending load or clear, and makes a send of the
coefficients pending for the next enable. An AXI4-Lite reset returns the
registers, the committed set included, to their defaults, clears the TERM_HI latch, and discards a
pending load or clear without issuing it. The core takes no load, clear or
FLAGS write from the first ``clk`` edge at which the register file is in
reset to the first after its last reset edge, so a load that the engine has
not applied by the register file's first reset edge is discarded. The
AXI4-Lite master must be reset with ``axil_rst_n``. A write or read
presented in the first ``axil_clk`` cycle after either reset ends completes
normally, and a write waits only while the core is still in reset. After a
core reset the streams are accepted and coefficients sent only once the
enable is set. A FLAGS write that meets a reset of either domain has the
outcome given in section 4.5.

6 Concurrent requests
=====================

The outcome wherever two requests meet on one register or resource is
given below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Shadow register write and commit
     - Writes are performed one at a time. A commit copies each shadow
       write whose response was issued before the commit's write.
   * - Commit while the core takes its snapshot
     - The snapshot holds the whole old set or the whole new set, never a
       mix. On the same core edge it holds the old set.
   * - Shadow write or commit during an average or a settle wait
     - No effect on the running average or wait.
   * - Load or clear written while the same command is pending
     - Absorbed by the pending command, which acts once.
   * - INIT write while a load is pending
     - The load applies the INIT values held when it is applied.
   * - Load and clear in one CMD write
     - Both are issued and act independently.
   * - Clear and a flag event in the same core cycle
     - The flag is set after the clear.
   * - FLAGS write and a flag event, a clear, a read of FLAGS or a reset
     - As given in section 4.5.
   * - TERM_LO read during a final pass
     - Returns a partial sum. The PASS_COUNT rule of section 4.4 rejects
       it.
   * - TERM_HI after a TERM_LO of another sum
     - Returns bits 41:32 of the sum read by the latest TERM_LO. Before any
       TERM_LO read since the AXI4-Lite reset it returns 0.
   * - AXI4-Lite write and read of one address in flight together
     - The order is free. The read returns the whole old or the whole new
       value. For FLAGS the order is given in section 4.5.
   * - Counter or status read while it changes
     - The order is free. The read returns the old or the new value.
   * - Write during core reset
     - Held off with ``awready`` and ``wready`` low, or held in the slave
       if AW and W transferred at the first two ``axil_clk`` edges of the
       reset, then performed after the reset (section 4.1). It is not lost.
   * - Load or clear pending when a reset of either domain starts
     - Discarded. STATUS shows no pending command after the reset.
   * - ``coef_ready`` low
     - The beat is held and the engine waits. No stream beat is accepted
       and no data is lost.
   * - Core reset during an update
     - The update is cut short. A complete update follows at once if the
       enable is still set, or else at the next enable.
   * - Enable cleared during the FFT or spectral pass
     - The engine stops at the end of the pair without an update, and the
       partial average is abandoned. If the enable is set again before the
       pair ends, the average continues.
   * - Enable cleared after the final pass has started, or while an
       update is sent or settles
     - An update that has started, whatever its cause, is sent whole and
       its settle wait completes before the engine stops.
   * - Enable cleared during a capture
     - The capture is abandoned at once and PAIR_COUNT is unchanged. The
       next enable starts a new average, whose capture pairs the markers of
       one block (section 2.3).
   * - Marker on beats 1 to 255 of a block, or during the settle wait
     - Ignored while a stream takes its block, or dropped with the beat in
       the settle wait. A stream that hunts takes it as beat 0, so the
       front end must not send one (section 2.3).
   * - Marker on one stream while the other stream's marker is not among
       its next 32 beats
     - The first stream's beats are dropped and it hunts for its next
       marker (section 2.2).
   * - ``tvalid`` low on one stream during the settle wait, or while both
       streams drop beats before their markers
     - The other stream's ``tready`` falls once it has dropped two beats
       more. The settle wait still ends after SETTLE cycles.

7 Releases
==========

The releases differ at the ports and registers only as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Release
     - Difference
   * - 1.0, 1.1.x
     - FLAGS is read-only. A write to FLAGS is ignored and completes with
       OKAY, so flags are cleared only by clear or by a core reset. Each
       term has one bin range, and 0x0D0 to 0x0EC are unmapped. During the
       settle wait both ``tready`` are high throughout, and each stream
       starts its capture at its own next marker without pairing. A write
       whose AW and W transfer at the first two ``axil_clk`` edges of a
       core reset is performed inside the reset, so a load written there
       is lost. An AXI4-Lite reset that starts as the engine applies a
       pending load can apply it a second time from the cleared INIT
       registers.
   * - 1.2
     - A write to FLAGS clears the selected flags (section 4.5). Each term
       has a second bin range, RANGE2_t (section 4.2). The settle wait
       keeps the streams in step and the capture pairs the markers of one
       block (section 2.2). A write accepted at the start of a core reset
       is held and performed after it (section 4.1), and the core takes no
       command while the register file is in reset (section 5). Ports and
       every other address and field are those of 1.1.x.