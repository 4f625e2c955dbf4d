# ----------------------------------------------------------------------------
# post_cts.tcl
# Timing repair against the built clock tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
