===============================
Ilmenite-IMDC design review
===============================

1 Review of the plan
====================

The plan was reviewed against the requirements before design work began.
Each finding was shown with a concrete failing case, and the plan was fixed
before the RTL was written. The findings cover ordinary operation (R),
limits, errors and mode changes (L) and budgets (B). They are listed below
with the fix and the test or run that covers each. Testbench runs are named
by their test argument and described in the testbench and test plan. The
other checks belong to sign-off or are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A ready input registered at the boundary is seen one cycle late.
       With ``coef_ready`` high, index 0 is sent twice, and a beat is lost
       whenever ready was low. ``s_axil_bready`` and ``s_axil_rready``
       fail the same way.
     - Medium
     - Each ready input enables the output register of its handshake,
       with the next beat staged behind it.
     - ``test=handshake`` checks each coefficient beat and AXI4-Lite
       response once and in order under random ready.
   * - R2
     - A = 32767, B = -32768, W = 32767 gives A - B = 65,535, which wraps
       to -1 in 16 bits, so the output is 0 instead of 32,767.
     - Medium
     - A - B is formed at 17 bits, multiplied at 17 x 16 and rounded once.
     - ``test=limits`` compares full-scale blocks of opposite sign with
       the model.
   * - R3
     - The sum of a bin read at edge 0 can be written at edge 2 at the
       earliest, when the same single-port bank must read bin 2. Writing at
       edge 1 puts the 240 ps read, a saturating add and 50 ps of setup in
       one cycle.
     - Medium
     - Read at edge 2n and write at edge 2n+3, each bank reading on one
       clock parity and writing on the other. The final pass starts after
       the last write.
     - Exact sums in all testbench runs, the access assertion in the bank
       wrapper, and the placed timing of the averaging path in runs/
   * - R4
     - With the observation holding E + c Yr, the step c + C/Pr moves a
       coefficient of 0.25 to 0.5, 1.0 and then saturation.
     - Medium
     - The predistorter adds c times the basis term, and the step is
       c - C/Pr.
     - ``test=closed_loop`` converges in one update, with no change at
       the next.
   * - R5
     - A TERM_LO read before a final pass ends and a TERM_HI read after it
       differ by 2\ :sup:`32`.
     - Low
     - A TERM_LO read latches the upper bits, the sums hold until the next
       pass starts, and a pass counter is readable.
     - ``test=config`` reads TERM_LO before a pass starts and TERM_HI
       after it.
   * - L1
     - After one load the toggle and the core's copy are both 1. An AXI4-Lite
       reset alone returns the toggle to 0, so the core loads again, and a
       core reset alone clears the copy, with the same result.
     - High
     - A core reset loads each copy from the toggle, and an AXI4-Lite reset
       alone sets each toggle to the copy.
     - ``test=core_reset`` and ``test=axil_reset`` assert each reset alone
       after an odd number of commands and check that no update follows
       and no command is pending.
   * - L2
     - While no update runs, the clock gates of the coefficients and sums
       are closed, so a core reset leaves the old values to be read back.
     - High
     - Each gate enable includes its group's reset.
     - ``test=core_reset`` resets the core while idle with non-zero
       coefficients and sums, and reads back zeros at once.
   * - L3
     - At a count of 2 the update leaves about 1,490 cycles after the last
       spectral pass, so the first pair of the next average is measured
       with the old coefficients and pushes a converged search 50% away.
     - High
     - The engine runs the final pass and Newton step, sends the update,
       waits the settle time and only then starts the next average.
     - ``test=closed_loop`` converges at counts of 64 and 2, and each run
       with several averages checks that stale markers are dropped.
   * - L4
     - Without related clocks every register bit into the core is an
       unsynchronized crossing. With about 300 ps of ``clk`` insertion
       against 120 ps on ``axil_clk``, about 600 bits from the register
       file are each 150 ps short of hold.
     - Medium
     - The clocks are declared related, the resets get reset-crossing
       entries with bounded delays, and the ``axil_clk`` tree is built to
       the ``clk`` insertion within 30 ps.
     - The crossings check of sign-off, and the hold-buffer count after
       the clock tree in runs/
   * - L5
     - A bin range written in two registers can be taken between the two
       writes, and a whole average runs on a mixed range.
     - Medium
     - Shadow registers with a commit command. The snapshot takes only the
       committed set.
     - ``test=config`` writes shadow registers across an average start
       and commits them at the next one.
   * - B1
     - M6 and M8 are both horizontal, so without M7 metal the M9 pins
       reach nothing below M8. An M7 strap wider than minimum covers
       reserved tracks.
     - High
     - M7 stripes of 0.032 um on unreserved tracks at the M5 strap pitch,
       about 3.6% of the usable tracks.
     - The grid and IR checks of sign-off, and the M7 reservation check on
       the routed database
   * - B2
     - A 26 um butterfly channel holds 739 um² after its halos against
       774 um² for one unit at full density. The platform's 10 um halo
       leaves no width in the averaging channel.
     - Medium
     - FFT region 72 um wide with 36 um channels, twiddle ROM east of the
       banks, term accumulate north of the averaging banks, 2 um halos.
     - Placement density and the global-route congestion map in runs/
   * - B3
     - The split adds to 51,000 cells at synthesis, and placement adds
       about 4,700, so the block places about 7% over 52,000.
     - Medium
     - A synthesis budget of about 47,000 cells, with ``BUTTERFLIES``
       chosen on the placed count.
     - Cell counts at synthesis and after placement in the run table
   * - B4
     - On a 180.000 um die the last M7 track has index 2,812, which is
       1 mod 3, so a copy mirrored east to west puts the block's wires on
       the top's reserved tracks.
     - Medium
     - Die width 0.032 + 0.192 n um, and the block's x origin on the top's
       0.192 um grid, stated in the integration notes.
     - The M7 reservation check on the routed database and on the LEF
       abstract

