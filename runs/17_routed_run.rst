Run 17: routed run of the release 1.1 changes, with the sign-off command
=========================================================================

The flow of commit f8bde16 (the leaf and derate walk of run 16, trial 2)
was run from the placed database of run 16's fresh build through the tree,
global route, detailed route, ECO, final report and views, in a variant
folder at 12 threads, and the sign-off command was run on its final
database (``signoff run signoff/imdc.toml -j 12 -D variant=exp3``), then
``tools/cell_census.py`` and ``tools/hold_census.tcl``. It is not a clean
checkout and not a release run. Its global route stage gave the same
figures as trial 2 of run 16 at 3 threads (400,888 um of wire, 464 hold
cells in the last pass, worst slacks +1.97 and +9.71 ps).

Stages
------

.. table:: Stage times and figures (flow estimates; the ECO reads extracted parasitics).

   =======================  ========  ====================================================
   Stage                    Time      Figures
   =======================  ========  ====================================================
   Tree                     2 min 50  1,057 scan links between leaves under -2 ps
   Global route and repair  8 min 30  400.9 mm, no overflow, setup +2.0 ps, hold +9.7 ps
   Detailed route           89 min    17,269, 2,424, 1,869, 128, 51, then 0 violations
   ECO                      78 min    before: hold -3.7 ps (9), setup -2.2 ps (2);
                                      after: hold +7.5 ps, setup +14.2 ps
   Final report, views      6 min     views checked by ``make write-views``
   =======================  ========  ====================================================

The detailed route took 89 minutes against run 10's 55 and more than two
hours in run 15. Its wire after the first pass was 318.1 mm, against
349.2 mm in run 15 and 321.8 mm in run 09, and its first optimization pass
took 21 minutes against 42. Why it is still slower than release 1.0's was
not found; the 1,985 HB4xp67 cells were not separated from other causes.

After the route, hold at FF missed by 3.7 ps on nine inputs of the
observation bank 0 SRAM (``wdata_in[59]``, ``raddr_in[6]`` and others),
which global route had left at +9.7 ps or more, and setup at SS by 2.2 ps
on two term accumulate endpoints. The ECO therefore repaired (3 slew
buffers, 2 resized cells, 147 hold cells) and routed the whole block again,
which took 78 of its minutes.

Sign-off
--------

The verdict was **SIGNOFF FAIL**, 25 checks passed. The failed checks:

* **equiv:** one register's next state differs from the synthesized
  netlist, ``u_regfile.g_init[7].real_part[13]``. The tree stage's
  restitch had moved the input of a repair buffer (``load_slew6811``) that
  drove both that register's own hold-feedback logic and the ``scan_out``
  buffer of its chain onto the new last flop of the chain. The restitch now
  stops its walk from the port at a net with other loads (commit after
  f8bde16). With that fix the tree database of the same placement passes
  sign-off's ``equiv`` and ``rtl`` checks (``--only equiv,rtl`` on a copy
  of the tree database).
* **rtl:** 214 registers and 36 SRAM inputs differ from the RTL, the first
  of them the register above. These were not traced one by one; the same
  check passes on the fixed tree database, so they are taken as effects of
  the same fault.
* **clocks:** pin-to-port skew at SS in ``func`` is 52.8 ps against 50 ps
  (5% of the period) on 4 of 193 port registers, the worst
  ``u_coef_port.coef_index[0]``, whose clock arrives at 351.8 ps against a
  mean of 299 ps. Its leaf hangs on ``clkbuf_4_15__f_clk_regs`` at
  (109, 37) um, which drives 11 leaves and 4 leaf copies up to (181, 87) um,
  and whose own input net carries the feed of an SRAM clock buffer at
  (150, 87) um that the SRAM loop moved up the tree. On the tree stage's
  estimate the leaf's output came 110 ps after that buffer's. The flow now
  feeds a leaf of port registers that arrives more than 30 ps after the
  clk mean at SS, on that estimate, from one level higher (commit
  e3986b6). On the estimate ``coef_index[0]`` was 69 ps after the mean in
  this run and is 0.3 ps before it with the change (three leaves moved).
  No routed run has this change yet.
* **rebuilt:** the committed views are release 1.0's. This run's views
  were not committed, since its netlist carries the restitch fault above.
* **record:** the standard cell area moved by more than 2% from the
  recorded 7,878.3 um2, as intended; a run with ``--record`` writes it.

.. table:: Sign-off figures of run 17 against release 1.0 (run 12) and the targets of release 1.1.

   ===================================  ==========  =========  =================
   Figure                               Release 1.0 Run 17     Target
   ===================================  ==========  =========  =================
   Hold buffers (cell census)           8,920       2,132      at most 4,400
   Standard cells (cell census)         57,062      50,268     at most 52,600
   Standard cell area (um2)             7,878.3     7,437.9    below 7,878
   Power on the workload, mW (estimate) 67.53       67.18      below 67.5
   Hold, worst corner (ps)              +5.9        +6.6       at least +5.9
   Setup at SS (ps)                     +8.8        +14.2      at least 0
   Routed wire (mm)                     320.6       318.1
   Every check                          PASS        FAIL       PASS
   ===================================  ==========  =========  =================

