Run 25: release 1.2, the layout of run 24 finished
==================================================

Run 24 laid out release 1.2's RTL from a clean clone of commit e0f9e6d and
stopped in the ECO stage, whose route of the nets that its repair touched
failed (runs/24_release_1_2.rst). Run 25 continues that build from its
routed database (``5_3_fillcell.odb``) with the ECO stage changed twice.
Between e0f9e6d and the commits of run 25 no file that the flow reads up
to the detailed route changed (RTL, ``flow/config.mk``, the hook scripts
before the ECO, the flow constraints): ``git diff`` lists documents, tests,
the floorplan check, the testbench's run list in ``design.json``, the ECO
scripts, the Makefile's ECO rule and the views. ``make`` in the clone found
every stage up to the route up to date and started at the ECO. No clean
clone of release 1.2 was built from RTL to sign-off in one ``make
signoff`` (section "What was not run").

All runs below are at 12 threads in ``/work/r3`` with ``build/`` on
``/var/cache``.

Run 25A: the ECO with a full route
----------------------------------

The ECO stage now routes the whole block again after its repair (commit
976bac9, ``ECO_FULL_ROUTE=1`` from the Makefile), and a route of the
touched nets alone, where chosen, goes over to the full route on its first
DRT-1231 stop. ``make views NUM_CORES=12`` ran the ECO, the final stage and
the views in 108 minutes.

.. table:: Run 25A, ECO stage (flow figures at SS and FF with the block's derates).

   ======================================  ===========  ==========  ==============================
   Step                                    Setup (ps)   Hold (ps)   Other
   ======================================  ===========  ==========  ==============================
   Routed database, extracted              -37.7        +1.0        45 setup misses
   Repair, on its estimate                 +7.4         +10.0       102 cells added (94 hold,
                                                                    8 slew), 11 resized, 230 nets
   Full detailed route                     n/a          n/a         83 min; 17,182, 2,481, 1,874,
                                                                    68, 4, 2, 2, 0 violations
   Extracted after the route               -13.5        +4.5        6 setup misses
   Flavor swaps, extracted                 +3.2         +4.5        2 cells to SLVT
   ======================================  ===========  ==========  ==============================

The worst setup path after the route was the divider's remainder
(``u_newton.u_divider.remainder[23]``, -13.5 ps), and after the swaps
``remainder[19]`` (+3.2 ps). The views were committed (071dec3) and the
sign-off command and ``make checks`` were run on the build:

::

   FAIL  clocks       14 of 16 items passed, 332 s
           fail slew/func/TT: 76.989 ps (at most 60), u_spectral.u_term_accumulate.g_field[2].g_term[7].value[20]$_DFF_P_/CLK; 3 of 7314 pins over
           fail slew/shift/TT: 76.989 ps (at most 60), u_spectral.u_term_accumulate.g_field[2].g_term[7].value[20]$_DFF_P_/CLK; 3 of 7314 pins over
   SIGNOFF FAIL imdc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed, with setup +3.2 ps at SS, hold +4.5 ps at FF,
7,761.5 um2 of standard cells and 67.21 mW; ``make checks`` passed.

The two pins over the limit (``value[20]`` at 77.0 ps and ``value[35]`` at
75.8 ps at TT, 85.9 and 84.8 ps at SS) hang on ``leafsplit_net_16``, a half
of a term accumulate leaf that the tree stage split at the median of its
longer side. Its seven pins lie on both sides of ``u_avg_even``: five at x
= 98.0 to 107.6 um and two at 133.2 and 134.5 um, with the buffer at their
centroid (x = 111.2 um), so the net ran 111 um of wire round the macro.
The net's length is the same in the database before the ECO (111.2 um),
so the tree stage, not the route, made it. An OpenSTA session on the final
database at TT showed that no cell change fixes it: the buffer's output
edge is 29.8 ps and the wire adds the rest (75.2 ps at the far pins with
an SLVT buffer, 70.6 ps with BUFx16f). Other leaf halves read 57.7 ps
(``leafsplit_net_20``) and 64.2 ps (``leafsplit_net_21``) at TT.

Run 25B: the ECO splits slow clock leaves again
-----------------------------------------------

The ECO's repair session now reads every register clock pin's slew on the
extracted parasitics before any edit, and splits each leaf with a pin over
55 ps (at any corner) again, at the widest gap between its pins along its
longer side: a copy of its buffer, fed from the same net, takes the pins
beyond the gap and stands at their centroid (commit ea63045). The bound
allows for the 10% that SS reads above TT and a few ps of route. The
tree stage is unchanged, so a build from the RTL makes the same leaves
and the ECO splits them.

The session split four leaves (``leafsplit_net_20``, ``_21``, ``_16`` and
``_14``, at 66.1, 70.3, 85.0 and 65.0 ps on the flow's SS figures; gaps of
25.6 to 28.5 um; one or two pins each to the new buffer), added 113 cells
in all and routed the whole block again in 78 minutes with 0 violations.
On the extracted result the worst register clock pin read 55.8 ps at SS
(``leafsplit_net_10``), against 85.9 ps before. But hold at FF read
-11.9 ps, with five misses, all on scan inputs of term accumulate
registers:

::

   u_spectral.u_term_accumulate.g_field[2].g_term[5].value[41]$_DFF_P_/SI  -11.87 (VIOLATED)
   u_spectral.u_term_accumulate.g_field[2].g_term[6].value[6]$_DFF_P_/SI   -11.43 (VIOLATED)
   u_spectral.u_term_accumulate.g_field[3].g_term[4].value[11]$_DFF_P_/SI   -4.24 (VIOLATED)
   u_spectral.u_term_accumulate.g_field[1].g_term[2].value[0]$_DFF_P_/SI    -1.03 (VIOLATED)
   u_spectral.u_term_accumulate.g_field[1].g_term[5].value[39]$_DFF_P_/SI   -0.97 (VIOLATED)

The worst link starts at ``g_field[2].g_term[1].value[41]``, whose leaf
(``leafsplit_net_20``) lost its far pin to the split and now clocks it at
151.5 ps, against 197.3 ps at the capturing register behind the slower
``leafsplit_18``. The repair session repaired hold after the split with
the parasitics extracted before it loaded; the likely cause, not traced,
is that the split leaves kept their old, longer wire in its timing, so
that their registers looked later than they are and the links out of
them got no hold buffer. The figures above are the flow's; an OpenSTA session with the kit's FF
Liberty files on the flow's extraction gave the same misses and the clock
arrivals quoted. The run was stopped in the final stage.

Run 25: hold repaired on the routed result
------------------------------------------

The ECO now runs in three rounds (commit 378f997). The first is the repair
session as above. The second extracts its routed result and repairs hold
on it (``flow/scripts/eco_hold.tcl``: delay cells to 10 ps where hold is
under 7 ps, new cells placed with every other cell held, and a route of
the touched nets that goes over to a full route on a DRT-1231 stop). The
third chooses flavor swaps for setup and makes them by odb. ``make views
NUM_CORES=12`` in the same build found the first round up to date and
started at the second.

The hold round's route of the touched nets was tried first (commit
378f997): it kept 537 spacing violations between gated clock nets and the
rails on M1 and M2 from its first iterations on, and after 27 minutes it
stopped with DRT-1231 on the same two scan pins as run 24
(``u_regfile.u_slave.write_data[9]`` SI and ``u_newton.u_divider.quotient[13]``
SE). The full route that followed in the same session ran all 64
iterations and ended with the same 537 violations, while the full route of
the repair session, the first route of its session, had ended with none.
The hold round now routes the whole block in its own session (commit
6f2c9a5), and ``make views NUM_CORES=12`` was started again at the second
round.

