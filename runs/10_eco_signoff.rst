Run 10: wide clock leaves split, slew and hold ECO, make signoff from a clean checkout
=====================================================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was run from a fresh
clone of commit 0f17e84, with ``build/`` linked to an empty folder
(variant ``base``). Against run 09 the commit adds:

* after the clock tree, the split of each leaf whose clock pins span more
  than 45 um (a copy of its buffer, fed from the same net, takes the far
  half of the pins), and legalization of the moved clock buffers before the
  balance and the repair (flow/scripts/post_cts.tcl);
* an ECO stage in three sessions (flow/scripts/eco_*.tcl): extraction and
  figures; where anything misses, slew repair, setup repair to 5 ps and
  hold repair to 8 ps with the extracted parasitics for each corner,
  followed by a detailed route of the whole block along the updated global
  route; and the figures of its result. No session writes a database that
  it extracted.

Trials behind the ECO design, on the routed database of run 09 (variant
``e9``, not committed): an incremental detailed route with only the nets of
the 199 new cells unrouted stopped at 30% of its first pass with DRT-1231
(``Pin u_spectral.u_term_accumulate.g_field\[2\].g_term\[2\].value\[32\]$_DFF_P_/SE
does not have access point``); with the nets of the 1,784 cells beside them
unrouted too, it stopped in its third pass with DRT-1231 on another pin
(``u_transform.u_bin_reader.ref_bin\[23\]$_DFF_P_/D``). Both pins were on
nets that had kept their wires. A full detailed route along the updated
guides was then chosen; its guides matched the first route's (M2 151,019
guide regions against 150,775).

The whole ``make signoff`` took 136 min 36 s (wall clock); the clock tree
stage and both detailed routes ran beside a CI trial at 3 threads.

Flow stages, from their logs
----------------------------

.. table:: Stages of run 10.

   =======================  ===================================================
   Stage                    Result
   =======================  ===================================================
   Clock tree and repair    83 wide leaves split, 129 leaf buffers moved,
                            49 + 20 gate delay buffers; 8,027 hold buffers;
                            setup +1.2 ps, hold +7.5 ps (flow estimate);
                            estimated register clock pin slew at most 41.5 ps
                            at SS (49.9 ps in run 09)
   Global route and repair  no overflow on any layer (M7 0.19% used),
                            410,953 um; 15 buffers on 9 slew violations;
                            673 more hold buffers
   Detailed route           16,839 violations after the first pass, 0 at the
                            end, 58 min, 22.7 GB
   make eco, before         extracted: hold -4.6 ps on 25 endpoints (data
                            inputs of the observation bank 0 SRAM, as in run
                            09), setup +14.7 ps, no slew violation
   make eco, repair         6 buffers on 6 slew violations (20% margin), no
                            setup violation within 5 ps, 182 hold buffers on
                            265 endpoints within 8 ps; 226 cells added in all
                            (the other 38 were not identified by name); every
                            signal wire removed and the block routed again,
                            17,066 violations after the first pass, 0 at the
                            end, 52 min
   make eco, after          extracted: hold +5.9 ps, setup +8.8 ps, no hold,
                            setup or slew violation
   Final report, GDS        done
   signoff run              SIGNOFF FAIL: every item passed, but the pending
                            rows of run 09's slew, hold and clock slew misses
                            had nothing under them (see below)
   make checks              all passed
   =======================  ===================================================

