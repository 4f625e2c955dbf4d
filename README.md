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

![Routed imdc](runs/routed.png)

The routed block of run 12: reference banks in the north-west corner,
observation banks in the south-west corner, the averaging banks in the
east half.

## Targets and results

Each figure comes from run 12 (runs/12_release.rst) unless another run is
named. Run 12 is `make signoff` from a clean checkout of commit 44f36a4:
RTL to GDS with the ECO, the hand-off views, the sign-off command in both
modes at SS, TT and FF, and the project's own checks, in 125 minutes at 12
threads. Its databases equal those of run 10 byte for byte.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.000 ns, setup slack >= 0 | +8.8 ps | 12 |
| Hold, SS and FF | >= 0 | +5.9 ps at FF, +15.5 ps at SS, +10.6 ps at TT | 12 |
| Data pin slew | at most 0.32 ns | 0.254 ns at SS | 12 |
| Clock slew at registers (TT) | at most 60 ps | 49.1 ps | 12 |
| Block pair, one butterfly unit | at most 5,700 cycles | 5,512 cycles | 12 (testbench workload) |
| Die area, outline frozen at RTL freeze | at most 21,862 um2 | 187.424 x 116.640 um = 21,861.1 um2 | 12 |
| Standard cells as placed | about 52,000 | 57,062 routed (44,129 without buffers and ties) | 12 |
| Outline | 1.6:1 at 53% | core 1.630:1, 53.06% at the floorplan | 05 |
| Pin sides, macro orientation, M7 reservation, chains | as the specification | all met on the routed database | 12 |
| SLVT share | at most 28% of cells | 7.1% | 12 |
| Routing | no overflow, no DRC | 0 overflow, 0 router violations, 0 judged DRC markers, 0 opens and shorts | 12 |
| Static IR drop | within 2% per rail | 1.25% VDD, 1.27% VSS (estimate: typical SRAM views, specified macro powers) | 12 |
| Power on the workload | | 67.5 mW (estimate, as above) | 12 |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass, 100% lines and branches, 28 of 30 and 19 of 20 (survivors' reasons in tb/plan.rst) | 12 |

Setup and hold at every corner and mode of run 12 are listed below with
the worst path of each. The shift mode runs both clocks at 10 ns.

| Mode | Corner | Setup (ps) | Worst setup path | Hold (ps) | Worst hold path |
|---|---|---|---|---|---|
| func | SS | +8.8 | u_newton.term[0] to the clock gate of the divider's remainder | +15.5 | term accumulate operand[29] to value[29] |
| func | TT | +223.0 | coef_ready to the coefficient data clock gate | +10.6 | term accumulate operand[29] to value[29] |
| func | FF | +289.7 | coef_ready to the coefficient data clock gate | +5.9 | butterfly sum_result_q[29] to the reference bank 1 SRAM |
| shift | SS | +5,675.3 | register file real_part[13] to scan_out[7] | +15.5 | as in func |
| shift | TT | +5,760.7 | as at SS | +10.6 | as in func |
| shift | FF | +5,808.4 | as at SS | +5.9 | as in func |

Not checked: timing with the SRAMs' own slow and fast views (the platform
ships a typical view only, so every SRAM path is an estimate with a 10%
derate); flat timing with a top level (the block is timed at the top
through its Liberty views); antennas, since the kit has no antenna rules
and sign-off marks that check not applicable. Sign-off also marks frozen,
levels and faults not applicable: nothing is frozen, the block has no
hardened sub-block, and no fault is planted.

## Status

**Release 1.0 is signed off and is the current release.** Runs 12 and 13
gave SIGNOFF PASS at `imdc` at commits 44f36a4 and a2581be, with every
check of the sign-off command passed in both modes at every corner, the
rebuilt views equal to the committed ones, and every project check passed.
The figures above are release 1.0's.

**Release 1.1 is in progress on main and is not signed off.** Main changes
the clock structure, the scan order and the hold repair with the RTL
unchanged (block specification, sections 5 and 6, and the design review,
section 4). Run 17 (runs/17_routed_run.rst) routed these changes through
the ECO and ran the sign-off command on the result, outside a clean
checkout. It met every figure of the release 1.1 targets: 2,132 hold
buffers against 8,920, 50,268 standard cells against 57,062, 7,437.9 um2
against 7,878.3, 67.18 mW against 67.53 (estimate), hold +6.6 ps and
setup +14.2 ps, and every project check (`make checks`) passed. Its
sign-off verdict was SIGNOFF FAIL:

- `equiv` and `rtl` failed on a fault of the tree stage's scan restitch,
  which moved a repair buffer that also fed a register's own logic. It is
  fixed on main, and the fixed tree database passes both checks; no routed
  run has the fix yet.
- `clocks` failed on pin-to-port skew at SS: 52.8 ps against 50 ps on 4
  coefficient port registers, whose leaf stood 115 um from its feeding
  buffer. The tree stage now feeds such a leaf one level higher; on the
  tree stage's estimate that register went from 69 ps after the clk mean
  to 0.3 ps before it. No routed run has the change yet.
- `rebuilt` failed because the committed views are release 1.0's, which
  stay in `views/` until a routed run of the fixed flow gives new ones, and
  `record` because the cell area moved, as intended.

`make signoff` on main therefore fails until a routed run of the fixed
flow has replaced the views. A routed run takes about three and a half
hours at 12 threads while the ECO routes the whole block again.

