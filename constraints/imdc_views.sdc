# ----------------------------------------------------------------------------
# imdc_views.sdc
# Constraints for the hand-off timing views (functional mode)
# ----------------------------------------------------------------------------

set clk_period      1000
set axil_clk_period 2000

# The views describe the mission mode.
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::env(CONSTRAINTS_DIR)]} {
  source $::env(CONSTRAINTS_DIR)/imdc_common.sdc
} else {
  source constraints/imdc_common.sdc
}

# write_timing_model counts an input's driving cell into every arc of the
# view, and the top adds its own driver on top of that. The views are
# written with ideal input drive.
set_drive 0 [all_inputs]