2 Second review
===============

The fixed plan was reviewed again in the same way, because the fixes above
changed the architecture. Its six cases and the decisions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - Decision
     - Test or run
   * - After a core reset or a coefficient load, the first Newton step used
       coefficients that the predistorter did not hold.
     - Fixed. Loads apply only between averages. After a load or a core
       reset the engine sends all eight current coefficients and waits the
       settle time before the first pair.
     - ``test=closed_loop`` and ``test=core_reset`` check that no stream
       beat is taken before the update, and the loop converges again after
       ``rst_n`` alone.
   * - Hold between ``clk`` and ``axil_clk`` had no allowance for skew
       between the two clock pins.
     - Fixed in the constraints. 20 ps of pin-to-pin skew is added to the
       setup and hold uncertainty between the clocks, in both directions
       and at both corners. The integration notes bound the pin skew to
       20 ps as a top-level check.
     - Setup and hold sign-off in ``func`` at SS and FF
   * - The settle wait did not remove old samples held by stalled streams.
     - Fixed. During the settle wait both streams are accepted and
       discarded, and capture starts only at a block marker after it. The
       settle time must cover the front end's buffering.
     - Each testbench run with several averages checks that a held marker
       beat and stale filler are dropped during the settle wait.
   * - A core reset during capture could leave the streams misaligned.
     - Fixed with a block marker (``ref_tuser``, ``obs_tuser``) on both
       streams. Each stream discards beats until its marker.
     - ``test=core_reset`` resets the core in mid-capture with unequal
       beat counts and checks the next pair exactly.
   * - The pass counter did not show a read taken during a final pass.
     - Fixed. PASS_COUNT increments when a pass starts and when it ends,
       so it is odd while a pass runs.
     - ``test=workload`` and ``test=config`` read an odd PASS_COUNT during
       a pass.
   * - Commands written during a core reset were acknowledged and lost.
     - Fixed. The register file accepts no write while the core is in
       reset.
     - ``test=core_reset`` writes a load during a core reset, which is
       held off and then applied.

3 Later changes
===============

Changes of the architecture after the reviews were worked through in the
same way, with a failing case sought for each. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Change and case sought
     - Finding
     - Test or run
   * - Operand register with forwarding in the term accumulate loop. Case
       sought: bin k and bin k+1 of one term, where bin k's sum is not yet
       in the accumulator when bin k+1's operand is read.
     - Held. The operand takes the adder's sum whenever the two bins share
       a term, and a bin of no term never sets the forward flag, so a term,
       a bin of no term and the same term again reads the written sum (it
       cannot occur anyway, since every term has one contiguous range).
     - Comparison with the previous module over 4.2 million random cycles
       with alternating and repeated terms, and every testbench run
   * - One butterfly unit (``BUTTERFLIES`` = 1). Case sought: the block
       pair within an average overrunning the figure for one unit.
     - Held. 5,512 cycles against about 5,700.
     - ``test=workload`` (FIGURE pair_cycles), run 01

4 Review of the clock and scan changes
======================================

