# ----------------------------------------------------------------------------
# imdc_func.sdc
# Functional mode sign-off constraints
# ----------------------------------------------------------------------------

set clk_period      1000
set axil_clk_period 2000

# Scan enable is held low in mission mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/imdc_common.sdc
