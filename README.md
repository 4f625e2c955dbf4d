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

The picture shows the placement of run 05: reference banks at the north
edge, observation banks at the south edge, the averaging banks in the east
half. Flops are coloured by unit (blue transform, orange rotator, yellow
spectral, red term accumulate, green Newton, purple register file), other
cells are grey.

## Targets and results

Each figure names the run that produced it (records in runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.000 ns, setup WNS >= 0 | +21.9 ps placed, +0.1 ps after the trees, +0.6 ps after global routing | 05, 06 |
| Hold, SS and FF | >= 0 | +5.7 ps after the trees | 05 |
| Block pair, one butterfly unit | about 5,700 cycles | 5,512 cycles | testbench workload |
| Block pair, two butterfly units (locked goal) | at most 3,400 cycles | not built (BUTTERFLIES = 1) | 01 |
| Standard cells as placed | about 52,000 | 46,718 placed, 55,380 after the trees | 05 |
| Outline | 1.6:1 at 53% | 187.424 x 116.640 um (core 1.630:1), 53.00% | 05 |
| SLVT share | at most 28% of cells | 7.3% | 05 |
| Global routing overflow | none | none (M7 at 0.23% of its free tracks) | 06 |
| Static IR drop | within 2% per rail | 0.60% VDD, 0.68% VSS (estimate on a placed grid) | 03 |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass, 100% lines and branches, 28 of 30 and 19 of 20 | signoff function run |

The IR figure is an estimate from OpenROAD's own analysis with an assumed
40 mW of cell power; signoff's power and drop checks on the routed
database replace it.

## Status

The RTL is complete at full size and passes every testbench run under
`signoff run signoff/imdc.toml --only lock,design,bench,coverage,mutants`.
The block is **not signed off**: no complete sign-off run has passed.
Open items stand in signoff/pending.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages under build/flow (8 threads by default, `NUM_CORES`) |
| `make report STAGE=3_place` | Timing, size and Vt figures of a stage |
| `make signoff` | The full flow to GDS and a whole sign-off run |
| `make views` | Hand-off views: GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC |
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
