# Ilmenite-IMDC

Ilmenite-IMDC is the spectral intermodulation calibration engine of one
transmit chain. It captures 512-sample blocks of the predistorter's basis
signal and of the feedback receiver on two AXI4-Stream inputs, transforms
both with an in-place radix-2 FFT, aligns the observation by a fractional
delay, windows both spectra, and averages the cross-spectrum and both
powers over 2 to 64 block pairs in two SRAM banks. A final pass sums the
averages over up to eight IMD terms, and a Newton step updates eight
complex coefficients, which leave on a valid/ready port. Control and status
are on AXI4-Lite. The block is hardened flat on ASAP7 at 1.0 GHz as the
level `imdc`, with six SRAM macros.

![Placed imdc, flops coloured by unit](runs/place.png)

The first picture shows the placement of run 05: reference banks at the north
edge, observation banks at the south edge, the averaging banks in the east
half. Flops are coloured by unit (blue transform, orange rotator, yellow
spectral, red term accumulate, green Newton, purple register file), other
cells are grey.

## Targets and results

Each figure names the run that produced it (records in runs/). Run 09 was
the first `make signoff` from a clean checkout that ran to its verdict
(SIGNOFF FAIL, three timing and slew misses). Run 10 repeated it with the
fixes for those misses: from the RTL to GDS with the slew and hold ECO,
the sign-off command in both modes at SS, TT and FF, and the project's own
checks, in 137 minutes at 12 threads.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.000 ns, setup slack >= 0 | +8.8 ps routed, sign-off (+0.4 ps in run 09) | 10 (09) |
| Hold, SS and FF | >= 0 | +5.9 ps at FF, +15.5 ps at SS, +10.6 ps at TT (-4.8 ps at FF in run 09) | 10 (09) |
| Data pin slew | at most 0.32 ns | 0.254 ns at SS (0.341 ns in run 09) | 10 (09) |
| Clock slew at registers (TT) | at most 60 ps | 49.1 ps, 0 of 6,869 pins over (88.7 ps in run 09) | 10 (09) |
| Block pair, one butterfly unit | about 5,700 cycles | 5,512 cycles | testbench workload |
| Block pair, two butterfly units (locked goal) | at most 3,400 cycles | not built (BUTTERFLIES = 1) | 01 |
| Standard cells as placed | about 52,000 | 57,062 routed (44,129 without buffers and ties) | 10 |
| Outline | 1.6:1 at 53% | 187.424 x 116.640 um, core 1.630:1, 53.06% at the floorplan | 05 |
| Pin sides, macro orientation, M7 reservation, chains | as the specification | all met on the routed database | 10 |
| SLVT share | at most 28% of cells | 7.1% | 10 |
| Routing | no overflow, no DRC | 0 overflow, 0 router rule violations, 0 judged DRC markers, 0 opens and shorts | 10 |
| Static IR drop | within 2% per rail | 1.25% VDD, 1.27% VSS (estimate: typical SRAM views, specified macro powers) | 10 |
| Power on the workload | | 67.5 mW (estimate, as above) | 10 |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass, 100% lines and branches, mutants passed (3 survivors, reasons in tb/plan.rst) | 10 |

![Routed imdc](runs/routed.png)

## Status

The block is **not signed off**: the verdict of run 10 is SIGNOFF OPEN
(27 checks passed), and the one open item is the locked two-unit
throughput goal (below), which stands in signoff/pending. Every other check
of the sign-off command passes in both modes at every corner, and every
project check passes (runs/10).

`make signoff` in run 10 ran from a clean checkout to its verdict. That
verdict was SIGNOFF FAIL only because the pending rows of run 09's three
misses (hold at FF, data pin slew, register clock slew) no longer had
anything under them; the rows were removed and the whole sign-off command
was run again on the same database, giving SIGNOFF OPEN. The fixes: wide
clock leaves split after the tree, and an ECO stage that repairs slew,
setup and hold with the extracted parasitics and routes the block again
(runs/10). Run 09 showed that run 08's layout misses came from the ECO
stage writing a database that it had extracted; no stage does that now.

Known weaknesses: the ECO stage costs a second full detailed route, since
an incremental one stopped twice with DRT-1231; hold at FF is +5.9 ps, near
the few ps that flat timing at the top can take; the cell count is about
5,000 over the estimate, mostly hold buffers.

**RTL freeze.** The RTL is frozen at commit e523b67 (the term accumulate
loop with an operand register). The outline that 53% starting utilization
gave for it is a die of 187.424 x 116.640 um (21,861.1 um2) with a core of
183.060 x 112.320 um, set in flow/config.mk. After the freeze an RTL change
needs a reason from a report, a review or a failing test.

`BUTTERFLIES` is 1. The trial synthesis gave 53,637 cells with two units
against a synthesis budget of about 47,000, so the specification's
fallback to one unit applies (run 01). The locked goal of 3,400 cycles
describes two units and therefore stays open.

The design is flat, so no flat-timing script is needed.

## Use

Tools required: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default
/opt/orfs/flow), Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout with its Python module (`PYTHON_EXE`), and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | The test command: model self-checks, testbench and mutants through signoff, the flow through global placement, the placed-design checks and `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | Flow stages under build/flow (12 threads by default, `NUM_CORES`; runs repeat exactly only at the same count). `eco` extracts the routed database and reports its slack and slew per corner; where anything misses, it repairs slew, setup (5 ps margin) and hold (8 ps) with the extracted parasitics and routes the block again along its global route (about 50 minutes); `ECO_REPAIR=0` only reports (flow/scripts/eco_*.tcl) |
| `make report STAGE=3_place` | Timing, size and Vt figures of a stage |
| `make signoff` | The full flow to GDS (with `eco`), a whole sign-off run (`SIGNOFF_ARGS=--record` records its figures in runs/signoff.csv), then `make checks` (the project's own checks on the final database: floorplan, pins, macros, M7 reservation, chains, SLVT share, scan shift simulation, four-state run) |
| `make views` | Hand-off views: GDS, LEF (exact obstructions, so the reserved M7 tracks stay open), Liberty SS and FF each written in a session of its own corner, netlist, SPEF, SDC. Checked with the floorplan checks and the abstract's M7 shapes against the reservation. `make views` ran on the final database of run 10 in its clean checkout (1 min 15 s, no stage rebuilt, all checks passed): 205 M7 rectangles in the LEF, none on a reserved track (on run 09's database 977 of 1,208 were, before the reservation's own obstructions were left out); coef_valid clock-to-output 465 ps in the SS view and 291 ps in the FF view at the smallest load. Not yet built for a release |
| `python3 tests/gen_cases.py` | Regenerates the testbench cases from the reference model |

`build/` is where every result goes; make it a link to a scratch folder if
the checkout is small.

## Contents

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `imdc` |
| sim/ | Simulation models of the SRAM macros and the clock gate cell |
| tb/ | Testbench and test plan |
| model/ | Bit-exact Python reference model and its self-checks |
| tests/ | Case generator, generated cases, checks of the project's scripts |
| constraints/ | SDC, common part and one file per mode (func, shift) |
| flow/ | ORFS configuration and hook scripts |
| tools/ | Generators, placed-design checks, reports and pictures |
| signoff/ | Sign-off configuration, locked limits, pending items |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table and records |
