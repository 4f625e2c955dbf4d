Run 21: timing views without the input driver, release run of 1.1.1
===================================================================

Release 1.1's timing models counted the sign-off constraints' BUFx4 input
driver into every arc. The view constraints fix it, and release run 21
rebuilt the block and its views from a clean checkout of commit 9accb75.

Cause
-----

``constraints/imdc_views.sdc`` sourced the common constraints, which set
``set_driving_cell -lib_cell BUFx4_ASAP7_75t_L`` on every input, and then
meant to take the driver back with ``set_drive 0``. OpenSTA keeps a driving
cell over a drive resistance. On run 20's final database, with the view
constraints loaded, the ``clk`` pin had an 18 ps transition at SS and the
same path report as without ``set_drive 0``:

::

   Cap    Slew   Delay    Time   Description      (SS, min path, run 20)
   2.75   16.95    4.67    4.67 ^ clk (in)                    with the driver
  10.82   19.07   19.78   24.44 ^ delaybuf_29_clk/Y (BUFx12f_ASAP7_75t_L)
   2.75    0.00    0.00    0.00 ^ clk (in)                    without it
  10.82   18.77   15.74   15.74 ^ delaybuf_29_clk/Y (BUFx12f_ASAP7_75t_L)

``write_timing_model`` counted that delay into every arc of the models, and
a top adds its own driver to them again. Release 1.0's view constraints
were the same.

Fix
---

The common constraints set the driving cell only when ``ideal_input_drive``
is unset, and the view constraints set it. The view script reads the
``slew_max`` of every input port after the constraints and the SPEF and
stops when one is not 0. With the old constraints and the new script, on
run 20's database:

::

   Error: write_views.tcl, 51 write_views: 211 input ports have a transition, so a
   driving cell is set: {axil_clk (13.011300 ps)} {axil_rst_n (12.886818 ps)}
   {clk (18.045469 ps)} {coef_ready (13.448405 ps)} {obs_tuser (13.264585 ps)}

With the new constraints it printed ``write_views: every input port has
ideal drive``. The abstract and both hand-off SDCs came out equal to
release 1.1's. The hand-off SDCs keep the driver, since they are read with
the netlist.

Change of the models
--------------------

The table lists the change of the models of run 20's database from release
1.1's to the new ones (new minus old, first table entry, in ps).

.. table:: Model arcs, new minus release 1.1's.

   ===============================  =============  =============
   Arcs                             SS             FF
   ===============================  =============  =============
   Clock-to-output from clk         -10.4          -4.9
   Clock-to-output from axil_clk    -4.5           -2.3
   Clock tree path, clk             -9.0 to -10.4  -4.5 to -5.1
   Hold constraint, clk inputs      -7.5 to +2.4   -3.3 to +0.7
   Setup constraint, clk inputs     -4.2 to +5.8   -1.3 to +2.6
   ``coef_valid``, rise at 1.44 fF  411.5 to 401.0 245.6 to 240.7
   ===============================  =============  =============

The models take the clock pins' edges as ideal, since their constraints
are scalars and their delay tables are indexed by the load only. The
listing above shows what a slow edge costs inside the block: 4.0 ps at the
first clock buffer at SS for a 17 ps transition, and 1.8 ps at FF for
10 ps (integration notes, section 1).

ECO hold cells of run 20
------------------------

Run 19 counted 198 new hold cells after the ECO, where the repair's log
reported 143 insertions (RSZ-0032). On run 20's databases, the 198 hold
cells that ``5_4_eco.odb`` has and ``5_3_fillcell.odb`` lacks carry the
consecutive names ``hold8911`` to ``hold9109``, with one number unused, so
they all come from the one repair session. The progress table of that
repair counts 51 buffers at iteration 60 and 3 at iteration 70, while its
area keeps growing, so the count starts again within the repair, and
RSZ-0032 gives the count after that restart. The other 55 cells were
inserted before it; the table shows them only up to the 51 of iteration
60.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was run from a fresh
clone of commit 9accb75 with ``build/`` linked to an empty folder (variant
``base``). The commit holds release 1.1's flow, the new view constraints
and view script, and the models above. The whole command took 164 min
15 s (wall clock) and its log holds no make error.

The placement and tree databases equal run 20's byte for byte. The
detailed route gave the same violation counts per iteration (16,950,
2,512, 1,905, 112, ...), the ECO met the same 7 hold and 7 setup
violations, touched the same 408 nets and chose the same flavor swap, and
the final DEF equals run 20's apart from its header. Every figure of the
sign-off report equals run 20's except the testbench's run time, and
``runs/signoff.csv`` came out unchanged. The five committed views equal
the rebuilt ones byte for byte.

::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 306 s
   PASS  drc          3 of 3 items passed, 524 s
   SIGNOFF PASS imdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   write_views: every input port has ideal drive
   check_handoff_sdc: PASS: .../build/views/imdc_func.sdc (clk=1000, axil_clk=2000)
   check_handoff_sdc: PASS: .../build/views/imdc_shift.sdc (clk=10000, axil_clk=10000)
   PASS slvt_share 8.0% of 50291 cells (4046 SLVT, limit 28%)
   scan_shift: PASS
   four_state: PASS

The locked limits lay beside this clone, so ``lock`` ran and passed, which
run 20 could not do. Every other check that run 20 passed passed again.
The figures are release 1.1's: 50,291 standard cells, 2,148 hold buffers,
7,440.2 um2 of cell area, 67.17 mW (estimate), setup +5.5 ps at SS and
hold +6.4 ps at FF.

Derates in the models
---------------------

The models were then timed against the block's own netlist on run 21's
final database. With neither derates nor uncertainty, the block's hold
constraint at ``ref_tdata[49]`` is 142.29 ps at FF and 215.64 ps at SS,
exactly the FF model's fall and the SS model's rise constraint; with the
block's derates it is 153.76 and 233.99 ps, and with the 8 ps uncertainty
as well 161.76 ps at FF. So ``write_timing_model`` leaves out both. The
new ``tools/view_derate_share.tcl`` times every data port with and
without the derates (uncertainty 0 in both):

::

   view_derate_share: FF, 278 ports timed, 6 untimed (constant or unconnected)
   view_derate_share: FF input  worst hold 14.1 ps (s_axil_bready), worst setup 15.2 ps (s_axil_bready)
   view_derate_share: FF output worst hold 13.7 ps (s_axil_wready), worst setup 14.2 ps (s_axil_wready)
   view_derate_share: SS input  worst hold 24.5 ps (s_axil_bready), worst setup 27.5 ps (s_axil_bready)
   view_derate_share: SS output worst hold 23.9 ps (s_axil_wready), worst setup 25.1 ps (s_axil_wready)

The output part is recovered by a top that derates the models' arcs by
5%: ``coef_valid`` leaves 235.33 ps (early) and 245.94 ps (late) after
``clk`` at FF without derates, and 223.57 and 258.23 ps with them, which
are the first two times 0.95 and 1.05. The input constraints are not
derated at a top, so the integration notes give their share as a margin
(design review, finding C9). The models were not changed. The script
stops on a wrong corner name and on a missing database.

Not checked
-----------

The new models were not read by a top. The models' arcs were compared
with the netlist's timing at ``ref_tdata[49]`` and ``coef_valid`` only; the
losses over every port come from the netlist's timing with and without
the derates, not from the models. Neither the old nor the new models
were compared with flat timing of a top that holds the block's netlist.
The SS and FF models committed before this run were written at 4 threads;
at that count the func hand-off SDC listed the two SRAM derates in the
other order, so the committed SDCs are those of 12 threads, which this run
matched.
