# ----------------------------------------------------------------------------
# imdc_eco1.toml
# Sign-off configuration of functional ECO 1
# ----------------------------------------------------------------------------

include = "signoff/imdc_eco1.limits.toml"
design  = "eco/design.json"

# About 55,000 cells flat: every tool gets twice its default time.
patience = 2

related_clocks = [["clk", "axil_clk"]]

# [files], [frozen], [[rebuilt]] and the goals are added with the layout patch.

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/imdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/imdc_shift.sdc"]

# ---- Port budgets ----------------------------------------------------------

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports keep their mission budgets while the chains shift.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ---- Macros ----------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ---- Scan ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis"

# ---- Crossings -------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset pin, synchronized by two flops on clk"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
modes  = ["func"]
reason = "asynchronous AXI4-Lite reset pin, synchronized by two flops on axil_clk"

# ---- Coverage --------------------------------------------------------------

[[coverage.exclude]]
module = "imdc_average"
text   = ["overflow[0] ?", "overflow[1] ?", "overflow[2] ?", "overflow[3] ?"]
reason = "window outputs stay within 28,378 because the scaled FFT keeps the bin energy at the mean sample energy, so no cross product or power reaches 2^31 and no average field saturates (block specification, section 4.7)"

[[coverage.exclude]]
module = "imdc_control"
text   = ["default: begin", "default:  state_code = CODE_IDLE;"]
reason = "reset and every arm load one of the nine encoded states, so the other seven codes of the 4-bit state register never occur"

[[coverage.exclude]]
module = "imdc_newton"
text   = ["default: begin"]
reason = "reset and every arm load one of the five encoded states, so the other three codes of the 3-bit state register never occur"

# ---- Structure -------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access completes with OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
          "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no register has a field above bit 24"
