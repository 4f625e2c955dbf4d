# Ilmenite-IMDC

Ilmenite-IMDC is the spectral intermodulation calibration engine of one
transmit chain. It captures 512-sample blocks of the predistorter's basis
signal and of the feedback receiver on two AXI4-Stream inputs, transforms
both with an in-place radix-2 FFT, aligns the observation by a fractional
delay, windows both spectra, and averages the cross-spectrum and both
powers over 2 to 64 block pairs in two SRAM banks. A final pass sums the
averages over up to eight IMD terms, each defined by two bin ranges, and a
Newton step updates eight
complex coefficients, which leave on a valid/ready port. Control and status
are on AXI4-Lite. The block is hardened flat on ASAP7 at 1.0 GHz as the
level `imdc`, with six SRAM macros.

![Routed imdc](runs/routed_25.png)

The routed block of run 25, which release run 26 rebuilt with the same
DEF, release 1.2: reference banks in the north-west
corner, observation banks in the south-west corner, the averaging banks in
the east half.

## Targets and results

The layout figures below are those of release 1.2's release run, run 26
(runs/26_release_run.rst), unless another run is named: `make signoff
SIGNOFF_ARGS=--record NUM_CORES=12` from a clean clone of commit c9a721c
with `build/` empty, which ran the flow from the RTL to GDS with the ECO,
the views, the sign-off command (both modes at SS, TT and FF) and `make
checks`. Its final DEF, netlist and sign-off figures equal those of run 25
(runs/25_release_1_2.rst), which finished run 24's build with the same
ECO.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.000 ns, setup slack >= 0 | +3.7 ps | 26 |
| Hold, SS and FF | >= 0 | +9.0 ps at FF, +15.7 ps at SS, +15.5 ps at TT | 26 |
| Data pin slew | at most 0.32 ns | 0.255 ns at SS | 26 |
| Clock slew at registers (TT) | at most 60 ps | 49.4 ps | 26 |
| Block pair, one butterfly unit | at most 5,700 cycles | 5,512 cycles | 26 (testbench workload) |
| Die area, outline frozen at RTL freeze | at most 21,862 um2 | 187.424 x 116.640 um = 21,861.1 um2 | 26 |
| Standard cells as placed | about 52,000 | 52,465 routed (46,004 without buffers and ties) | 26 |
| Outline | 1.6:1 at 53% | core 1.630:1; 53.06% at the floorplan for the frozen RTL (run 05), 54.57% for release 1.2's | 05, 24 |
| Pin sides, macro orientation, M7 reservation, chains | as the specification | all met on the routed database | 26 |
| SLVT share | at most 28% of cells | 7.6% (3,973 of 52,465 cells) | 26 |
| Routing | no overflow, no DRC | 0 overflow, 0 router violations, 0 judged DRC markers, 0 opens and shorts | 26 |
| Static IR drop | within 2% per rail | 1.26% VDD, 1.27% VSS (estimate: typical SRAM views, specified macro powers) | 26 |
| Power on the workload | | 67.21 mW (estimate, as above) | 26 |
| Testbench, coverage, mutants, release 1.2 RTL | pass, 90%, 26 of 30 and 14 of 20 | pass (16 runs), 100% lines and branches, 29 of 30 and 18 of 20 (survivors' reasons in tb/plan.rst) | 26; `make test` at 378f997 |

Release 1.1 recovers hold buffers, area and power with the RTL unchanged.
Its own targets, against release 1.0, are listed below with release 1.2's
figures, whose RTL adds function (the power and cell area bounds stay
goals of the sign-off run). Release 1.1.1 has the same layout and figures
as release 1.1 (run 21).

| Figure | Release 1.0 (run 13) | Release 1.1 (run 20) | Release 1.2 (run 26) | Target |
|---|---|---|---|---|
| Hold buffers | 8,920 | 2,148 | 2,280 | at most 4,400 |
| Standard cells | 57,062 | 50,291 | 52,465 | at most 52,600 |
| Cell area | 7,878.3 um2 | 7,440.2 um2 | 7,767.6 um2 | under 7,878 um2 |
| Power (estimate) | 67.53 mW | 67.17 mW | 67.21 mW | under 67.5 mW |
| Hold at FF | +5.9 ps | +6.4 ps | +9.0 ps | at least +5.9 ps |
| Setup at SS | +8.8 ps | +5.5 ps | +3.7 ps | at least 0 |
| Every check | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | PASS |

Setup and hold at every corner and mode of run 26 are listed below with
the worst path of each. The shift mode runs both clocks at 10 ns.

| Mode | Corner | Setup (ps) | Worst setup path | Hold (ps) | Worst hold path |
|---|---|---|---|---|---|
| func | SS | +3.7 | u_spectral.u_term_accumulate.addend[100]/QN to u_spectral.u_term_accumulate.g_field[3].g_term[7].value[41]/D | +15.7 | u_spectral.u_average.write_data[116]/QN to u_spectral.u_term_accumulate.g_field[2].g_term[0].value[16]/SI |
| func | TT | +251.0 | u_newton.term[0]/QN to u_newton.g_coefficient[4].real_part[5]/D | +15.5 | u_transform.u_bin_reader.bin_index[0]/QN to u_control.update_count[20]/SI |
| func | FF | +328.2 | coef_ready to u_coef_port.u_data_gate.u_icg/ENA | +9.0 | u_spectral.u_term_accumulate.g_field[2].g_term[0].value[8]/QN to u_spectral.u_term_accumulate.g_field[2].g_term[3].value[8]/SI |
| shift | SS | +5,609.6 | scan_in[6] to u_regfile.cfg_delay[4]/SI | +15.7 | u_spectral.u_average.write_data[116]/QN to u_spectral.u_term_accumulate.g_field[2].g_term[0].value[16]/SI |
| shift | TT | +5,707.3 | scan_in[6] to u_regfile.cfg_delay[4]/SI | +15.5 | u_transform.u_bin_reader.bin_index[0]/QN to u_control.update_count[20]/SI |
| shift | FF | +5,765.8 | scan_in[6] to u_regfile.cfg_delay[4]/SI | +9.0 | u_spectral.u_term_accumulate.g_field[2].g_term[0].value[8]/QN to u_spectral.u_term_accumulate.g_field[2].g_term[3].value[8]/SI |

Not checked: timing with the SRAMs' own slow and fast views (the platform
ships a typical view only, so every SRAM path is an estimate with a 10%
derate); flat timing with a top level (the block is timed at the top
through its Liberty views); antennas, since the kit has no antenna rules
and sign-off marks that check not applicable. Sign-off also marks frozen,
levels and faults not applicable: nothing is frozen, the block has no
hardened sub-block, and no fault is planted.

