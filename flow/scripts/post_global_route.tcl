# ----------------------------------------------------------------------------
# post_global_route.tcl
# Repair on global-route parasitics, hold with delay cells
# ----------------------------------------------------------------------------

# The tree stage repaired slew, load and setup only. Hold was repaired
# there too until run 12, on placement parasitics that the routes then
# changed: 3,945 of run 10's hold buffers were slack above the margin
# (run 11). Hold is repaired here once, after the global route.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup

# The HB delay cells are barred with every *xp* cell of the platform, and
# are allowed for this repair only. At FF, with 1 to 2 fF of load, an
# HB4xp67 delays 35 to 45 ps in 0.102 um2 and a BUFx2 about 13 ps in
# 0.073 um2. In the trials of run 14 the repair took HB4xp67 throughout:
# 1,558 cells for the 1,275 endpoints, against 8,700 BUFx2 after the tree
# and global route in run 12, and the worst setup path kept none of them.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
