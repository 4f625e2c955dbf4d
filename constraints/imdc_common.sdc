# ----------------------------------------------------------------------------
# imdc_common.sdc
# Clocks, port budgets and exceptions of every mode
# ----------------------------------------------------------------------------

# ---- Clocks ----------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name axil_clk -period $axil_clk_period [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clocks enter on separate pins, whose skew the integration notes
# bound to 20 ps. Paths between the domains add it to both uncertainties.
set_clock_uncertainty -from clk      -to axil_clk -setup 50
set_clock_uncertainty -from clk      -to axil_clk -hold  28
set_clock_uncertainty -from axil_clk -to clk      -setup 50
set_clock_uncertainty -from axil_clk -to clk      -hold  28

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Derates ---------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so their arcs carry 10% each way.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells

# ---- Drive and load --------------------------------------------------------

# Each port is driven by a medium buffer of the top and sees about 30 um of
# top-level wire plus one pin. The hand-off timing views leave the driver
# out (ideal_input_drive, set in imdc_views.sdc): write_timing_model counts
# an input's driving cell into every arc of the view, the clock ports' too,
# and the top adds its own driver on top of that. OpenSTA has no command
# that takes a driving cell back, and set_drive does not replace it.
if {![info exists ideal_input_drive] || !$ideal_input_drive} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axil_reference [at_mean_arrival axil_clk]

# ---- Capture streams on clk ------------------------------------------------

set stream_inputs  [get_ports {ref_tdata ref_tvalid ref_tuser obs_tdata obs_tvalid obs_tuser}]
set stream_outputs [get_ports {ref_tready obs_tready}]

set_input_delay  {*}$core_reference -max 400 $stream_inputs
set_input_delay  {*}$core_reference -min 0   $stream_inputs
set_output_delay {*}$core_reference -max 400 $stream_outputs
set_output_delay {*}$core_reference -min 0   $stream_outputs

# ---- Coefficient port on clk -----------------------------------------------

set coef_inputs  [get_ports coef_ready]
set coef_outputs [get_ports {coef_data coef_index coef_last coef_valid}]

set_input_delay  {*}$core_reference -max 450 $coef_inputs
set_input_delay  {*}$core_reference -min 0   $coef_inputs
set_output_delay {*}$core_reference -max 450 $coef_outputs
set_output_delay {*}$core_reference -min 0   $coef_outputs

# ---- AXI4-Lite on axil_clk -------------------------------------------------

set axil_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay  {*}$axil_reference -max 1000 $axil_inputs
set_input_delay  {*}$axil_reference -min 0    $axil_inputs
set_output_delay {*}$axil_reference -max 1000 $axil_outputs
set_output_delay {*}$axil_reference -min 0    $axil_outputs

# ---- Resets ----------------------------------------------------------------

# rst_n is asynchronous and feeds only the first stage of its two-flop
# synchronizer, so one clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous pin has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n is asynchronous and feeds only the first stage of its two-flop
# synchronizer, so one axil_clk period bounds it.
set_max_delay $axil_clk_period -ignore_clock_latency -from [get_ports axil_rst_n]
# An asynchronous pin has no hold relation to axil_clk.
set_false_path -hold -from [get_ports axil_rst_n]

# ---- Scan ports ------------------------------------------------------------

# Chains never mix clocks, and both clocks rise together at the pins, so
# every chain is timed against clk.
set scan_delay [expr {0.4 * $clk_period}]

set_input_delay  {*}$core_reference -max $scan_delay [get_ports scan_in]
set_input_delay  {*}$core_reference -min 0           [get_ports scan_in]
set_output_delay {*}$core_reference -max $scan_delay [get_ports scan_out]
set_output_delay {*}$core_reference -min 0           [get_ports scan_out]
