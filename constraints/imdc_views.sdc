# ----------------------------------------------------------------------------
# imdc_views.sdc
# Constraints for the hand-off timing views (functional mode)
# ----------------------------------------------------------------------------

set clk_period      1000
set axil_clk_period 2000

# The views describe the mission mode.
set_case_analysis 0 [get_ports scan_en]

# write_timing_model counts an input's driving cell into every arc of the
# view, and the top adds its own driver on top of that. The views are
# written with ideal input drive: imdc_common.sdc sets no driving cell when
# this is set, and flow/scripts/write_views.tcl stops if any input port
# still has a transition.
set ideal_input_drive 1

if {[info exists ::env(CONSTRAINTS_DIR)]} {
  source $::env(CONSTRAINTS_DIR)/imdc_common.sdc
} else {
  source constraints/imdc_common.sdc
}

