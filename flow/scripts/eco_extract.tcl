# ----------------------------------------------------------------------------
# eco_extract.tcl
# Extraction and figures of a routed database, in a session of its own
# ----------------------------------------------------------------------------
# usage: make eco   (runs inside the ORFS environment)
#   ECO_DB    database in the results folder (5_3_fillcell.odb or 5_4_eco.odb)
#   ECO_SPEF  stem of the SPEF written next to it
#
# This session writes only the SPEF and its figures, never the database:
# written after extraction, a routed database failed the router's rules and
# lost nine M2 shapes in the GDS (runs/08), which the copied one did not
# (runs/09).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) $::env(ECO_SPEF).spef]
write_spef $spef
# Read for each corner: read once, the fast corner's hold was found off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source $::env(FLOW_SCRIPTS)/eco_figures.tcl
eco_figures $::env(ECO_SPEF)
