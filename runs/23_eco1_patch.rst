Run 23: ECO 1 (FLAGS write-one-to-clear) on the final database of release 1.1.x
===============================================================================

Release 1.2 adds the FLAGS write-one-to-clear function of the interface
specification, section 4.5, as an ECO on the frozen layout. The start is
the final database of release 1.1.x (``build/flow/results/asap7/imdc/base``,
copied from a finished release build), and the ECO's make targets work in
flow variant ``eco1`` at 4 threads. The steps were run one by one with the
commands of the targets while these were being written; ``make
eco-signoff`` has not been run from the start as one command.

Functional patch
----------------

The patched copy of the sources went through the frozen synthesis settings
in 2 min 41 s. Yosys and ABC map the flat design anew, so a structural
comparison of the two netlists marked 4,864 of the 15,008 endpoints as
changed. ``eco/scripts/find_cones.py`` therefore simulates both netlists
on the same 8,192 patterns (five groups of different bias) from equal
values at register outputs, ports and macro outputs. The 34 registers that
Yosys leaves unnamed were matched by their cones. Its result:

::

   find_cones: 34 unnamed registers matched by their cones
   find_cones: 15008 endpoints compared, 18 changed, 2 new registers, 74 gates to copy,
   66 leaf nets (38 at frozen gates)

The 18 changed endpoints are the D pins of the 17 flag flops and the
``ENA`` of ``u_control.u_flag_gate.u_icg``; the new registers are
``u_control.flags_copy`` and ``u_regfile.flags_toggle``. Copied down to
registers, the cones held 1,162 gates, since the flags' event inputs come
from the Newton and averaging data paths. Cut at nets equal to a frozen
gate that the final netlist still holds (by structure, or by value where
at least 64 patterns take each polarity), they hold 74.

``eco/scripts/apply_patch.py`` built the patch on a copy of the start in
4 s: 76 cells added (74 gates, 2 SDFH scan flops), 18 pins rewired, 22
gates of the old cones swept, 155 nets touched. ``flags_copy`` hangs on
``clknet_leaf_88_clk_regs`` (18.3 um away) and joined chain 4 before
``u_control.run_first[39]`` (0.34 um more scan wire); ``flags_toggle``
hangs on ``clknet_1_1__leaf_axil_clk_regs`` (15.3 um) and joined chain 7
(0.0 um more). The chains hold 862 or 863 ``clk`` flops and 836
``axil_clk`` flops.

The sign-off checks in the next table ran on a copy of
``signoff/imdc_eco1.toml`` whose ``files.odb`` names the patch database.

.. table:: Checks of the patch database (before routing).

   ==================================  ===============================================
   Check                               Result
   ==================================  ===============================================
   signoff equiv (against eco1 synth)  PASS, 6 of 6 items, 81 s
   signoff frozen                      PASS, 10 of 10; cells_added 76, cells_removed 22,
                                       cells_moved 0, the 24 exceptions all used
   tools/check_floorplan.py            all checks passed (chains, chain file, pins, M7)
   tools/check_slvt.py                 8.1% SLVT (limit 28%)
   tools/scan_shift.py                 PASS, 1 min 52 s
   tools/four_state.sh (patched RTL)   PASS
   signoff size, structure             PASS; 44,623 logic cells of 104,000 planned
   signoff crossings                   PASS; clk and axil_clk related, timed together
   signoff rtl (against patched RTL)   PASS; 6,885 next states, 84 outputs, 862 macro
                                       inputs proved, 166 s
   ==================================  ===============================================

A sign-off run of ``signoff/imdc_eco1.toml`` before the layout existed
passed lock, design, bench (16 of 16 runs, 5,512 cycles a block pair),
coverage (100% of lines and branches), mutants (93.3%, control 95.0%) and
size; every layout and timing check failed on the missing final database,
and record has no row for ``imdc_eco1`` until a run with ``--record``.

Hold repair and placement
-------------------------

With the start's SPEF read for every net that kept its pins, the patch's
paths missed hold at FF by up to 15.8 ps (``flag_coef_saturated[7]``,
from the register file's write data on ``axil_clk``, with the 28 ps
inter-clock uncertainty at hold) and by 12.9 ps on ``flags_toggle``.
``repair_timing -hold`` with a 9 ps margin inserted 20 delay cells on 21
endpoints and found no setup miss; the worst hold was then 9.7 ps, the
start's own. The legalizer placed the 96 new cells with every start cell
locked (0 moved, largest move 2.6 um). Before routing, 175 nets were
estimated to be routed again (155 of the patch, 20 of the delay cells).