Congestion after global route (the tool's final report)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              459861        179850           39.11%             0 /  0 /  0
   M3              616180        204365           33.17%             0 /  0 /  0
   M4              474348         87517           18.45%             0 /  0 /  0
   M5              491069         37052            7.55%             0 /  0 /  0
   M6              358865         50677           14.12%             0 /  0 /  0
   M7              247298           459            0.19%             0 /  0 /  0
   Total          2647621        559920           21.15%             0 /  0 /  0

Verdict
-------

The sign-off command inside ``make signoff`` ended::

   SIGNOFF FAIL imdc (not signed off): 24 passed; failed: slack, clocks,
   electrical; open: goals; ...

and each of its three failures was only ``nothing fails under the pending
row ... remove the row`` for the rows of run 09. Those rows were removed
(commit 2a5765e, which changes nothing else that the flow reads), the clean
checkout was brought to that commit, and the whole sign-off command was run
again on the same database (``signoff run signoff/imdc.toml -j 12 -D
variant=base --record``, 6 min). Its last line::

   SIGNOFF OPEN imdc (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is the locked two-unit goal (bench_pair_cycles 5512, at most
3400), which stays in signoff/pending. Nothing else fails. The project's
own checks (``make checks``) all passed on the same database: floorplan,
pins, macros, the M7 reservation (3,341 M7 shapes, none on a reserved
track), chains, the SLVT share (7.1% of 57,062 cells), the scan shift
simulation through all eight chains, and the four-state run.

Worst paths by mode and corner (slack items of the second sign-off run, ns)::

   setup/func/SS   +0.008846  u_newton.term[0] to u_newton.u_divider.u_remainder_gate.u_icg/ENA
   setup/func/TT   +0.22302   coef_ready to u_coef_port.u_data_gate.u_icg/ENA
   setup/func/FF   +0.28973   coef_ready to u_coef_port.u_data_gate.u_icg/ENA
   hold/func/SS    +0.015455  g_field[2].operand[29] to g_field[0].g_term[6].value[29]/SI
   hold/func/TT    +0.010621  the same path
   hold/func/FF    +0.005854  u_butterfly.sum_result_q[29] to u_ref_bank1.u_macro/wdata_in[29]
   setup/shift/SS  +5.7569    scan_in[1] to g_stream[1].g_bank[0].read_data_q[33]/SI
   setup/shift/TT  +5.8115    scan_in[7] to u_regfile.term_held[1]/SI
   setup/shift/FF  +5.8377    scan_in[7] to u_regfile.term_held[1]/SI
   hold/shift/*    as in func

Electrical and clock figures: data pin slew at most 0.2543 ns at SS
(0.341 ns in run 09); register clock pin slew at TT at most 49.1 ps, 0 of
6,869 pins over 60 (88.7 ps in run 09); port skew of clk at SS 42.9 ps (at
most 50). Layout: 0 router rule violations, 0 opens and shorts of 57,387
signal nets, 0 shapes of the database missing from the GDS, 0 judged DRC
markers in the deck's 258 rules on 46 of 228 windows (18,121 markers lie
in 18 rules that the tool does not judge, since stock blocks break them
too). IR drop 1.25% on VDD and 1.27% on VSS (at most 2); power 67.53 mW on
the workload at TT (both estimates: typical-only SRAM views and the
specification's macro powers). Cell area 7,878 um2, 44,129 cells without
buffers and ties. runs/signoff.csv holds the recorded figures and
runs/routed.png is this run's routed layout.

What the fixes did
------------------

* **Clock pin slew:** splitting the 83 wide leaves brought the worst
  register clock pin at TT from 88.7 to 49.1 ps.
* **Hold at FF:** the same 22 to 25 SRAM data inputs missed by -4.6 ps
  after the first route; the ECO's hold repair with the extracted
  parasitics and the full route after it left +5.9 ps in the flow's
  figures and +5.9 ps at sign-off.
* **Data pin slew:** net ``_16280_`` of run 09 did not miss in this run's
  first route (the placement after the tree differs), and the ECO repaired
  six other nets within its 20% margin; the worst pin reads 0.254 ns.

Weaknesses that remain
----------------------

* The ECO stage costs a second full detailed route (52 minutes here). An
  incremental route was tried twice and stopped with DRT-1231 both times.
* Hold at FF is +5.9 ps, close to the 4 to 6 ps that flat timing at the
  top can take; the SRAM data inputs bind it.
* Setup at SS is +8.8 ps on a clock gate enable in the Newton divider.
* 57,062 cells against the estimate of about 52,000, mostly hold buffers
  (8,920 instances named hold* in the final netlist).

Hand-off views (trial)
----------------------

The view script (flow/scripts/write_views.tcl) was first run on this
run's final database once for each corner, in the flow's environment, and
then ``make views`` ran in the same clean checkout at commit 2a5765e
(1 min 15 s; no flow stage was rebuilt; the floorplan checks and the
abstract check passed). The LEF has 205 M7 rectangles, none on a reserved
track (the floorplan check with ``--abstract`` passed); the SS and FF
Liberty views give coef_valid a clock-to-output of 465 and 291 ps at the
smallest load, so the fast view does not carry the slow delays. The views
were not checked further and are not committed.
