Run 13: release run of release 1.0, SIGNOFF PASS
================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was run from a fresh
clone of commit a2581be, the release commit, with ``build/`` linked to an
empty folder (variant ``base``). Against commit 44f36a4 of run 12 the
release commit changes the documents, the run records, and comments in
``flow/config.mk`` and in the two sign-off mode constraints. It changes no
command that the flow, the views or the sign-off run executes.

The whole command took 117 min 53 s (wall clock) and exited with status 0.

Repeatability
-------------

The stage databases up to the clock tree equal those of runs 10 and 12
byte for byte. From global routing on, the database files differ in their
bytes, but the routed block written as DEF (``5_2_route.odb``) equals the
one of run 12 line for line, the router's violation counts per iteration
are the same, and every figure of the sign-off report equals run 12's
except the RTL simulation time (5.66 against 5.95 s). The five hand-off
views equal the committed ones byte for byte.

Verdict
-------

::

   check_handoff_sdc: PASS: .../build/views/imdc_func.sdc (clk=1000, axil_clk=2000)
   check_handoff_sdc: PASS: .../build/views/imdc_shift.sdc (clk=10000, axil_clk=10000)
   check_handoff_sdc: PASS: the copy with coef_ready renamed fails: Warning 366:
     tmpjxuuykdv.sdc line 36, port 'coef_ready_renamed' not found.
   PASS  rebuilt      5 of 5 items passed, 0 s
   SIGNOFF PASS imdc: 29 passed; not applicable: frozen, antenna, levels,
   faults, record
   all checks passed
   scan_shift: PASS
   four_state: PASS

runs/signoff.csv did not change. The timing by mode and corner, the
electrical figures, size, drop and power are those of run 12
(runs/12_release.rst), and what run 12 left unchecked is left unchecked
here.
