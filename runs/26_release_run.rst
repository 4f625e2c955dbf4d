Run 26: release run of 1.2
==========================

Run 25 gave SIGNOFF PASS on a build that was not one ``make signoff``: its
stages up to the detailed route were run 24's, from commit e0f9e6d, and
the ECO, the final stage and the views were made later by ``make views``
on run 24's routed database (runs/25_release_1_2.rst). Run 26 rebuilt
release 1.2 from a clean checkout in one run.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was run from a fresh
clone of commit c9a721c in ``/work/r4``, with ``build/`` linked to an empty
folder under ``/var/cache`` (variant ``base``). Between commit 7b95e64, at
which run 25's views were committed, and c9a721c, ``git diff`` lists only
the README, the documents in doc/, the run records, ``runs/signoff.csv``
and the layout picture, none of which the flow or the views read. The run
took 255 minutes 13 seconds (wall clock, 17:23 to 21:38 UTC). A CI run at
3 threads shared the machine from 17:25 to 17:38, during synthesis and
placement; no other run did. The make exit status was 0 and the log holds
no make error.

.. table:: Run 26, stages (wall clock).

   ======================================  ==========  ==============================
   Stage                                   Minutes     Note
   ======================================  ==========  ==============================
   Synthesis to global route               16
   Detailed route and fill                 88          route 86 min; 16,856, 2,552,
                                                       1,706, 62, 8, 8, 0 violations
   ECO repair round and its full route     65          4 leaves split; route 62 min,
                                                       17,025, 2,361, ... 0 violations
   ECO hold round and its full route       57          route 54 min; 16,910, 2,506,
                                                       1,785, 41, ... 0 violations
   ECO flavor swaps, extraction            3           14 cells to SLVT
   Final stage and views                   11
   Sign-off command                        12
   Project checks (``make checks``)        4
   ======================================  ==========  ==============================

The ECO's figures equal run 25's at every round: the routed database read
-37.7 ps of setup and +1.0 ps of hold, the repair round split the same
four leaves (``leafsplit_net_20``, ``_21``, ``_16`` and ``_14``), its
routed result read -7.1 and -11.9 ps, the hold round's -23.8 and +9.0 ps,
and the list of flavor swaps is equal to run 25's byte for byte.

Against runs 24 and 25
----------------------

The build's files were compared with those of run 24 and run 25, which
lie in the same build folder (``/var/cache/r3``):

* The synthesized netlist differs only in the source paths of its
  attributes (the clone's folder name). The synthesis, floorplan,
  placement and tree databases, the chain file and the route guide equal
  run 24's byte for byte.
* The global route database is 20 bytes shorter than run 24's, with equal
  stage figures, and the routed database differs in 7,487 bytes at equal
  length; the parasitics extracted from the routed database equal run
  24's apart from the date line. What the differing bytes hold was not
  looked into.
* The final DEF and the final netlist equal run 25's. The final SPEF
  differs only in its date line, and the GDS only in the time stamps of
  its library and structure records (every other record equal). The
  final database differs in 3,478 bytes.
* The sign-off report equals run 25's item for item apart from run times
  and the build folder in three texts; its figures differ only in the
  RTL simulation time (15.5 s against 18.2 s). ``runs/signoff.csv`` came
  out unchanged.

Sign-off
--------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  clocks       16 of 16 items passed, 220 s
   PASS  slack        36 of 36 items passed, 82 s
   PASS  drc          3 of 3 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 122 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS imdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS slvt_share 7.6% of 52465 cells (3973 SLVT, limit 28%)
   scan_shift: PASS
   four_state: PASS
   check_models: SS: 568 port checks within 1.0 ps
   check_models: FF: 568 port checks within 1.0 ps

Every check passed, the floorplan, pin, macro, reservation and chain
checks of ``make checks`` among them. The seven committed views (four
models, the abstract and two hand-off SDCs) equal the rebuilt ones byte
for byte. The figures are run 25's: setup +3.7 ps at SS, hold +9.0 ps at
FF, +15.7 ps at SS and +15.5 ps at TT, register clock slew 49.4 ps at TT,
data pin slew 0.255 ns at SS, 52,465 cells (7,767.6 um2), 67.21 mW on the
workload and 1.26% and 1.27% of IR drop (estimates), and the models'
worst differences from the block are -0.36 ps at SS and -0.25 ps at FF.

What was not checked
--------------------

* The differing bytes of the global route, routed and final databases were
  not traced; the comparison rests on the DEF, netlist, parasitics, GDS
  records and sign-off figures listed above.
* The record check compares nothing in a ``--record`` run.
* The run was made at 12 threads only; at another thread count the
  detailed routes need not repeat.