## Status

**Release 1.2 is signed off: SIGNOFF PASS in its release run, run 26,**
`make signoff SIGNOFF_ARGS=--record NUM_CORES=12` from a clean clone of
commit c9a721c with `build/` empty, in 255 minutes at 12 threads; `make
checks` passed in the same run, and the views were rebuilt equal to the
committed ones (runs/26_release_run.rst). signoff/pending is empty. The
ECO in that run repairs in a session that splits slow clock leaves again
and routes the whole block, then repairs hold on the extracted result and
routes the whole block again in its own session, then swaps flavors for
setup. Run 25 had made a final database with the same DEF, netlist and
sign-off figures by continuing run 24's build from its routed database
(runs/24_release_1_2.rst, runs/25_release_1_2.rst).

Release 1.2 carries the FLAGS write (interface specification, section
4.5), a second bin range for every IMD term (RANGE2_t, block
specification, section 4.5) and the repairs of design review, section 6:
a write taken at the start of a core reset is held and performed after it
(E1), the settle wait and the hunt keep the two streams in step and the
capture pairs the markers of one block (E2, E5, E6), and a reset of either
domain alone, or both resets ending together, issues no command (E3, E7).
Each repair has a testbench run that fails on the RTL before it
(runs/24_release_1_2.rst). The block is laid out anew from this RTL in the
outline fixed at RTL freeze, with the flow of release 1.1.2, a repair of its tree stage and a new ECO (design review, section 7). The FLAGS
write was first made as an ECO on release 1.1.2's layout (run 23); its
patches and scripts stay in eco/, with signoff/imdc_eco1.toml, as they ran
at commit 347fc31 (`make eco-signoff` there), and neither the build nor CI
uses them.

Release 1.1 changed the clock structure, the scan order, the hold repair
and the ECO stage with the RTL unchanged (block specification, sections 5
and 6, and the design review, section 4), and release 1.2 keeps them:

- The scan chains are walked again after the tree along their placement
  order, preferring a flop of the same clock leaf, then a link whose
  derated hold figure is easy. 5,376 of the 6,861 links between flops
  stay within one leaf and carry no hold buffer.
- The SRAM clock pins hang on the register tree, each with a buffer timed
  to its writing registers, under a shared first clock buffer; a leaf of
  port registers that arrives late is fed one level higher.
- `axil_clk` is balanced after `clk`.
- Hold is repaired once after global route with the kit's HB delay cells.
- The ECO repairs on the extracted parasitics and routes the whole block
  again along its global route, and repairs a setup miss left by that
  route with flavor swaps, which need no route (runs 19 and 25). Release
  1.1's ECO routed only the nets that it touched, which failed on release
  1.2's layout (run 24). In release 1.2 the ECO also splits again a clock
  leaf whose register clock pins read over 55 ps of slew, and repairs hold
  once more on its routed result, routing the whole block a second time
  (run 25).

