Run 20: release run of release 1.1, SIGNOFF PASS
================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was run from a fresh
clone of commit a482d0f, the release commit, with ``build/`` linked to an
empty folder (variant ``base``). The release commit holds the flow of run
19 (the ECO stage of commits ead608d and 6d20443) and the views that run 19
wrote. The stages before the clock tree are those of commit 206cb6e, from
which run 19's placement was built.

The whole command took 189 min 53 s (wall clock). Its log ends with the
project checks passed and holds no make error; the exit status itself was
not captured.

Repeatability
-------------

The stage databases up to the clock tree equal those of run 19 byte for
byte (``3_place.odb``, ``4_cts.odb``), as does the scan chain file, and
the tree and global route logs give the same figures. The detailed route gave the same violation
counts per iteration and the same wire length (318,325 um) as run 19, and
the ECO met the same 7 hold and 7 setup violations, touched the same 408
nets and chose the same single flavor swap (``5_4_eco_vt.swaps`` equal).
From the detailed route on, the database files differ from run 19's in
their bytes; they were not compared as DEF. Every figure of the sign-off
report that run 19's report also gives is equal, and the five hand-off
views equal the committed ones (which are run 19's) byte for byte.

Verdict
-------

::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    4 of 4 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  bench        13 of 13 items passed, 71 s
   PASS  macros       11 of 11 items passed, 73 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  corners      11 of 11 items passed, 102 s
   PASS  coverage     10 of 10 items passed, 110 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  exceptions   3 of 3 items passed, 287 s
   PASS  constrained  19 of 19 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  sdc          21 of 21 items passed, 288 s
   PASS  power        4 of 4 items passed, 324 s
   PASS  routing      6 of 6 items passed, 355 s
   PASS  ir           2 of 2 items passed, 401 s
   PASS  drc          3 of 3 items passed, 469 s
   PASS  gatesim      18 of 18 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 511 s
   PASS  rtl          6 of 6 items passed, 528 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS imdc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   all checks passed
   check_handoff_sdc: PASS: .../build/views/imdc_func.sdc (clk=1000, axil_clk=2000)
   check_handoff_sdc: PASS: .../build/views/imdc_shift.sdc (clk=10000, axil_clk=10000)
   check_handoff_sdc: PASS: the copy with coef_ready renamed fails: Warning 366: tmp0kdgui_1.sdc line 36, port 'coef_ready_renamed' not found.
   all checks passed
   PASS slvt_share 8.0% of 50291 cells (4046 SLVT, limit 28%)
   scan_shift: PASS
   four_state: PASS

The ``lock`` check was marked not applicable: the sign-off command found
no locked limits beside the clone to compare with the project's. Run 19,
run in the working checkout with the same ``signoff/`` files, compared them
and passed ``lock``. ``runs/signoff.csv`` was rewritten with release 1.1's
figures (cell area 7,440.25 um2, hold 6.383 ps, power 67.1657 mW, setup
5.532 ps, wire 318,489 um) and is committed with this record.

Figures
-------

The figures of the sign-off report are those listed for run 19
(runs/19_routed_run.rst) and in the README: 50,291 standard cells, 2,148
hold buffers, 7,440.2 um2 of cell area, 67.17 mW (estimate), setup +5.5 ps
at SS and hold +6.4 ps at FF.