.. table:: Run 25, ECO rounds (flow figures at SS and FF with the block's derates).

   ======================================  ===========  ==========  ==============================
   Step                                    Setup (ps)   Hold (ps)   Other
   ======================================  ===========  ==========  ==============================
   Routed database, extracted              -37.7        +1.0        45 setup misses; slowest
                                                                    clock pin 85.0 ps at SS
   Repair round, on its estimate           n/a          n/a         4 leaves split, 113 cells
                                                                    added (101 hold, 8 slew)
   Its full route, extracted               -7.1         -11.9       78 min, 0 violations
   Hold round                              n/a          n/a         45 delay cells
   Its full route, extracted               -23.8        +9.0        64 min, 0 violations; 16,910,
                                                                    2,506, 1,785, 41, ... 0
   Flavor swaps, extracted                 +3.7         +9.0        14 cells to SLVT
   ======================================  ===========  ==========  ==============================

The worst setup paths after the hold round's route were the divider's
remainder (``remainder[23]``, -23.8 ps) and the flags' clock gate enable
(-19.4 ps); after the swaps the worst is a term accumulate register
(+3.7 ps). The ECO, the final stage and the views took 2 hours and 2
minutes. The views were committed (7b95e64), and the sign-off command with
``--record`` and ``make checks`` ran on the build at that commit:

::

   PASS  clocks       16 of 16 items passed, 272 s
   PASS  slack        36 of 36 items passed, 99 s
   PASS  drc          3 of 3 items passed, 521 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_cycles=5512 synth_cells=49662 die_area_um2=21861 core_area_um2=20561 cell_area_um2=7767.6 wire_length_um=3.3125e+05 power_mw=67.212 period_ns=1 setup_slack_ns=0.003677 hold_slack_ns=0.009049 timed_endpoints=30846 exceptions=6 excepted_endpoints=8 max_delays_ns=13
   SIGNOFF PASS imdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS slvt_share 7.6% of 52465 cells (3973 SLVT, limit 28%)
   scan_shift: PASS
   four_state: PASS
   check_models: SS: 568 port checks within 1.0 ps
   check_models: FF: 568 port checks within 1.0 ps

Every check passed. The worst register clock slew is 49.4 ps at TT
(``g_field[3].g_term[3].value[20]``), the worst data pin slew 0.255 ns at
SS, setup +3.7 ps at SS, hold +9.0 ps at FF, +15.7 ps at SS and +15.5 ps at
TT, 52,465 cells (7,767.6 um2), 67.21 mW on the workload and 1.26% and
1.27% of IR drop (estimates). The goals of 67.4 mW and 7,877 um2 hold. The
layout is ``runs/routed_25.png``.

What was not run
----------------

* Run 25 was not a build from the RTL to sign-off in one ``make
  signoff``: its stages up to the route are run 24's, from commit
  e0f9e6d. Release run 26 made such a build (runs/26_release_run.rst).
* The record check compares nothing in a ``--record`` run; the figures of
  ``runs/signoff.csv`` are run 25's.
* The cause of the clock-to-rail spacing violations and of DRT-1231 in a
  route of the touched nets, and why the repair session's timing keeps the
  split leaves' old parasitics, were not traced.
* The analysis of run 25A's clock slew and of run 25B's hold misses used
  OpenSTA sessions on the build with the sign-off command's Liberty files
  and parasitics (25A) or the flow's extraction (25B), outside the
  committed flow.
