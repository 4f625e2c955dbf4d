# ----------------------------------------------------------------------------
# imdc_func.sdc
# Functional mode sign-off constraints
# ----------------------------------------------------------------------------

set clk_period      1000
set axil_clk_period 2000

# Scan enable is held low in mission mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/imdc_common.sdc

# ---- Reset pins ------------------------------------------------------------

# Without an input delay a plain OpenSTA session counts the first stages of
# the reset synchronizers as unconstrained, so each reset pin gets the
# functional inputs' budget against its clock.
set_input_delay -clock clk      -max 400 [get_ports rst_n]
set_input_delay -clock clk      -min 0   [get_ports rst_n]
set_input_delay -clock axil_clk -max 400 [get_ports axil_rst_n]
set_input_delay -clock axil_clk -min 0   [get_ports axil_rst_n]
