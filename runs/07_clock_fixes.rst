Run 07: clock tree fixes for the misses of run 06, and a hold ECO trial
=======================================================================

Run 06 failed clock slew at TT (147 ps against 60 on 186 register clock
pins) and left -2.8 ps of hold at FF on 8 endpoints. These trials started
from the synthesis and floorplan of run 06 (variant ``v2``), copied into a
variant ``v3``, and were judged after the tree and its repair (step
``4_1_cts``), with placement-based parasitics, clock wires on M5, and the
slow and fast corners loaded. Clock pin slew is the flow's own estimate at
the slow corner (``slew_max`` over all register clock pins), which read
114.1 ps with 503 pins over 60 ps on run 06's tree; sign-off reads TT after
extraction, so the estimate only ranks the trials.

Diagnosis
---------

The worst pins of run 06 sat on the term accumulate branches. Reading the
routed database: the 42 registers behind one term's clock gate spread over
93 x 51 um (the tree builder's own log, CTS-0023), and the leaf buffers of
those branches stood 40 to 61 um from the centroid of the pins they drove,
near the clock gate. The tree builder had also put a dummy load (an
inverter named ``clkload*``) on many of these leaf nets.

Trials
------

.. table:: Trials after the tree, all from the placement of run 06.

   ===  ================================================  ======  ======  ======  ============  ===============
   #    Change against the trial before                   Setup   Hold    Hold    Clock slew    Clock pins over
                                                          (ps)    (ps)    buffers SS est. (ps)  60 ps
   ===  ================================================  ======  ======  ======  ============  ===============
   a    clock gates moved to their registers' centroid    +0.2    -45.4   1,636   n/a           n/a
   b    + gated branches balanced by delay buffers        +3.9    +8.7    8,067   110.7         478
   c    + leaf buffers to their pins' centroid (37)       +7.0    +8.5    8,016   100.2         231
   d    + dummy loads moved along (115 leaves)            +4.9    +1.6    7,860   100.2         87
   e    + own buffer for each SRAM clock pin, margin 20   n/a     -37.5   10,379  n/a           n/a
   f    as e, hold margin 10                              +4.9    +1.6    7,643   44.9          0
   ===  ================================================  ======  ======  ======  ============  ===============

a. Moving the clock gates (30.5 um on average) did not bring the leaf
   buffers to the registers, since one gate's registers are spread wide.
   It did show the larger fault: the tree builder hangs the clock gates
   on its tree for macros, and the registers behind a term accumulate gate
   were clocked at 151 ps at FF against 249 ps for the operand registers
   they feed, so hold repair stopped at -45.4 ps (RSZ-0064).
b. ``post_cts.tcl`` now measures the mean arrival of each gate's registers
   and inserts delay buffers before the gate's clock pin until it is within
   15 ps of the mean of the clock's ungated registers (clk: 36 buffers in
   two rounds, worst early branch 44.1 ps before; axil_clk: 24).
c, d. Leaf buffers that drive only register and macro clock pins move to
   the centroid of those pins when they stand more than 10 um away. In c
   the dummy loads kept 78 leaves out of the rule; in d they move with
   their buffer. The pins left over 60 ps were those of the five leaves on
   which the SRAM clock pins had been hung (up to 100 ps).
e, f. Each SRAM clock pin now gets a BUFx8 of its own beside the pin, fed
   from the input net of the nearest ungated leaf, so that it is at the
   leaf's level without loading it. With a hold margin of 20 ps (tried in
   e, against the 13 ps that detailed routing took from hold in run 06)
   the repair reached its buffer limit (RSZ-0060 at 10,379 buffers, with
   -37.5 ps left on a scan input): the margin went back to 10 ps (f).

Configuration f is what the flow now does. In trial b the 8,067 hold
buffers ended at a scan input (2,557), a register's data input (1,079), an
SRAM input (492) or a logic gate (3,939); reducing them is open.

Scan outputs
------------

The stitch script now puts a BUFx4 between the last flop of each chain and
its ``scan_out`` port (all eight chains), which ``electrical`` asked for on
six of them in run 06. A first version marked the buffer dont_touch, which
stopped repair_design from buffering the flop's other loads (RSZ-3006 in
``3_4_place_resized``); the mark was dropped.

Hold ECO trial
--------------

``make eco`` (flow/scripts/eco_hold.tcl) extracts the routed database with
the platform's rules and reads the result for each corner. On the routed
database of run 06 it read hold -2.8 ps on 8 endpoints and setup +1.6 ps,
the figures of the sign-off run. With the repair branch, ``repair_timing
-hold`` at 8 ps of margin inserted 63 buffers (249 endpoints under the
margin), the detailed placer moved only the 188 new cells (at most
11.3 um), and the wires of 371 nets were removed. The detailed router then
reworked the whole block instead of those nets: 672,676 violations at 30%
of its first pass and 1,746,832 at its end, using 23 GB. It was stopped
there. The repair branch now runs only with ``ECO_REPAIR=1``; by default
the stage reports the extracted slack and passes the database on.