The clock structure, the scan order and the hold repair were changed for
release 1.1 with the RTL frozen. The proposed changes were reviewed in the
same way as the plan, against the requirements, sections 5 to 8 of the
block specification, run 11 and the constraints. The review worked a chain
across clock gates, an SRAM write and read with the moved clock pin, paths
from ``axil_clk`` into ``clk`` and back, shift mode at 100 MHz, the common
trunk and the repair move, at SS and FF. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A target of 25 ps for the ``axil_clk`` mean arrival after ``clk``
       on placement estimates. Routing moved ``axil_clk`` about 11 ps
       later against ``clk`` than the estimate in run 12 (14.5 ps early
       estimated, 3 ps early at sign-off), so the routed offset would be
       about 35 ps at SS, beyond the 30 ps that section 5 gave.
     - Medium
     - The target is 10 ps on the estimate, so that the routed offset is
       about 20 ps. Section 5 states the new offset.
     - Clock arrivals of the release run in the integration notes
   * - C2
     - With ``axil_clk`` later, the three ``clk`` to ``axil_clk``
       endpoints at +11 ps of hold at FF go to about -13 to -17 ps.
     - Low
     - Hold repair covers them. The hold cells are counted by class
       before and after.
     - Run record of release 1.1, hold census
   * - C3
     - The only hold repair before the ECO keeps 10 ps of margin, while
       run 11 measured a move of -14.6 ps from global to detailed route,
       so the ECO may meet many more endpoints than in run 10. HB4xp67
       delays 35 to 45 ps at FF and 62 to 87 ps at SS, not 30 ps.
     - Medium
     - The ECO repairs on the extracted parasitics and routes the whole
       block in any case. Its margin is raised from 8 to 10 ps for the
       2.1 ps move of the final route. A first pass that kept HB2xp67 to
       HB4xp67 to paths with 120 ps of setup slack gave the same result
       as the single pass, and the worst setup path at global route holds
       no delay cell (run 14), so one pass with all four stays.
     - Release run, hold before and after the ECO
   * - C4
     - The leaf order of the chains and the SRAM clock targets were read
       at SS, while FF binds hold. At ``u_avg_odd`` 16.2 ps of the FF lag
       does not show at SS, over three times the 5 ps tolerance.
     - Medium
     - Both are read at FF.
     - Tree stage log (SRAM pin and target at FF), release run census
   * - C5
     - CI stops after placement and checks the placement stitch, which
       the tree stage replaces. A faulty restitch shows only in
       ``make checks`` after the full route.
     - Medium
     - Not fixed. ``make checks`` traces the final chains against the
       chain file and runs the scan shift simulation on the final
       database. A CI test of the restitch script itself would be a test
       of a build script, which the requirements leave out.
     - Listed weakness in the README. Run 17 showed the risk: its
       restitch moved a repair buffer that also fed a register's logic,
       which only sign-off's equiv and rtl checks on the routed block
       found
   * - C6
     - Ordering leaves by arrival alone sends links across the die. A
       link of 143 um adds 24.7 fF to an SDFHx1 output that also drives
       logic, and the order adds about 35 mm of wire.
     - Low
     - Leaves are taken in windows of 4 ps at FF, nearest neighbour
       within a window. The windows still put 41.4 mm on the scan links
       and slowed the detailed route about threefold (run 15), so run 16
       replaced them with a walk along each chain's placement order that
       prefers a flop of the same leaf, then a link whose derated hold
       figure is easy (block specification, section 6).
     - Run 14: the arrival-only order gave 566 repair buffers, 481.8 mm
       of global route and -30 ps of setup at SS; the windows gave 31,
       434.6 mm and +0.2 ps. Run 16: the walk gave 17.0 mm of scan
       links and 400.9 mm of global route
   * - C7
     - The ECO of C3 routes the whole block again, 74 minutes in run 17,
       so a routed run and a release run take about seven hours. The
       route of only the touched nets moved setup by 6.4 ps on one term
       accumulate endpoint in run 19 (+5.8 ps on the repair's estimate,
       -0.6 ps extracted), which the ECO then left unrepaired.
     - Medium
     - The ECO keeps every untouched wire and routes the touched nets
       (49.6 minutes in run 19, no DRT-1231 stop; a stop removes the
       named pins' nets too, and after five stops the whole block is
       routed). A last session repairs setup on the extracted result by
       swaps to a faster flavor of the same cell, made by odb without a
       route. The pass-through also needs hold of 7 ps or more. Release
       1.2 routes the whole block again instead (section 7, P1).
     - Run 19: one cell swapped, setup +5.5 ps and hold +6.4 ps at
       sign-off; run 20 through ``make``