Release 1.0 (a2581be, run 13) stays reproducible as described under
Releases.

**RTL freeze.** The RTL was frozen at commit e523b67. The outline that 53%
starting utilization gave for it is a die of 187.424 x 116.640 um
(21,861.1 um2) with a core of 183.060 x 112.320 um, set in flow/config.mk
and held by the floorplan check. The RTL of release 1.2 is placed in the
same outline at 54.57% starting utilization (run 24).

`BUTTERFLIES` is 1. The trial synthesis gave 53,637 cells with two units
against a synthesis budget of about 47,000, so the specification's
fallback to one unit applies (run 01), and a block pair takes 5,512 cycles.

The design is flat, so no flat-timing script is needed.

## Releases

| Release | Commit | Release run | What changed |
|---|---|---|---|
| 1.0 | a2581be | run 13, SIGNOFF PASS | First signed-off block |
| 1.1 | a482d0f | run 20, SIGNOFF PASS | Scan chains walked again after the tree by clock leaf and derated hold figure, SRAM clock pins timed to their launch registers, a shared first clock buffer, late port register leaves fed higher, `axil_clk` balanced after `clk`, hold repaired once after global route with the kit's delay cells, an ECO that routes only the touched nets and ends with flavor swaps. 2,148 hold buffers, 50,291 cells, 7,440.2 um2, 67.17 mW |
| 1.1.1 | 9accb75 | run 21, SIGNOFF PASS | Timing models written with ideal input drive, so the top counts its own driver once; the view script stops on any input with a transition. Layout, abstract and hand-off SDCs as 1.1 |
| 1.1.2 | cdcc6a9 | run 22, SIGNOFF PASS | Timing models from the block's own port timing with its derates, tables of both pins' transitions, late and early models per corner, checked port by port against the block (within 0.33 ps); hand-off SDCs in a fixed order at any thread count; abstract with SYMMETRY X Y. Layout as 1.1 |
| 1.2 | c9a721c | run 26, SIGNOFF PASS | FLAGS write-one-to-clear, second bin range RANGE2_t per term, a write at the start of a core reset held, streams kept in step and markers paired, no command from a reset of one domain (design review, section 6); new layout in the frozen outline; the ECO routes the whole block, splits slow clock leaves again and repairs hold on its routed result (design review, section 7). 2,280 hold buffers, 52,465 cells, 7,767.6 um2, 67.21 mW |

To rebuild a release, check out its commit and run `make signoff` with
`build/` empty (NUM_CORES=12). Release 1.2 (commit c9a721c, whose flow
and views equal those of commit 7b95e64) took four hours and 15 minutes;
its release run is run 26 (runs/26_release_run.rst). Release 1.1.2 (commit cdcc6a9) took three
hours and 33 minutes with the machine shared for part of it; its release
run is run 22 (runs/22_release_run.rst). Release 1.1.1 (commit 9accb75)
takes about two hours and 45 minutes; its release run is run 21 (runs/21_release_run.rst). Release
1.1 (commit a482d0f) takes about three hours and ten minutes; its release
run is run 20 (runs/20_release_run.rst). Release 1.0
(commit a2581be) takes about two hours; its release run is run 13
(runs/13_release_run.rst). The release runs of releases 1.0 to 1.2 are `make signoff` from a clean
checkout of the release's commit, each of which gave SIGNOFF PASS with the views rebuilt and
equal to the committed ones, and every project check passed. The release
provides the views below, described in the integration notes
(doc/integration.rst). `make views` builds all of them from the final
database into build/views, and `make signoff` runs it ahead of the
sign-off command.

| View | File | In the repository |
|---|---|---|
| Timing models, SS and FF, late and early | imdc_SS.lib, imdc_SS_early.lib, imdc_FF.lib, imdc_FF_early.lib | views/, compared with the rebuilt ones by sign-off |
| Abstract | imdc.lef | views/, compared by sign-off |
| Hand-off constraints, per mode | imdc_func.sdc, imdc_shift.sdc | views/, compared by sign-off |
| Layout | imdc.gds | built only |
| Netlist | imdc.v | built only |
| Parasitics | imdc.spef | built only |

Each hand-off SDC is written with every value resolved and read back with
the netlist and SPEF in a fresh OpenSTA session, which fails on an
unmatched object, an unconstrained endpoint or a missing clock. A copy with
a port renamed is refused in every `make views`. `make checks` instances
each timing model pair alone in a top and compares every port's setup and
hold slack with the block's own timing (`tools/check_models.py`, within
1 ps at SS and FF).