``eco/scripts/patch_figures.py`` on the placed database against the start
gives the cell figures that routing leaves as they are:

.. table:: Cells of the placed patch against the start.

   ================  =====  ======================================================
   Figure            Count  Detail
   ================  =====  ======================================================
   Cells added       96     74 gates of the new cones, 2 SDFHx1 flops, 20 HB4xp67
                            delay cells (target at most 400)
   Cells removed     22     gates of the old flag cones
   Cells resized     0
   Cells moved       0      start cells (target 0)
   Fill removed      2,245  beside the new cells, filled again after the route
   Nets to reroute   175    estimate before routing: 155 of the patch, 20 of the
                            delay cells
   ================  =====  ======================================================

These steps now stand in ``eco/scripts/place_patch.tcl``, which writes
``6_1_place.odb`` with the guides of the incremental global route, so
that the detailed route (``route_patch.tcl``) can run again on its own. In
that database 18 of the patch's new nets had no guide, although their pins
lie in different global route cells; moving their cells by a site and
back in the session, or connecting a pin again, gave them none either. The
placement session now gives each such net a box over its pins on M1 to M3,
the shape that the global route gives a short net, and every one of the
175 touched nets has guides. The interrupted route below ran before this
change.

Route
-----

The route of the touched nets did not finish in the session. With the
other wires kept, each iteration of the detailed router still sweeps the
whole die. The pin access took 6 minutes; the first iteration took 40
minutes at 4 threads and 20 GB and left 887 violations, the second 39
minutes and left 332. The third was at 30% after 4 minutes when the
session was terminated from outside (exit 143) at 90 minutes, while the
release build's own detailed route ran beside it. Run 19's route of the
touched nets took 50 minutes at 12 threads for the same reason.

::

   [INFO DRT-0199]   Number of violations = 887.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   Metal Spacing       32    261      0     28      0      5      0      4      0
   Short                0    109      5    100      0     43      0      4      1
   [INFO DRT-0199]   Number of violations = 332.

The touched nets are not local: the leaf nets that gain a load of the new
cones (write data and strobe registers, the flag clock gate's fan-in,
``scan_en`` and clock leaves) span 69 to 181 um east-west and 45 to 114 um
north-south, a third of the die, so a route cut to a window would save
little.

Timing before routing
---------------------

``eco/scripts/patch_timing.tcl`` was run on the patch database before the
hold repair and on the placed database after it, each with the start's
SPEF and no parasitics on the patch's nets. The table gives the worst
slacks (ps) to the changed endpoints, from the new flops and over the
whole block. The figures of the routed block are still to come.

.. table:: Worst slack through the changed logic before routing (estimates).

   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Check       Before the hold repair              After the hold repair
   ----------  ----------------------------------  ----------------------------------
   (ps)        To changed  From new    Block       To changed  From new    Block
   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Setup, SS   +26.9       +582.2      +5.5        +26.9       +554.0      +5.5
   Hold, FF    -15.8       -13.4       -15.8       +10.7       +18.4       +9.7
   Hold, SS    -7.1        -7.1        -7.1        +49.5       +49.5       +27.2
   ==========  ==========  ==========  ==========  ==========  ==========  ==========

Step times
----------

The table lists each step's wall time at 4 threads.

.. table:: Step times of run 23.

   ============================================  ==============================
   Step                                          Time
   ============================================  ==============================
   Synthesis of the patched copy (eco-synth)     2 min 41 s
   find_cones.py                                 15 s
   apply_patch.py                                4 s (10 s with the database)
   place_patch.tcl (hold repair, placement)      1 min 18 s
   route_patch.tcl (detailed route)              90 min, unfinished (pin access
                                                 6 min, iterations of 40 and
                                                 39 min, third cut off)
   signoff frozen / equiv / rtl on the patch     107 s / 81 s / 166 s
   tools/scan_shift.py                           1 min 52 s
   ============================================  ==============================

Not run
-------

Extraction of the routed patch, the repair on it, the final report, GDS,
views, ``eco-figures`` on the routed block and the sign-off run of
``signoff/imdc_eco1.toml`` wait for the route. Its ``repair_patch.tcl``,
``patch_timing.tcl`` and ``patch_figures.py`` were run on stand-ins (the
start database, which passed unchanged with hold +9.7 ps and setup
+5.5 ps, and the patch database). The views under ``views/eco1/`` that the
configuration compares are not committed yet, so its ``rebuilt`` check
cannot pass before a run. The route needs about two hours at 4 threads on
a machine without another route, or ``ECO_CORES`` of 12.
