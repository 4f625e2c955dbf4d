Run 19: routed run of the release 1.1 flow, with the sign-off command
=====================================================================

The global-routed database of run 18 (flow of commit e3986b6) was routed in
detail, then taken through the ECO stage of commits ead608d and 6d20443,
the final report and the views, in a variant folder at 12 threads, and the
sign-off command was run on its final database (``signoff run
signoff/imdc.toml -j 12 -D variant=exp5``). Then ``make checks``,
``tools/cell_census.py`` and ``tools/hold_census.tcl`` were run on it. It is
not a clean checkout and not a release run. Parts of the ECO stage were run
by hand while it was being changed, as listed below; the release run
(runs/20) runs it through ``make`` from a clean checkout.

Stages
------

.. table:: Stage times and figures (flow estimates; the ECO reads extracted parasitics).

   ===========================  ========  ====================================================
   Stage                        Time      Figures
   ===========================  ========  ====================================================
   Global route and repair      7 min 40  run 18: 401.0 mm, setup -5.9 ps, hold +8.2 ps
   Detailed route               67 min    16,950, 2,512, 1,905, 112, 39, 1, then 0 violations;
                                          318.3 mm of wire
   ECO extraction               1 min     hold -3.7 ps (7), setup -11.3 ps (7)
   ECO repair and route         51 min    3 slew buffers, 3 cells resized, 143 hold
                                          insertions (RSZ-0032); setup +5.8 ps and hold
                                          +10.0 ps on the repair's estimate; route of the
                                          touched nets in 50 min
   ECO extraction of result     3 min     hold +9.7 ps, setup -0.6 ps (1)
   ECO flavor swaps             3 min     1 cell to SLVT; setup +5.5 ps, hold +9.7 ps
   Final report, views          4 min     views checked by ``make write-views``
   ===========================  ========  ====================================================

