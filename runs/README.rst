Runs
====

One row for each run that decided something. Setup WNS and TNS are at the
SS corner with 5% derates and 30 ps uncertainty, hold at SS and FF with
8 ps. Stages before the tree use ideal clocks. Overflow and DRC are not
measured before global and detailed routing.

.. table:: Run table.

   ===  ==========================  ===========  ==========  ==========  =======  ========  =====  ========  ======
   Run  Stage reached               WNS (ps)     TNS (ps)    Hold (ps)   Overfl.  DRC       Cells  Area um2  Record
   ===  ==========================  ===========  ==========  ==========  =======  ========  =====  ========  ======
   01   synthesis, 2 units, first   n/a          n/a         n/a         n/a      n/a       56301  11375     01
   01   synthesis, 2 units          n/a          n/a         n/a         n/a      n/a       53637  11091     01
   01   synthesis, 1 unit           n/a          n/a         n/a         n/a      n/a       47200  10249     01
   02   stock clock tree, 2 units   see record   n/a         -146        n/a      n/a       62642  n/a       02
   03A  placement, 1 unit           -38.1        -1969       n/a         n/a      n/a       47083  6924      03
   03B  placement, 1 unit           -53.0        -7175       n/a         n/a      n/a       47085  6931      03
   04   clock tree and repair       -22.2        -143        +8.9        n/a      n/a       56407  7778      04
   05   placement, frozen RTL       +21.9        0           n/a         n/a      n/a       46718  6935      05
   05   clock tree and repair       +0.1         0           +5.7        n/a      n/a       55380  7736      05
   06   global route and repair     +0.6         0           +10.0       0        n/a       n/a    n/a       06
   06   routed, sign-off run        +1.6         0           -2.8        0        0         57117  7865      06
   07a  clock tree, gates moved     +0.2         see record  -45.4       n/a      n/a       n/a    n/a       07
   07f  clock tree, all fixes       +4.9         0           +1.6        n/a      n/a       n/a    n/a       07
   08   clean checkout, routed      +15.2        0           +0.6        0        0 (rte)   n/a    n/a       08
   09   make signoff, clean         +0.4         0           -4.8        0        0         56862  7844      09
   10   make signoff, clean, ECO    +8.8         0           +5.9        0        0         57062  7878      10
   11   hold analysis of run 10     n/a          n/a         n/a         n/a      n/a       n/a    n/a       11
   12   make signoff, views, PASS   +8.8         0           +5.9        0        0         57062  7878      12
   13   release run, PASS           +8.8         0           +5.9        0        0         57062  7878      13
   14A  global route, chain order   -42.6        see record  -0.5        0        n/a       50629  7488      14
   14B  global route, all changes   -2.8         -3.2        +8.6        0        n/a       49769  7387      14
   15   make signoff, unfinished    n/a          n/a         n/a         0        see rec.  n/a    n/a       15
   16a  global route, arrival walk  -3.2         -3.2        +9.1        0        n/a       51215  7534      16
   16b  global route, leaf walk     +2.0         0           +9.2        0        n/a       50118  7422      16
   17   routed, ECO, sign-off FAIL  +14.2        0           +6.6        0        0         50268  7438      17
   18   global route, both fixes    -5.9         see record  +8.2        0        n/a       n/a    n/a       18
   19   routed, ECO, sign-off run   +5.5         0           +6.4        0        0         50291  7440      19
   20   release run, PASS           +5.5         0           +6.4        0        0         50291  7440      20
   21   release run 1.1.1, PASS     +5.5         0           +6.4        0        0         50291  7440      21
   22   release run 1.1.2, PASS     +5.5         0           +6.4        0        0         50291  7440      22
   23   ECO 1 patch, route unfin.   +5.5 est.    0           +9.7 est.   n/a      332 it.2  50365  n/a       23
   24A  1.2 RTL, global route       -1.8         see record  +1.0        0        n/a       n/a    n/a       24
   24B  1.2 RTL, stopped at tree    n/a          n/a         n/a         n/a      n/a       n/a    n/a       24
   24   1.2, ECO route failed       -37.7        see record  +1.0        0        1074 ECO  n/a    n/a       24
   25A  1.2, ECO full route, FAIL   +3.2         0           +4.5        0        0         52409  7761      25
   25B  1.2, leaf split, hold miss  +3.6 (flow)  see record  -11.9 flow  0        0         n/a    n/a       25
   25   1.2 sign-off, PASS          +3.7         0           +9.0        0        0         52465  7768      25
   26   release run 1.2, PASS       +3.7         0           +9.0        0        0         52465  7768      26
   ===  ==========================  ===========  ==========  ==========  =======  ========  =====  ========  ======

Areas of run 01 include the six macros (3,932 um2); later areas are
standard cells only, without taps and fill.
