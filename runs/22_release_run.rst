Run 22: timing models from the block's own port timing, release run of 1.1.2
=============================================================================

Release 1.1.1's timing models left out the block's derates, took the clock
pins' edges as ideal and carried one clock-to-output arc per output. The
models are now written from the block's own timing of every port, checked
port by port against the block, and release run 22 rebuilt the block and
its views from a clean checkout of commit cdcc6a9.

Cause
-----

``write_timing_model`` writes its arcs without the session's derates and
uncertainty (design review, finding C9), as scalars and load-only tables,
and with one clock-to-output arc for each output. The block's early and
late clock-to-output differ by more than the derates, because the kit's pin
capacitances differ between the sides:

::

   Cap    Slew   Delay    Time   Description   (FF, coef_data[0], block)
   3.27    9.55    2.92    2.92 ^ clk (in)                           min
   5.68   16.71   16.55  236.43 v output461/Y (BUFx2_ASAP7_75t_L)
   3.74   10.30    3.68    3.68 ^ clk (in)                           max
   6.24   38.71   44.68  241.65 v u_coef_port.coef_data[0]$_SDFF_PP0_/QN

With a late and an early arc in one model, OpenSTA took the late one for
both sides: the FF hold slack at ``coef_data[0]`` read 63.45 ps in a top
against the block's 53.13 ps (finding C10). The models also gave each
output pin its internal net's capacitance, which the tables already hold
(C11), and modelled the reset pins as setup checks against the clock
instead of the block's bound without insertion delay (C12).

Fix
---

``write_timing_model`` now gives only the model's skeleton: pins,
capacitances and the clock tree arcs. ``flow/scripts/model_arcs.tcl`` times
the final database with its parasitics and the block's derates on a grid of
8 clock transitions, 8 data transitions and 7 loads, with
``constraints/imdc_model.sdc`` (clocks, derates and the reset bound, no
uncertainty, each input at the edge of its own registers' clock). A second
session times the inputs behind the BUFx4 driver of the sign-off
constraints. ``tools/model_tables.py`` writes the setup and hold tables
(clock pin transition by data pin transition), the late and early
clock-to-output tables (clock pin transition by load, divided by the top's
1.05 and 0.95), the early and late input capacitances, and moves each
input's constraints by what the block shows behind the driver against the
model's lumped pin. Each corner has two files, ``imdc_<corner>.lib`` and
``imdc_<corner>_early.lib``.

Three tool traps were met on the way, each seen on run 21's database:

- After the delays are computed, a new ``set_load`` on an output drops
  the parasitics of the port's net (``s_axil_arready``: 12.08 fF at a load
  of 10 fF before, 10.00 fF after). The script reads the SPEF again after
  each load.
- A ``set_input_transition`` after ``set_driving_cell`` does not replace
  the driver, so every column of the grid came out equal. The driver is
  set in a session of its own.
- ``set_input_transition`` on a port before the timing graph exists
  crashes OpenSTA (signal 11 in ``delaysInvalidFromFanin``).

``tools/check_models.py`` instances each model pair alone in a top with the
hand-off constraints' clocks, uncertainty and exceptions, the BUFx4 driver,
the 5 fF load and the top's 5% derates, counts each port budget from the
hand-off file's reference register, and compares every setup and hold
slack with the block's own timing of that port under the same file. It
runs in ``make checks`` and fails above 1 ps.

Models before and after
-----------------------

The check on run 21's database, model minus block, worst port of each kind
(positive: the model gives more slack than the block has). Release
1.1.1's models were read as both files of each pair.

.. table:: Port checks, model minus block, in ps.

   ==================  =====================  =====================  ==========  ==========
   Port checks         1.1.1, SS              1.1.1, FF              1.1.2, SS   1.1.2, FF
   ==================  =====================  =====================  ==========  ==========
   Input setup         +27.0 s_axil_bready    +15.0 s_axil_bready    +0.21       +0.11
   Input hold          +25.5 s_axil_bready    +14.8 s_axil_bready    -0.33       -0.24
   Output setup        +6.9 coef_data[28]     +3.3 coef_data[28]     -0.33       -0.25
   Output hold         +26.3 scan_out[6]      +13.9 scan_out[6]      +0.21       +0.11
   Reset pins, setup   +315 axil_rst_n        +186 axil_rst_n        0.00        0.00
   Over 1 ps           568 of 568             568 of 568             0 of 568    0 of 568
   ==================  =====================  =====================  ==========  ==========

Before the inputs' constraints were written for the driver, ``scan_in[7]``
alone stood out, at -2.06 ps of setup and +1.67 ps of hold at SS and
-2.17 and +1.76 ps at FF (finding C13). The move is largest there,
2.6 ps at SS and 2.2 ps at FF; 15 of the 784 input constraints at SS and
9 at FF move by more than 0.5 ps.

The model arcs of ``ref_tdata[49]`` and ``coef_valid`` at FF, release
1.1.1 against 1.1.2 (first table entry, 2 ps clock and data edges):

.. table:: Model arcs at FF, in ps.

   ==================================  ===========  =================
   Arc                                 1.1.1        1.1.2
   ==================================  ===========  =================
   ``ref_tdata[49]`` hold, fall        142.29       153.92
   ``ref_tdata[49]`` setup, fall       -117.72      -106.73
   ``coef_valid`` rise at 1.44 fF      240.69       241.63 (late)
   ``coef_valid`` rise at 1.44 fF                   231.20 (early)
   ==================================  ===========  =================

Release run
-----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was run from a fresh
clone of commit cdcc6a9 with ``build/`` linked to an empty folder (variant
``base``). It took 212 min 34 s (wall clock), against run 21's 164 min:
the views take about 15 min more with the model measurements, and for the
first hour of its detailed route another detailed route of 21 GB shared
the machine. Its log holds no make error.

The placement and tree databases equal run 21's byte for byte, and so do
the final DEF and the final netlist. The final SPEF differs only in its
date line and the GDS only in its time stamps. The routed and final ODB
files differ from run 21's by 448 bytes with the same DEF, which was not
looked into further. ``runs/signoff.csv`` came out unchanged.

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  drc          3 of 3 items passed, 574 s
   SIGNOFF PASS imdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS slvt_share 8.0% of 50291 cells (4046 SLVT, limit 28%)
   scan_shift: PASS
   four_state: PASS
   check_models: SS: 568 port checks within 1.0 ps
   check_models: FF: 568 port checks within 1.0 ps

The seven committed views (four models, the abstract and two hand-off
SDCs) equal the rebuilt ones. The figures of the check are those of the
table above: at SS input hold -0.33 ps (``obs_tdata[42]``), input setup
+0.21 ps (``ref_tdata[52]``), output hold +0.21 ps (``coef_data[21]``),
output setup -0.33 ps (``scan_out[0]``); at FF -0.24, +0.11, +0.11 and
-0.25 ps. The views of run 21's database written at 4 and at 12 threads
before the release were equal byte for byte, hand-off SDCs included.

What was not checked
--------------------

The check compares the models at the sign-off drive, load and clock edges
only; other points of the grid were worked once by hand (integration
notes, section 1, and finding C17). The hand-off SDC's reference registers
are chosen at SS (finding C15). TT has no model.
