# ----------------------------------------------------------------------------
# imdc_model.sdc
# Functional mode at the pins, for the Liberty models
# ----------------------------------------------------------------------------

# The Liberty models give the block's own timing against its clock pins.
# Every input arrives at the clock edge with ideal drive, no uncertainty is
# set because the top applies its own, and the derates are the sign-off
# constraints' (imdc_common.sdc). tools/check_models.py compares the models
# with the sign-off timing, so a difference between the two files fails there.

set clk_period      1000
set axil_clk_period 2000

# ---- Clocks ----------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name axil_clk -period $axil_clk_period [get_ports axil_clk]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set_case_analysis 0 [get_ports scan_en]

# ---- Derates ---------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells

# ---- Ports -----------------------------------------------------------------

set core_inputs [get_ports -filter "direction == input" {ref_t* obs_t* coef_ready rst_n scan_in*}]
set axil_inputs [get_ports -filter "direction == input" {s_axil_* axil_rst_n}]

set_input_delay 0 -clock clk      $core_inputs
set_input_delay 0 -clock axil_clk $axil_inputs

# ---- Resets ----------------------------------------------------------------

# As in sign-off, each reset pin is bounded by one period to the first
# synchronizer stage, without the clock's insertion delay.
set_max_delay $clk_period      -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $axil_clk_period -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
