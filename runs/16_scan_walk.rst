Run 16: scan order walked along the placement stitch, judged at global route
============================================================================

Run 15 routed the chain order of run 14 (trial B) slowly: its 4 ps
windows put 41.4 mm on the scan links, against 12.3 mm for the placement
stitch. This run tried two orders that keep each chain's placement order
as the start and change it only locally, each from the same placed
database through the tree stage and global route (variant folders of a
fresh build of commit 206cb6e up to placement, whose tree database with
trial B's order equals run 15's, md5sum ``5d63d2d6...``).

The figures come from the stage logs, from ``tools/stage_hold_count.tcl``
and ``make report STAGE=5_1_grt`` on each ``5_1_grt.odb``, and from a
script run on the tree databases (not committed) that read each flop's
location, clock leaf, clock cells up to the port, their arrivals, and the
hold slack at its scan input before hold repair.

What a scan link needs
----------------------

On the tree database of trial 1 (below), before hold repair, the hold slack
at FF of each QN-to-SI link was compared with the arrival difference of its
two flops' clock pins. The difference alone does not predict it: of the links whose capture clock
arrives 0 to 2 ps after the launch clock, the 977 between leaves had a
median slack of 10.9 ps and the 1,683 inside a leaf 19.9 ps. The 5% derates act on the part
of the clock path that the two flops do not share, so the figure that
counts is

   (launch arrival - shared arrival) - 1.05/0.95 x (capture arrival - shared arrival)

with the arrivals at FF and the shared arrival at the output of the last
clock cell above both flops. The slack of a link was this figure plus:

.. table:: Hold slack at FF less the figure above, quantiles over the links of trial 1.

   ===================  =====  ====  ====  ====  ====  ====  ====
   Links                1%     5%    10%   25%   50%   75%   90%
   ===================  =====  ====  ====  ====  ====  ====  ====
   Inside a leaf 3,264  15.1   15.5  15.7  16.4  19.9  23.2  30.9
   Between leaves 3,590 6.8    11.1  12.6  14.2  16.3  19.4  22.5
   ===================  =====  ====  ====  ====  ====  ====  ====

So a link inside a leaf needs no hold cell, and a link between leaves keeps
the 10 ps repair margin in nine cases of ten when the figure is at least
-2 ps. The same script scored each order of the same tree by the summed
link length (flop centre to flop centre) and by the links between leaves
whose figure is under -2 ps:

.. table:: Chain orders on one placed tree.

   ======================================  ==========  ============  ==========  =========
   Order                                   Links (mm)  Inside leaf   Under -2 ps Longest
   ======================================  ==========  ============  ==========  =========
   Placement stitch                        12.3        2,939         3,323       65.2 um
   Leaves whole, 4 ps windows (run 14 B)   41.4        6,226         653         137.4 um
   Trial 1: arrival walk, 8 ps             11.9        3,268         3,143       79.3 um
   Trial 2: leaf and derate walk           17.0        5,378         1,061       59.7 um
   ======================================  ==========  ============  ==========  =========

Other walks were scored the same way and not run: every leaf kept whole
but visited in placement order gave 26.5 mm and 793 links under -2 ps;
weighing the figure against the distance in one cost gave 15 to 23 mm
for 2,300 to 1,200 such links. The scattered leaves set the price: the
median leaf holds 9 flops over a half-perimeter of 17 um, and a tour of
each leaf alone already takes 22.3 mm.

Trial 1: arrival walk
---------------------

Each chain keeps its flops and its first flop, and takes the nearest of
the next 64 flops in its placement order whose clock arrives at most 8 ps
after the current one's, else the nearest (commit 6888769). The tree stage
counted 17 links over 8 ps. At global route (12 threads):

* 395.9 mm of wire, no overflow;
* setup -3.2 ps at SS, hold +9.1 ps at FF;
* 3,078 HB4xp67 hold cells (314.1 um2), serving SRAM inputs 173, register
  data 316, scan inputs 1,912, other logic 677;
* 51,215 standard cells, 7,534 um2.

The 1,912 cells on scan inputs showed that equal arrivals do not make a
link between leaves easy (above). The detailed route of this trial was
started and stopped in its first optimization pass once trial 2 was
judged; its 0th pass took 15 minutes and left 17,079 violations on
315.8 mm of wire.

Trial 2: leaf and derate walk
-----------------------------

Each chain keeps its flops and its first flop, and among the next 256
flops in its placement order takes the nearest flop of the same leaf
within 10 um, else the nearest within 10 um whose figure is at least
-2 ps, else the nearest (commit b4a886a, block specification, section 6).
The tree stage counted 1,057 links between leaves under -2 ps. At global
route (3 threads, beside trial 1's route):

.. table:: Global route stage, hold repaired to 10 ps on global-route parasitics.

   ===========================  ===========  =========  =========  =========
   Figure                       Run 14 B     Trial 1    Trial 2    Release 1.0
   ===========================  ===========  =========  =========  =========
   Scan links (mm)              41.4         11.9       17.0       12.3
   Global route wire (mm)       434.6        395.9      400.9      n/a
   Overflow                     0            0          0          0
   Setup at SS (ps)             -2.8         -3.2       +2.0       see run 10
   Hold at FF (ps)              +8.6         +9.1       +9.2       +10.0
   Hold cells (all HB4xp67)     1,558        3,078      1,985      8,700 BUFx2
   Hold cell area (um2)         159.0        314.1      202.6      634
   Serving SRAM inputs          144          173        177        see run 11
   Serving register data        438          316        320
   Serving scan inputs          115          1,912      746
   Serving other logic          861          677        742
   Standard cells               49,769       51,215     50,118     56,836
   Standard cell area (um2)     7,387.0      7,534      7,422      n/a
   ===========================  ===========  =========  =========  =========

Trial 2 keeps the wire within 5 mm of trial 1 and 34 mm under run 14 B,
and needs 427 more hold cells than run 14 B: 631 more on scan inputs and
204 fewer elsewhere.
It was taken for the routed run: the rule of the job asks that chains
cross between branches only where the hold check is easy, and 1,057 links
of trial 2 do not, each for lack of an easy flop within 10 um in its
window. Whole leaves meet the rule but cost 24 mm more scan wire and, in
run 15, a detailed route about three times as long. This is a listed
weakness of release 1.1.
