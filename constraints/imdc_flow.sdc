# ----------------------------------------------------------------------------
# imdc_flow.sdc
# Implementation constraints read by ORFS
# ----------------------------------------------------------------------------

set clk_period      1000
set axil_clk_period 2000

# ORFS reads a copy of this file from its results folder, so the shared part
# is found through CONSTRAINTS_DIR, which the flow configuration exports.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  source $::env(CONSTRAINTS_DIR)/imdc_common.sdc
} else {
  source constraints/imdc_common.sdc
}

# ---- Scan enable -----------------------------------------------------------

# Scan enable is left free here, unlike in the sign-off modes, so that the
# shift paths get hold repair. It changes only while the clocks are slow or
# stopped, so it is given the whole cycle.
set_input_delay {*}$core_reference -max 0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
