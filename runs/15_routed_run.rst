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
   [INFO DRT-0199]   Number of violations = 2274.     (2nd iteration)
   [INFO DRT-0199]   Number of violations = 192.      (3rd iteration)
   [INFO DRT-0199]   Number of violations = 93.       (4th iteration)

The route converged after the third pass, about 2 h 45 min after the run
started, where run 10's whole detailed route took under an hour.

Run 10 had 17,066 violations after its ECO route's first pass. After the
first optimization pass of this run the router listed the violations
below by type and layer. Most lie on M2 and M3, and 178 on M1::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     73      0     31      0
   EOL                  0    170      0     42      0     39      0      6
   Metal Spacing      178     59      0    456      0    111      0     27
   Recheck              9    165      0    105      0     14      0      5
   Short                0    134      9    153      0     45      1     10
   eolKeepOut           0    798      0    162      0    157      0     30

The routed wire after that pass is 349.2 mm (M2 87.9, M3 127.4, M4 71.9,
M5 28.0, M6 31.8, M7 2.1 mm), against 321.8 mm in run 09, although this
block has about 7,000 fewer cells. The extra wire most likely comes from
the scan links of the new chain order, which run between leaves in each
4 ps window, and crowds M2 and M3. The flop-to-flop distance summed over
every chain link, from each chain file and the tree database, bears this
out:

.. table:: Scan link length by chain order (Manhattan, flop centre to flop centre).

   ==============================  ===========  ========  ============
   Order                           Links (mm)   Longest   Over 50 um
   ==============================  ===========  ========  ============
   Placement stitch (release 1.0)  12.3         65.2 um   2
   Arrival alone (run 14, A)       73.2         224.3 um  373
   4 ps windows (run 14, B)        41.4         137.4 um  26
   ==============================  ===========  ========  ============

The windowed order adds about 29 mm of scan wire, close to the 27 mm that
the routed total grew by. This was not separated from the effect
of the 1,558 HB4xp67 cells, whose pins are close together. The locations
of the violations were not read, since the router writes them only at its
end.

Next step
---------

Keeping each chain inside a vertical strip of its clock's flops, as the
placement stitch does, and ordering leaves by arrival only within it, was
tried on the same placed database through the tree stage only (3 threads,
not committed). It gave 38.3 mm of scan links, the longest 96.3 um, and
18 links over 50 um, so strips alone save little. The flops of one leaf
lie spread among those of other leaves, so even the links inside a leaf
are long. A better start keeps the placement order, whose links are short,
and reorders only where a link crosses from an earlier leaf into a later
one. That change was not made or tried.

Not done
--------

The ECO, the final report, the views, the sign-off command and the
project's checks had not run. No figure of the targets of release 1.1 is
measured on a routed block yet.
