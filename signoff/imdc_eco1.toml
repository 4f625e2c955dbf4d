# ----------------------------------------------------------------------------
# imdc_eco1.toml
# Sign-off configuration of functional ECO 1
# ----------------------------------------------------------------------------

include = "signoff/imdc_eco1.limits.toml"
design  = "eco/design.json"

# About 55,000 cells flat: every tool gets twice its default time.
patience = 2

related_clocks = [["clk", "axil_clk"]]

# The patched block comes from the release's final database by the ECO's
# make targets, in the flow variant eco1. Its synthesised netlist is the
# patched RTL through the frozen synthesis settings.
[files]
synth = "build/flow/results/asap7/imdc/eco1/1_2_yosys.v"
odb   = "build/flow/results/asap7/imdc/eco1/6_final.odb"
gds   = "build/flow/results/asap7/imdc/eco1/6_final.gds"

# ---- Frozen layout ---------------------------------------------------------

# The start is the final database of release 1.1.x as make builds it. M8,
# V8 and M9 carry only the power grid, which the patch leaves alone.
[frozen]
start  = "build/flow/results/asap7/imdc/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# Clock tree: the two flops that the patch adds hang on existing leaves.
# Placement: the gates of the old flag cones, swept once nothing read them.
except = ["u_control.flags_copy$_DFF_P_", "u_regfile.flags_toggle$_DFFE_PP_",
          "_59611_", "_60167_", "_60174_", "_60175_", "_60177_", "_60180_",
          "_60184_", "_60186_", "_60663_", "_60665_", "_60667_", "_60669_",
          "_60671_", "_60673_", "_60674_", "_60676_", "_84447_", "_84448_",
          "_84830_", "_84831_", "_84832_", "_84891_"]
reason = "u_control.flags_copy and u_regfile.flags_toggle are the FLAGS write-one-to-clear crossing of release 1.2, each clocked from the nearest leaf of its own clock; the 22 gates formed the old next state of the 17 flags and the enable of the flag clock gate, and drive nothing once the patched cones replace them"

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

# ---- Goals -----------------------------------------------------------------

# The ECO's own targets. Start cells stay where they are, and the patch
# with its repair adds at most 400 cells, hold buffers included.
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0

# Estimate before routing: 175 nets lose their wires, 155 touched by the
# patch and 20 by the hold cells that route_patch.tcl adds.
[[goal]]
figure = "nets_rerouted"
max    = 175

[[goal]]
figure = "hold_slack_ns"
min    = 0.0059

# ---- Hand-off views --------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/imdc_*.lib"
built     = "build/eco/views/imdc_*.lib"

[[rebuilt]]
committed = "views/eco1/imdc.lef"
built     = "build/eco/views/imdc.lef"

[[rebuilt]]
committed = "views/eco1/imdc_*.sdc"
built     = "build/eco/views/imdc_*.sdc"
