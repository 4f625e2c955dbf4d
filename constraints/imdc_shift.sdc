# ----------------------------------------------------------------------------
# imdc_shift.sdc
# Scan shift mode sign-off constraints, 100 MHz
# ----------------------------------------------------------------------------

set clk_period      10000
set axil_clk_period 10000

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/imdc_common.sdc