**RTL freeze.** The RTL is frozen at commit e523b67. The outline that 53%
starting utilization gave for it is a die of 187.424 x 116.640 um
(21,861.1 um2) with a core of 183.060 x 112.320 um, set in flow/config.mk.

`BUTTERFLIES` is 1. The trial synthesis gave 53,637 cells with two units
against a synthesis budget of about 47,000, so the specification's
fallback to one unit applies (run 01), and a block pair takes 5,512 cycles.

The design is flat, so no flat-timing script is needed.

## Releases

| Release | Commit | Release run | What changed |
|---|---|---|---|
| 1.0 | a2581be | run 13, SIGNOFF PASS | First signed-off block |
| 1.1 | not yet | not yet | Scan chains walked again after the tree by clock leaf and derated hold figure, SRAM clock pins timed to their launch registers, a shared first clock buffer, `axil_clk` balanced after `clk`, hold repaired once after global route with the kit's delay cells (run 17: figures met, sign-off failed, see Status) |

To rebuild release 1.0, check out commit a2581be and run `make signoff`
with `build/` empty (NUM_CORES=12, about two hours). Its release run is
run 13 (runs/13_release_run.rst): `make signoff` from a clean checkout of
that commit gave SIGNOFF PASS with the views rebuilt and equal to the
committed ones, and every project check passed, in 118 minutes. The
release provides the views below, described in the integration notes
(doc/integration.rst). `make views` builds all of them from the final
database into build/views, and `make signoff` runs it ahead of the
sign-off command.

| View | File | In the repository |
|---|---|---|
| Timing models, SS and FF | imdc_SS.lib, imdc_FF.lib | views/, compared with the rebuilt ones by sign-off |
| Abstract | imdc.lef | views/, compared by sign-off |
| Hand-off constraints, per mode | imdc_func.sdc, imdc_shift.sdc | views/, compared by sign-off |
| Layout | imdc.gds | built only |
| Netlist | imdc.v | built only |
| Parasitics | imdc.spef | built only |

Each hand-off SDC is written with every value resolved and read back with
the netlist and SPEF in a fresh OpenSTA session, which fails on an
unmatched object, an unconstrained endpoint or a missing clock. A copy with
a port renamed is refused in every `make views`.

Known weaknesses:

- Release 1.0 has 57,062 cells against about 52,000. Of these, 8,920 are
  hold buffers, 16% of the cells, against the plan's 4,400. They come
  mostly from scan chains stitched by location rather than by clock leaf,
  from paths that cross from `axil_clk` into `clk`, and from the SRAM
  inputs (run 11). Main addresses them for release 1.1 (above).
- On main, 1,057 scan links cross between clock leaves where the hold
  check is not easy, since no flop within 10 um allowed an easy link;
  taking every leaf whole meets that rule but triples the scan wire and
  slowed the detailed route about threefold (runs 15 and 16). Run 17 has
  811 hold buffers on scan inputs.
- On main, the detailed route takes about 90 minutes against release
  1.0's 55, for a cause not found (run 17).
- The chains that the tree stage stitches again are checked only on the
  final database, by `make checks` and sign-off's equivalence, which found
  the restitch fault of run 17. CI checks the placement stitch, which
  the tree stage replaces (design review, finding C5).
- The SRAM macros have typical timing views only, so SRAM paths, the IR
  drop and the power are estimates.
- Hold at FF is +5.9 ps, below the 10 ps to which the flow repairs it
  before the last route (integration notes, section 2.1).
- The ECO stage costs a second full detailed route, since an incremental
  one stopped twice with DRT-1231.
- The abstract carries no SYMMETRY statement, so the orientations that the
  integration notes allow must be enabled in the top's placer.
- In shift mode a plain OpenSTA session with the kit's clock-gate Liberty
  leaves the registers behind clock gates unclocked (integration notes,
  section 1.1).

## Use

Tools required: the `signoff` command (the project's sign-off), OpenROAD, OpenSTA (`sta`)
and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default
/opt/orfs/flow), Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout with its Python module (`PYTHON_EXE`), and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | The test command: model self-checks, testbench and mutants through signoff, the flow through global placement, the placed-design checks and `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | Flow stages under build/flow (12 threads by default, `NUM_CORES`; runs repeat exactly only at the same count). `eco` extracts the routed database and reports its slack and slew per corner; where anything misses, it repairs slew, setup (5 ps margin) and hold (10 ps, with the kit's delay cells) with the extracted parasitics and routes the block again along its global route (about 50 minutes); `ECO_REPAIR=0` only reports (flow/scripts/eco_*.tcl) |
| `make report STAGE=3_place` | Timing, size and Vt figures of a stage |
| `make signoff` | The full flow to GDS (with `eco`), the hand-off views, a whole sign-off run (`SIGNOFF_ARGS=--record` records its figures in runs/signoff.csv), then `make checks` (the project's own checks on the final database: floorplan, pins, macros, M7 reservation, chains, SLVT share, scan shift simulation, four-state run) |
| `make views` | The flow to the final database, then `make write-views`: hand-off views into build/views (Liberty SS and FF, each in a session of its own corner, LEF, hand-off SDC per mode, GDS, netlist, SPEF), the floorplan checks with the abstract's M7 shapes against the reservation, and the hand-off SDC read-back (tools/check_handoff_sdc.py). About 2.5 minutes on a final database |
| `make write-views` | The same views of the database that build/ holds, without running any flow stage |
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
| views/ | Committed hand-off views (generated by `make views`) |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table and records |