5 Faults found in the released views
====================================

The hand-off views of release 1.1 were checked again against the way
``write_timing_model`` treats the constraints that it is given. C10 to C13
were found when release 1.1.2's models were compared port by port with the
block's own sign-off timing (``tools/check_models.py``). The faults are
listed below in the same form as section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C8
     - The view constraints took the BUFx4 input driver of the common
       constraints back with ``set_drive 0``, but OpenSTA keeps a driving
       cell over a drive resistance. On run 20's database the ``clk`` pin
       then had an 18 ps transition and 4.7 ps of driver delay at SS, and
       ``write_timing_model`` counted both into every arc. Release 1.1's
       models gave clock-to-output from ``clk`` 10.4 ps (SS) and 4.9 ps
       (FF) later than with ideal drive, so a top reads hold on the paths
       from the block's outputs that much better than it is, and adds its
       own driver a second time. Release 1.0's models had the same fault.
     - High
     - The common constraints set the driving cell only when
       ``ideal_input_drive`` is unset, and the view constraints set it.
       The view script stops when any input port has a transition. The
       integration notes give the change of every arc type.
     - Views of run 20's database with the old constraints: the script
       stopped on 211 ports (``clk`` at 18.0 ps at SS); with the new ones
       it passed. Release run 21 rebuilt the views equal to the committed
       ones.
   * - C9
     - ``write_timing_model`` writes its arcs without the session's derates
       and clock uncertainty. A top that reads the models without derating
       their arcs sees up to 13.7 ps (FF) and 23.9 ps (SS) more hold slack
       at the block's outputs than the block's own timing gives, and a top
       never derates the models' setup and hold constraints, which leave
       out up to 14.1 ps (FF) and 24.5 ps (SS) of hold at the inputs
       (``s_axil_bready``).
     - Medium
     - Fixed in release 1.1.2. The constraint and clock-to-output tables
       are written from the block's own timing with its derates
       (``flow/scripts/model_arcs.tcl``, ``tools/model_tables.py``), and
       the integration notes state the contract: the top applies its own
       uncertainty and its 5% derates, the models' delay arcs among its
       cells, and derates no cell check of the block.
     - ``tools/view_derate_share.tcl`` on run 21 (the loss);
       ``tools/check_models.py`` in run 22: 568 port checks at each
       corner within 0.34 ps of the block's sign-off timing, against up to
       27.0 ps with release 1.1.1's models
   * - C10
     - ``write_timing_model`` writes one clock-to-output arc for each
       output, and the block's early and late arrivals differ by more than
       the derates, because the kit's pin capacitances differ between the
       sides (``coef_data[0]`` at FF: 247.3 ps early and 258.9 ps late
       before derates). A second arc of the same type between the same
       pins is not used by OpenSTA: with both in one model, the FF hold
       slack at ``coef_data[0]`` read 63.45 ps against the block's
       53.13 ps.
     - High
     - Each corner has a second model, ``imdc_SS_early.lib`` and
       ``imdc_FF_early.lib``, with the early clock-to-output tables and
       the early input capacitances, which the top reads for the early
       side (``read_liberty -min``).
     - ``tools/check_models.py`` in run 22: output hold within 0.21 ps
   * - C11
     - ``write_timing_model`` gives each output pin the capacitance of the
       block's net behind it, which its clock-to-output tables already
       contain. The top adds it to the load again (``s_axil_arready``:
       2.08 fF, so the FF table was read at 7.08 fF for a 5 fF load).
     - Low
     - Outputs have no capacitance in the models. Inputs carry their net's
       capacitance, early and late.
     - ``tools/check_models.py`` in run 22
   * - C12
     - The reset pins are bounded by one period to the first synchronizer
       stage without the clock's insertion delay
       (``set_max_delay -ignore_clock_latency``), but ``write_timing_model``
       wrote a setup constraint against the clock that counts the
       insertion (-246 ps for ``rst_n`` at SS). A top that applies the
       hand-off bound to the model read 315 ps (SS) and 186 ps (FF) more
       slack at ``axil_rst_n`` than the block has.
     - Medium
     - The reset pins' setup tables are the block's own bound, measured
       with the same exception. The integration notes say how the top
       times them.
     - ``tools/check_models.py`` in run 22: within 0.01 ps
   * - C13
     - A top loads its driver with the model's lumped pin capacitance,
       while the block's own timing loads the same driver with the
       distributed port net. On ``scan_in[7]``, whose net runs across the
       block, the model's tables alone left 2.2 ps of setup and 1.8 ps of
       hold between the top and the block at FF.
     - Low
     - The inputs' constraints are moved by the difference that the block
       shows behind the BUFx4 driver of the sign-off constraints, so they
       are exact for the drive that the integration notes state.
     - ``tools/check_models.py`` in run 22: every input within 0.34 ps
   * - C14
     - The late model alone is optimistic for hold at every output, by
       8.3 to 16.4 ps at FF (``coef_data[32]``: 45.67 ps against the
       block's 34.89 ps), and a top that reads both files of a pair
       without ``-min`` gets the last one for both sides (``coef_data[32]``
       setup 11.5 ps optimistic with the early file read last).
     - High
     - The integration notes list both files of each pair and give the
       exact OpenSTA commands. Not checked by the project: a top that
       reads one file stays wrong.
     - Reading of the FF pair worked once by hand on run 21's database
   * - C15
     - The hand-off SDC is written in an SS session, so its port delays
       are counted from SS's reference registers, while the sign-off run
       chooses others at FF. At FF the hand-off file gives ``ref_tdata[49]``
       a hold slack of +11.11 ps where sign-off reads +6.38 ps, 4.7 ps
       optimistic on the ``clk`` inputs' hold and 7.8 ps on the outputs'
       setup.
     - Medium
     - Not fixed in release 1.1.2. The integration notes give the
       offsets. Writing a hand-off SDC for each corner would remove it.
     - Hand-off SDC with FF's reference registers against the sign-off
       report of run 21, worked once by hand
   * - C16
     - The models' tables end at 80 ps of transition, and a top that
       extrapolates beyond reads hold optimistic at every input, by up to
       8.9 ps at FF with 150 ps clock and 200 ps data edges. The outputs
       carried no capacitance limit, so a 150 fF load passed silently.
     - Medium
     - Every input and clock pin carries ``max_transition`` 80 ps and
       every output ``max_capacitance`` 92.16 fF, the ends of the grid.
     - Models of run 22
   * - C17
     - ``tools/check_models.py`` compares the models only at the sign-off
       drive, load and clock edges. A model with its clock rows outside
       5 to 15 ps and its loads above 5.76 fF replaced passed it at FF,
       while it was 52.8 ps optimistic for setup at 46 fF on
       ``coef_last``.
     - Medium
     - Open. Comparing also at ideal drive on and between grid points
       would catch it.
     - Worked once by hand on run 21's database

6 Faults found in the released RTL
==================================

Four faults of the RTL of releases 1.1.x, with the FLAGS write of release
1.2 applied, were shown in simulation. Release 1.2 mends them in the RTL
and is laid out again from it. They are listed below in the same form as
section 4. Each test fails on the RTL before its fix and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - ``awready`` and ``wready`` follow the core reset through its
       synchronizer and the register file's own register, so AW and W can
       still transfer at the first two ``axil_clk`` edges at which the core
       is in reset. The write was performed inside the reset, and a load
       written there was lost: COEF_I_0 read 0 after the reset instead of
       the INIT value.
     - Medium
     - The slave holds an accepted write while the core is in reset and
       performs it at the first ``axil_clk`` edge after the reset
       (interface specification, section 4.1).
     - ``reset_write``
   * - E2
     - The settle wait dropped SETTLE cycles' worth of beats from each
       stream, and each stream then took its own next marker. A 3-cycle
       ``tvalid`` gap on one stream in the settle wait, or a core reset
       during a capture with such a gap, left every later pair one block
       apart, with no flag or status.
     - High
     - The settle wait keeps the streams within two beats of each other,
       and the capture keeps a marker only if the other stream's marker
       comes within its next 32 beats (interface specification, sections
       2.2 and 2.3).
     - ``align_settle``, ``align_reset``
   * - E3
     - A pending load applied at the register file's first reset edge left
       the toggle and its copy swapped, and the engine applied the load a
       second time from the cleared INIT registers one core cycle later
       (COEF_I_0 read 0). Both resets overlapping, with the AXI4-Lite reset
       falling 9 or 10 core cycles after the core reset, issued a load of
       the cleared INIT values and a clear in the same way.
     - Medium
     - The core takes no load, clear or FLAGS write while the register
       file is in reset and for one core cycle after (block specification,
       section 5.2).
     - ``axil_reset_load``
   * - E4
     - Each term had one bin range, so a term with two sidebands could not
       be summed into one coefficient.
     - High
     - Second range RANGE2_t for every term, in the shadow and committed
       sets, the snapshot and the term decode. The range hits are
       registered a stage earlier, so the accumulate loop keeps its depth.
     - ``two_ranges``

The repairs change the capture and the command crossing, so they were
reviewed in turn against the requirements and the specifications, with
cases worked in simulation. The faults found in the repairs, and one found
by a new test, are listed below. Each is fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E5
     - Streams 40 beats apart at a capture start, with a long ``tvalid``
       gap on the observation around its marker. The reference took its
       whole block during the gap, returned to the hunt when the window
       expired, took its next marker at once and was paired with the
       observation's block one block behind.
     - Medium
     - A stream that has taken its marker takes at most 33 beats while the
       other still hunts (interface specification, section 2.2).
     - ``align_apart``
   * - E6
     - A ``tvalid`` gap on one stream while both streams hunted let the
       other stream run ahead. Gaps of 40 to 200 cycles left the engine in
       CAPTURE with no pair, and one of 240 cycles paired two different
       blocks.
     - High
     - The hunt keeps the two streams in step as the settle wait does.
     - ``align_hunt``
   * - E7
     - Both resets ending on one edge left the load toggle cleared and its
       copy set, so the core applied a load that was never written.
     - Low
     - At an edge with both domains in reset the toggle takes the copy
       gated by the live core reset, and the copy takes the toggle gated
       by the register file's reset, so both clear (block specification,
       section 5.2).
     - None at the ports, because the load applies INIT values that the
       reset has cleared to coefficients that are already zero. A
       directed simulation of toggle and copy at every alignment of the
       two resets' ends
   * - E8
     - After beat 254 ``tready`` is low in every second cycle until beat
       255 arrives, which the interface specification did not state.
     - Low
     - Stated in the interface specification, section 2.2. The RTL is
       unchanged, because ``tvalid`` is seen only behind its input flop.
     - A directed simulation of gaps of 0 to 3 cycles after beat 254
       (256, 258, 258 and 260 cycles a block). The testbench does not check
       the pattern.

