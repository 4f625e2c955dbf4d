Run 12: make signoff with the hand-off views, SIGNOFF PASS
==========================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was run from a fresh
clone of commit 44f36a4, with ``build/`` linked to an empty folder (variant
``base``). Compared with run 10, that commit copies the updated locked
limits (5,700 cycles per block pair with one butterfly unit, die area at
most 21,862 um2), empties the pending list, and builds the hand-off views
inside ``make signoff`` ahead of the sign-off command. The Liberty views,
the abstract and the two hand-off SDCs are committed in ``views/``, written
from the final database of run 10, and ``[[rebuilt]]`` compares them with
the rebuilt ones. The two sign-off modes also give the reset pins an input
delay. No file that the flow reads before the views changed.

The whole command took 124 min 40 s (wall clock) and exited with status 0.

Flow stages and repeatability
-----------------------------

Every stage database of this run equals the one of run 10 byte for byte
(``md5sum`` of ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_3_fillcell.odb`` and ``6_final.odb``). The synthesized netlists differ
only in the source paths of their attributes. The flow therefore repeats
exactly at 12 threads, and the figures of run 10's stages hold here:
8,027 hold buffers after the tree, 673 after global route, no overflow,
17,066 violations after the ECO route's first pass and 0 at its end,
182 hold buffers and 6 slew buffers in the ECO. Detailed routing took
54 min 46 s at 22.7 GB.

Hand-off views
--------------

``make views`` wrote both Liberty views, each in a session of its own
corner, the abstract and a hand-off SDC per mode, and ran its checks::

   PASS  M7 abstract      205 M7 rectangles in imdc.lef, 0 on reserved tracks
   check_handoff_sdc: PASS: .../build/views/imdc_func.sdc (clk=1000, axil_clk=2000)
   check_handoff_sdc: PASS: .../build/views/imdc_shift.sdc (clk=10000, axil_clk=10000)
   check_handoff_sdc: PASS: the copy with coef_ready renamed fails: Warning 366:
     tmp89_uivn1.sdc line 36, port 'coef_ready_renamed' not found.

The five built files equal the committed ones byte for byte. The abstract
is 60 kB: M1 to M6 are blocked whole, M7 to M9 are given as drawn. On the
database of run 10 the abstract with every shape was 79 MB, and the first
read-back of the functional SDC found the two reset synchronizers' first
stages unconstrained, which the input delays on the reset pins cured. The
shift SDC read back with the kit's Liberty left 4,326 endpoints
unconstrained, because the clock gates' CLK to GCLK arc carries a
condition that passes no clock while ``scan_en`` is held at 1. The check
reads a copy of that Liberty without the condition.

Verdict
-------

The sign-off command inside ``make signoff`` ended::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS imdc: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

``record`` is not applicable because the run wrote its figures, and
runs/signoff.csv did not change. The project's own checks (``make checks``)
all passed on the same database: floorplan, pins, macros, the M7
reservation (3,341 M7 shapes, none on a reserved track), chains, the SLVT
share, the scan shift simulation and the four-state run::

   PASS slvt_share 7.1% of 57062 cells (4050 SLVT, limit 28%)
   scan_shift: 8 chains, 6869 flops, 3641 shift cycles, build 41 s, simulation 0 s
   scan_shift: PASS
   four_state: 320 cycles, 0 unknown output values, 8 coefficient beats, 255 cycles with both tready high, ID 494d4443
   four_state: PASS

Timing by mode and corner
-------------------------

The worst setup and hold path of each mode and corner, read from the
sign-off timing reports, are listed below. Hold is the slack past the 8 ps
uncertainty.

.. table:: Worst paths of run 12 (ps).

   =====  ======  ==========  =========================================  ========  ==========================================
   Mode   Corner  Setup       Worst setup path                           Hold      Worst hold path
   =====  ======  ==========  =========================================  ========  ==========================================
   func   SS          +8.8    u_newton.term[0] to the ENA of             +15.5     g_field[2].operand[29] to
                              u_newton.u_divider.u_remainder_gate                  g_field[0].g_term[6].value[29] (SI)
   func   TT        +223.0    coef_ready to the ENA of                   +10.6     the same path
                              u_coef_port.u_data_gate
   func   FF        +289.7    the same path                               +5.9     butterfly sum_result_q[29] to
                                                                                   u_ref_bank1 wdata_in[29]
   shift  SS      +5,675.3    u_regfile.g_init[7].real_part[13] to       +15.5     as in func
                              scan_out[7]
   shift  TT      +5,760.7    the same path                              +10.6     as in func
   shift  FF      +5,808.4    the same path                               +5.9     as in func
   =====  ======  ==========  =========================================  ========  ==========================================

Run 10's record gave the shift setup paths from ``scan_in`` as the worst.
The sign-off figures of both runs (``setup_slack_shift_SS_ns`` 5.675336)
belong to the path from the register file to ``scan_out[7]`` above.

Other figures: data pin slew at most 0.254 ns at SS, register clock pin
slew 49.1 ps at TT, IR drop 1.25% on VDD and 1.27% on VSS, 67.5 mW on the
workload (the last two are estimates, because the SRAM views are typical
only and the macro powers are the specification's), 57,062 cells and
7,878 um2 of cell area, 0 router violations and 0 judged DRC markers,
5,512 cycles per block pair, die 21,861.1 um2.

Not checked
-----------

* Timing with slow and fast SRAM views, which the platform does not ship.
  Every SRAM path carries a 10% derate and is an estimate.
* The hand-off SDCs were read back only in OpenSTA, with the kit's SS
  Liberty and a copy of its sequential Liberty without the clock-gate arc
  condition. No other tool read them.
* The views were not read by a top-level flow. The abstract has no
  SYMMETRY statement.
* ``make views`` checked the abstract's M7 shapes against the reservation,
  and sign-off compared the views with the committed ones. The Liberty
  figures were not compared with flat timing of the netlist.
