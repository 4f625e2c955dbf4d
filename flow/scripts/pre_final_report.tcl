# ----------------------------------------------------------------------------
# pre_final_report.tcl
# Resistance of the top supply layers
# ----------------------------------------------------------------------------

# Values of the extraction rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