Known weaknesses:

- In release 1.1's layout (run 19) 1,080 scan links joined flops under
  different clock gates (or one of them gated), and 750 of them carried
  hold buffers (818 scan hold buffers in all); release 1.2's links were not
  counted so. The walk takes a
  flop of another leaf where no flop of the same leaf lies within 10 um;
  taking every leaf whole meets the rule but triples the scan wire and
  slowed the detailed route about threefold (runs 15, 16 and 19).
- Power is 67.21 mW against the sign-off goal of 67.4 mW, set
  for release 1.1 below release 1.0's 67.53 mW; 49.7 mW of it is the
  SRAMs' specified power.
- Setup at SS is +3.7 ps, less than release 1.1's +5.5 ps; the
  worst path runs into the divider's remainder. The flavor swaps of the
  ECO's last round make it: the routed result read -23.8 ps before them.
- The global route estimate gives clock wires more delay than they have
  once routed, so an SRAM input whose launching register has the longer
  clock wires loses about 13 to 17 ps of hold in the detailed route (runs
  17 and 19). The ECO repairs these on the extracted parasitics.
- The ECO routes the whole block again twice (78 and 64 minutes at 12
  threads in run 25), because its route of the touched nets alone stopped with DRT-1231
  on pins of untouched flops in run 24 and its retries in the aborted
  database left 1,074 violations (cause not established). A release run
  therefore takes over four hours (255 minutes in run 26). The flow's own detailed route takes
  about 90 minutes (run 24) against release 1.0's 55, for a cause not
  found.
- The tree stage splits a wide clock leaf at the median of its pins, which
  can leave a macro inside a half; the ECO then splits such a leaf again
  once the routed block reads over 55 ps at a register clock pin (four
  leaves in run 25). The tree stage's own split was not changed, so its
  slew estimate (at most 42.5 ps in run 24) does not show these leaves.
- The ECO's repair round times the split clock leaves on their parasitics
  from before the split, so the hold misses that the split causes are
  repaired only in the second round, which routes the whole block again:
  the ECO takes about two hours at 12 threads (125 minutes in run 26). Its fallback from a
  route of the touched nets to a full route in the same session kept the
  537 violations of the aborted route in run 25, so only a full route in a
  fresh session is known to work.
- The chains that the tree stage stitches again are checked only on the
  final database, by `make checks` and sign-off's equivalence. CI checks
  the placement stitch, which the tree stage replaces (design review,
  finding C5).
- The SRAM macros have typical timing views only, so SRAM paths, the IR
  drop and the power are estimates.
- The inputs' constraints in the timing models are exact for the BUFx4
  driver of the sign-off constraints. They are moved by what the block
  shows behind that driver against a lumped load, up to 2.6 ps on
  `scan_in[7]` at SS, so a top that drives the inputs with another cell
  sees part of that move as error (integration notes, section 1).
- The timing models' tables reach from 2 to 80 ps of transition and
  1.44 to 92.16 fF of load, which the models' pin limits state. The
  models' own check compares them with the block only at the sign-off
  drive, load and clock edges (design review, finding C17).
- The hand-off SDCs count their port delays from reference registers
  chosen at SS. At FF they give the `clk` inputs 4.7 ps more hold and the
  outputs 7.8 ps more setup than the sign-off run (design review, finding
  C15).
- Hold at FF is +9.0 ps, below the 10 ps to which the flow repairs it
  (integration notes, section 2.1).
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
| `make test` | The test command: model self-checks, then `signoff run --only lock,design,bench,coverage,mutants` on the RTL in rtl/, which is the RTL that the release ships, at the locked bars, the four-state run and its self-test, the flow through global placement, the placed-design checks and `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | Flow stages under build/flow (12 threads by default, `NUM_CORES`; runs repeat exactly only at the same count). `eco` extracts the routed database and reports its slack and slew per corner; where anything misses, hold is under 7 ps or a register clock pin reads over 55 ps of slew, it splits such clock leaves again, repairs slew, setup (5 ps margin) and hold (10 ps, with the kit's delay cells) with the extracted parasitics and routes the whole block again along its global route (`ECO_FULL_ROUTE=0` routes only the touched nets); then it extracts that result, repairs hold on it and routes the whole block again in a session of its own (the ECO takes about two hours at 12 threads); a setup miss left after that is repaired by flavor swaps, which need no route; `ECO_REPAIR=0` only reports (flow/scripts/eco_*) |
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
| eco/ | Functional ECO 1 (FLAGS write as a patch on release 1.1.2's layout), kept as it ran at commit 347fc31 and used by neither the build nor CI |
| views/ | Committed hand-off views (generated by `make views`) |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table and records |