7 Faults found in the layout of release 1.2
===========================================

Three faults of the flow were found while release 1.2 was laid out. They
are listed in the same form as section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The ECO's route of the nets that its repair touched (C7) stopped
       twice with DRT-1231 on scan pins of flops that it had not touched,
       each time about 27 minutes in. The retries removed every wire of
       the named flops, clock nets included, and ran again in the aborted
       database; the third attempt ended with 1,074 violations, almost all
       between gated clock nets and the rails on M1 and M2. The cause is
       not established.
     - High
     - The ECO routes the whole block again along its global route, in a
       fresh session, after each of its repairs (``ECO_FULL_ROUTE=1``). A
       route of the touched nets alone, where chosen, goes over to a full
       route at its first DRT-1231 stop, but in run 25 that full route, in
       the session of the aborted one, ended with the same 537 violations
       as the aborted route, so only a full route in a fresh session is
       known to work. The same two scan pins stopped the route of the
       touched nets in runs 24 and 25.
     - Run 24 (failed); runs 25A and 25B: 0 violations after 83 and 78
       minutes; run 25: see P3
   * - P2
     - The tree stage splits a leaf whose pins span more than 45 um at the
       median of its longer side. A half of a term accumulate leaf kept
       pins on both sides of ``u_avg_even``, and its 111 um of wire gave
       two registers 77.0 ps of clock slew at TT against the limit of 60.
       The tree stage's estimate (at most 42.5 ps at SS) did not show it,
       and no cell change fixes it (75.2 ps with an SLVT buffer, 70.6 ps
       with BUFx16f).
     - High
     - The ECO reads every register clock pin's slew on the extracted
       parasitics and splits each leaf with a pin over 55 ps again, at the
       widest gap between its pins along its longer side.
     - Run 25A (sign-off failed ``clocks``); run 25: 49.4 ps at TT, the
       check passed
   * - P3
     - The repair session splits the slow leaves and then repairs hold
       with the parasitics extracted before the split loaded, in which the
       split leaves most likely keep their old, longer wire (not traced).
       Once routed, their
       registers were clocked up to 15 ps earlier, and five scan links out
       of them missed hold at FF by up to 11.9 ps.
     - High
     - A second round extracts the routed result of the repair and
       repairs hold on it (``flow/scripts/eco_hold.tcl``), then routes the
       whole block again in its own session.
     - Run 25B (five misses); run 25: 45 delay cells, +9.0 ps at FF in
       sign-off