After the detailed route, hold at FF missed on seven SRAM inputs (five of
observation bank 0, two of the odd averaging bank), worst
``u_obs_bank0`` ``wdata_in[59]`` at -3.7 ps, and setup at SS on seven term
accumulate endpoints, worst ``g_field[3].g_term[1].value[41]`` at
-11.3 ps. Run 17 missed on observation bank 0's inputs as well. For ``wdata_in[59]`` in
run 17's databases, the global route estimate put the launching register's
clock (through the capture stream's clock gate, 186.0 ps at FF) 24.5 ps
later than the route did, and the SRAM's write clock 15.3 ps later, and
the data path 8.1 ps longer: the estimate gives the clock wires more delay
than they have once routed, and this path's launch clock has the longer
wires. Hold at such an input is therefore overstated at global route.

ECO stage
---------

The ECO stage was changed twice in this run:

* **Route of the touched nets only (ead608d).** The repair session now
  removes the wires of the 408 nets of added and changed cells only (207
  of them had wires), and the detailed route keeps every other wire. It
  ended with 0 violations in one attempt of 49.6 minutes, against 74
  minutes for the full route of run 17, and no DRT-1231 stop occurred. Its
  iterations still walk the whole die (887, 507, 510, 25, 1, 1, then 0
  violations). The stage also repairs a routed block whose hold is under
  7 ps, not only one with a violation.
* **Flavor swaps (6d20443).** The route of the touched nets took setup from
  the repair's +5.8 ps to -0.6 ps on ``g_field[3].g_term[1].value[37]``. A
  new session reads the extracted parasitics and lets ``repair_timing``
  choose swaps to a faster flavor only; ``eco_vt_apply.py`` makes them on
  the routed database by odb. It swapped one OR4x1 from LVT to SLVT.

While these were written, the steps ran by hand: the first version of the
repair session wrote 5_4_eco.odb and then stopped on a line of its own
script, which had been edited while it ran, after the write (the database
and SDC were complete); the extraction of the result was then run on its
own. A first flavor session that swapped in the timing session crashed in
the global router's callback; with an incremental global route open, the
swap took the wires off the cell's 5 nets, which the check in that
session reported. The committed stage chooses the swaps in the timing
session and makes them by odb, which kept all 50,605 routed nets. The
apply script was seen to stop on a wrong old cell, on another outline and
on another cell type.

A copy of the routed database was started through the committed ``make``
rule to check it against these hand-run steps, and stopped in its repair
session to free the cores for the release run; the release run is that
check.

Sign-off
--------

The verdict was **SIGNOFF FAIL** with 28 checks passed, failed on
``rebuilt`` and ``record``:

* **rebuilt** ran first, before the views of this run were copied into
  ``views/``. Run again alone (``--only rebuilt``) after the copy, it
  passed 5 of 5.
* **record** failed on the cell area, 7,440.2 um2 against 7,878.3 um2 in
  runs/signoff.csv, which holds release 1.0's figures. A release run
  records the new ones.

Every other check passed, ``equiv``, ``rtl`` and ``clocks`` included.
Pin-to-port skew at SS was 25.4 ps against the limit of 50 ps (run 17:
52.8 ps). ``make checks`` passed: floorplan and pins, 8 scan chains over
all 6,869 flops, SLVT share 8.0% of 50,291 cells, the scan shift through
all chains, and the four-state run.

.. table:: Sign-off figures against the release 1.1 targets.

   ======================  =============  ============  ==============
   Figure                  Release 1.0    Run 19        Target
   ======================  =============  ============  ==============
   Hold buffers            8,920          2,148         at most 4,400
   Standard cells          57,062         50,291        at most 52,600
   Cell area (um2)         7,878.3        7,440.2       under 7,878
   Power (mW, estimate)    67.53          67.17         under 67.5
   Hold at FF (ps)         +5.9           +6.4          at least +5.9
   Setup at SS (ps)        +8.8           +5.5          at least 0
   ======================  =============  ============  ==============

Other figures: wire 318.5 mm, 547,834 vias, clock slew 49.9 ps at TT,
data pin slew 0.256 ns at SS (limit 0.32), IR drop 1.27%, utilization
55.9%. Hold at SS +24.3 ps and at TT +15.0 ps; setup at TT +251.0 ps and
at FF +334.6 ps; shift-mode setup +5,553.6 ps at SS. The worst setup path
at SS runs from ``u_newton.term[1]`` to the enable of the divider's
remainder clock gate, and the worst hold path at every corner from the
``ref_tdata[49]`` input to ``u_capture.ref_write_data[49]``. Mean clock
arrival at the registers: ``clk`` 299.1, 226.1 and 185.5 ps, ``axil_clk``
317.8, 233.3 and 184.9 ps at SS, TT and FF.

Census
------

``tools/cell_census.py`` on the stage databases:

.. table:: Standard cells by stage (run 19).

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
   Port and repair buffers              0          0      2,347   2,370   2,389   2,389   2,392
   Hold buffers                         0          0          0       0   1,950   1,950   2,148
   Standard cells                  47,565     47,833     46,738  48,121  50,090  50,090  50,291
   ===========================  =========  =========  =========  ======  ======  ======  ======

.. table:: Hold buffers of the final block by the path they delay.

   ==================================================  =====  ======  ======  ======
   Path                                                Plan   Run 10  Run 17  Run 19
   ==================================================  =====  ======  ======  ======
   Scan inputs, from the previous flop of the chain    1,400   3,655     811     818
   SRAM inputs (estimate, typical-only macro views)    3,000   2,472     348     426
   Register data inputs, from input ports                  0     718     189     188
   Register data inputs, from ``axil_clk`` registers       0   1,718     616     617
   Register data inputs, between ``clk`` registers         0     357     168      99
   Total                                               4,400   8,920   2,132   2,148
   ==================================================  =====  ======  ======  ======

``tools/hold_census.tcl`` places 1,950 of the hold cells at global route
and 198 in the ECO, all HB4xp67 (the ECO's hold repair reported 143
insertions; the census counts the new hold cells by name, and the
difference was not traced in this run, see runs/21). By sink class: SRAM 262, register data
328, scan 805, other logic 753. Of the 6,869 scan links, 5,376 join flops
on one leaf and none of them has a hold buffer; 750 of the 1,080 links
between leaves under different clock gates have one. The 454 register data
endpoints that take hold buffers from ``axil_clk`` registers carry the
28 ps hold uncertainty between the clocks. Hold margin past the 8 ps
uncertainty at FF: 5.9 ps on the census's own timing, 6.4 ps in sign-off,
at ``u_capture.ref_write_data[49]``.

The layout picture of the final block is runs/routed_19.png
(``tools/dump_boxes.py``, then ``tools/layout_image.py``).
