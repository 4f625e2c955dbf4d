Run 14: clock, scan and hold repair changes judged at global route
==================================================================

The RTL and the flow up to placement are those of release 1.0. A clean
build of that commit up to the tree (variant ``base``, 12 threads)
reproduced run 10: 8,027 hold buffers after the tree and 56,116 standard
cells. The tree stage and the global route stage were then run three times
from its placed database, each in a variant of its own, with the changes
described in the block specification (sections 5 and 6):

* the gate tree hung on the register tree's first buffer;
* each SRAM clock buffer fed at the tree level that matches the registers
  that drive its inputs;
* ``axil_clk`` balanced after ``clk``;
* the scan chains stitched again after the tree in clock arrival order;
* setup only repaired in the tree stage, and hold repaired once after global
  routing, on global-route parasitics, with the HB delay cells allowed.

The figures below come from the stage logs and from
``tools/stage_hold_count.tcl`` on each ``5_1_grt.odb``, which counts the
hold cells by master and by the pins they serve (in run 11's order SRAM,
register data, scan input, other) and reads setup and hold at both flow
corners on global-route parasitics. Run 10's counts at the same stage come
from its logs and its databases (run 11).

Trials
------

Trial A ordered each clock's leaves by arrival at SS alone, with the
``axil_clk`` mean arrival 25 ps after ``clk`` on the estimate. The scan
links then ran across the die. Slew repair after the tree put 566 buffers
on 207 nets, global routing gave 481.8 mm of wire, and setup repair at
global route stopped at -30.3 ps at SS (RSZ-0062) on the term accumulate
loop, whose register outputs carried the long links. Hold repair then put
an HB4xp67 on a term accumulate register output, and setup fell to
-42.6 ps.

Trial B took the design review's findings (C1, C4 and C6). The arrivals
are read at FF, the leaves are taken in windows of 4 ps with the nearest
leaf next, and the ``axil_clk`` target is 10 ps. Slew repair after the tree
then needed 31 buffers on 12 nets, global routing gave 434.6 mm, and setup
repair reached +0.2 ps before hold repair.

Trial C repeated B's global route stage at 6 threads with a first hold pass
that allowed HB2xp67 to HB4xp67 only on paths with 120 ps of setup slack.
That pass repaired every endpoint and left nothing for the second, and its
worst slacks equal B's, so the limit had no effect, and the single pass of
B was kept.

.. table:: Global route stage, hold repaired to 10 ps on global-route parasitics.

   ===========================  ==========  =======  =======  =======
   Figure                       Run 10      A        B        C
   ===========================  ==========  =======  =======  =======
   Hold cells                   8,700       1,696    1,558    1,570
   Of them HB4xp67              0           1,694    1,558    1,570
   Hold cell area (um2)         634         173.0    159.0    160.2
   Serving SRAM inputs          see run 11  159      144      144
   Serving register data                    383      438      428
   Serving scan inputs                      133      115      115
   Serving other logic                      1,021    861      883
   Endpoints repaired           3,305, 694  1,792    1,275    1,275
   Setup at SS (ps)             see record  -42.6    -2.8     -2.8
   Hold at FF (ps)              +10.0       -0.5     +8.6     +8.6
   Overflow                     0           0        0        0
   Standard cells               56,836      50,629   49,769   n/a
   Standard cell area (um2)     n/a         7,488.3  7,387.0  n/a
   ===========================  ==========  =======  =======  =======

Run 10 repaired hold twice before detailed routing, 3,305 endpoints after
the tree and 694 after global routing. The worst setup path of B at global
route (term accumulate ``addend[32]`` into ``g_field[1].g_term[1].value[32]``)
holds no delay cell, and the total negative slack is -3.2 ps. Setup was
left to the detailed route and the ECO, which repairs with a 5 ps margin.

Tree figures of trial B
-----------------------

The SRAM clock pins at FF against the mean arrival of the registers that
drive their inputs, before and after the feed was moved, are listed below
from the tree stage log. Every pin ended within 5 ps late or 10 ps early.

.. table:: SRAM clock pin arrival at FF on placement parasitics (ps).

   =========================  =======  ==========  =======
   Pin                        Before   Launch      After
                                       registers
   =========================  =======  ==========  =======
   ``u_avg_even`` clk         187.5    173.8       167.2
   ``u_avg_odd`` clk          231.6    174.0       173.8
   ``u_obs_bank0`` wclk       193.8    172.9       165.2
   ``u_obs_bank1`` wclk       188.3    172.9       171.8
   ``u_ref_bank0`` wclk       195.5    173.1       174.2
   ``u_ref_bank1`` wclk       177.9    173.1       177.9
   Read clocks (rclk)         177.6    175.1       kept
                              to 179.0 to 175.5
   =========================  =======  ==========  =======

With the gate tree on the register tree's first buffer, the ungated mean
arrival at SS fell from 345.4 to 335.4 ps, and the gate balance added 69
delay buffers against 49. The ``axil_clk`` mean ended 15.8 ps after
``clk`` at SS on the estimate. Register clock pin slew was at most 41.4 ps,
with no pin over 60 ps.

Not checked here
----------------

The trials stopped at global route. Detailed routing, the ECO, the
extracted timing and the hold census by class of the final block belong to
the routed run that followed (run 15). Trial C ran at 6 threads, so its
small differences from B are not only those of its hold pass.
