# Ilmenite-IMDC sign-off limits of the first functional ECO, the same as the block's

kind = "block"
kit  = "asap7"

# planned size with headroom for synthesis settings (about 52,000 placed cells expected)
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x128    = 5.0

# clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# capture streams
[[timing.port]]
name      = "ref_t*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "obs_t*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# coefficient port
[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# control and status
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# block-pair throughput with one butterfly unit, the count that the trial
# synthesis set (two units would allow at most 3,400 cycles)
[[goal]]
figure = "bench_pair_cycles"
max    = 5700

# outline fixed at RTL freeze: 187.424 x 116.640 um
[[goal]]
figure = "die_area_um2"
max    = 21862
