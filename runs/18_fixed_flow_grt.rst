Run 18: the flow with both fixes of run 17, at the tree and global route
=======================================================================

The flow of commit e3986b6 (the restitch tail fix and the port register
leaf feed, runs/17) was run from the placed database of run 16's fresh
build through the tree and global route at 12 threads (variant folder, not
a clean checkout). The figures come from the stage logs,
``tools/stage_hold_count.tcl`` and a report of the worst setup paths on
global-route parasitics.

* Tree stage: 270 registers on functional port paths; three leaves of
  them (``clkbuf_leaf_90_clk_regs``, ``leafsplit_0``, ``leafsplit_3``)
  arrived 65 to 69 ps after the clk mean of 335.6 ps at SS on the stage's
  estimate and were fed one level higher. ``u_coef_port.coef_index[0]``
  then arrived at 335.2 ps against a mean of 335.5 ps. The moved leaves also
  clock term accumulate operand registers, the divider's sign register and
  one control register. The restitch counted 1,065 scan links between
  leaves under -2 ps (1,057 in run 17).
* The tree database with the restitch fix, from the same placement, passed
  sign-off's ``equiv`` and ``rtl`` checks in run 17.
* Global route: 401.0 mm of wire, no overflow; 1,950 HB4xp67 hold cells
  (199.0 um2), serving SRAM inputs 218, register data 308, scan inputs 729
  and other logic 695; hold +8.2 ps at FF.
* Setup at SS is -5.9 ps at global route, against +2.0 ps in run 17, on
  one endpoint (term accumulate ``g_field[3].g_term[1].value[41]`` from
  ``g_field[3].operand[0]``); the next are -0.44 and -0.32 ps, and the
  setup repair had reached +1.0 ps before hold repair. Whether the moved
  leaves cause this was not found. Run 17 went from +2.0 ps at global
  route to -2.2 ps after the detailed route, which its ECO repaired.

The detailed route, ECO, views and sign-off of this flow were started at
12 threads after these figures were read. They take about three and a
half hours, and had not finished when this record was written, so no
routed figure of this flow is recorded.
