Run 15: first routed run of the release 1.1 changes (not finished)
===================================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was started from a
fresh clone of commit b8631f7, with ``build/`` linked to an empty folder
(variant ``base``). The commit holds every change judged in run 14 (trial
B). This record gives the run's state when the session's records were
written. The run had not reached the ECO, so no extracted or sign-off
figure exists for it.

Stages reached
--------------

Synthesis to placement equal release 1.0's. The tree database
(``4_cts.odb``) equals trial B's of run 14 byte for byte (md5sum
``5d63d2d6...``). The global route stage gave the same figures as trial B
(369 hold cells in the final pass of the repair's log, 1,558 in all,
434,560 um of wire, worst slack -2.77 ps setup and +8.56 ps hold in the
stage's own report). So the flow repeats at 12 threads across the
changes.

Detailed routing is much slower than in run 10, whose detailed route took
54 min 46 s in all. The router's lines in this run::

   [INFO DRT-0199]   Number of violations = 18865.     (0th iteration)
   Completing 100% with 2720 violations.
       elapsed time = 00:42:32                          (1st iteration)
   [INFO DRT-0199]   Number of violations = 3019.
   Completing 70% with 2531 violations.
       elapsed time = 00:22:23                          (2nd iteration)

Run 10 had 17,066 violations after its ECO route's first pass. The cause of
the slower convergence was not found. Candidates are the 1,558 HB4xp67
cells, which are small cells with close pins, and the scan nets that the
tree stage stitched again. The violations by type and location were not
read, since the router writes them only at its end.

Not done
--------

The ECO, the final report, the views, the sign-off command and the
project's checks had not run. No figure of the targets of release 1.1 is
measured on a routed block yet.