The power is barely lower although the hold cells fell by three quarters;
how the 67.18 mW divides between the cell classes was not read.

Cell and hold census
--------------------

``tools/cell_census.py`` on the stage databases of this run:

.. table:: Cells by kind and stage, run 17.

   ===========================  =========  =========  =========  ======  ======  ======  ======
   Kind                         Synthesis  Floorplan  Placement  Clock   Global  Routed  Final
                                                                 tree    route
   ===========================  =========  =========  =========  ======  ======  ======  ======
   Logic cells                     37,156     37,156     37,156  37,156  37,156  37,156  37,156
   Synthesis buffers                3,434      3,434          0       0       0       0       0
   Flip-flops                       6,869      6,869      6,869   6,869   6,869   6,869   6,869
   Clock gates                        104        104        104     104     104     104     104
   Tie cells                            2        270        262     262     262     262     262
   Clock buffers and inverters          0          0          0   1,360   1,360   1,360   1,360
   Port and repair buffers              0          0      2,347   2,367   2,382   2,382   2,385
   Hold buffers                         0          0          0       0   1,985   1,985   2,132
   Standard cells                  47,565     47,833     46,738  48,118  50,118  50,118  50,268
   ===========================  =========  =========  =========  ======  ======  ======  ======

.. table:: Hold buffers of the final block by the path they delay, before (release 1.0, run 10) and after (run 17).

   ==================================================  ===========  ======
   Path                                                Release 1.0  Run 17
   ==================================================  ===========  ======
   Scan inputs, from the previous flop of the chain    3,655        811
   SRAM inputs (estimate, typical-only macro views)    2,472        348
   Register data inputs, from input ports              718          189
   Register data inputs, from ``axil_clk`` registers   1,718        616
   Register data inputs, between ``clk`` registers     357          168
   Total                                               8,920        2,132
   ==================================================  ===========  ======

``tools/hold_census.tcl`` on the final database (with the sign-off run's
parasitics) gives each hold cell to the pins it serves and to the clock
relation of its binding path. It read no tree-stage hold repair, since the
tree adds no hold cells now (the script was changed for that in this run),
1,935 endpoints and 1,985 cells at global route, and 203 endpoints and 147
cells in the ECO. Its classes by sink are SRAM 178, register data 342,
scan 805 and other logic 807, with 73 cells serving two classes; the cell
census's classes above trace through the other logic to its endpoints, so
the two tables differ. Excerpts:

.. table:: Scan links of the final block by the relation of the two flops' clock pins.

   ====================================  ======  =================
   Relation                              Links   With hold cells
   ====================================  ======  =================
   Same leaf                             5,378   0
   Other leaves under the same gate      182     5
   Other leaves, both ungated            224     39
   Under different gates, or one gated   1,077   733
   From the scan_in port                 8       8
   ====================================  ======  =================

.. table:: Hold requirement per endpoint at FF, by group of endpoints whose binding path holds hold cells (ps).

   ===========  =====  =====  ======  ===========  =======  ======  ==========
   Group        Ends   Skew   Derate  Uncertainty  Library  Margin  Cell delay
   ===========  =====  =====  ======  ===========  =======  ======  ==========
   SRAM         461    8.2    7.7     8.0          50.0     10.0    33.5
   Scan         785    14.1   8.1     8.0          5.6      10.0    40.6
   axil to clk  455    9.9    18.7    28.0         5.0      10.0    47.9
   From ports   197    5.2    18.3    8.0          4.7      9.8     35.4
   clk to clk   214    34.9   13.7    8.0          4.1      10.0    34.4
   ===========  =====  =====  ======  ===========  =======  ======  ==========

Hold past the 8 ps uncertainty in the census's own session: +25.7 ps at
SS, +14.9 ps at TT and +7.1 ps at FF (sign-off: +25.7, +14.6 and +6.6 ps),
the FF one at ``u_coef_port.done`` D. The clk registers' mean nominal
arrival at FF is 185.5 ps; the SRAM clock pins lie from 19.1 ps before it
(``u_obs_bank0`` write clock) to 23.4 ps after it (its read clock).

The layout of the final block is ``runs/routed_17.png`` (cells coloured by
unit, as ``runs/routed.png`` for release 1.0).

What follows
------------

Release 1.1 is not signed off. The restitch fault is fixed and the fix is
checked on the tree database only. The port skew change is judged on the
tree stage's estimate only. The views in ``views/`` stay release 1.0's; a routed run
of the fixed flow must give the views to commit before the clean-checkout
release run. Each routed run takes about
three and a half hours at 12 threads while the ECO routes the whole block
again; one that passes the ECO unchanged would take about two.
