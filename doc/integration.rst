==================================
Ilmenite-IMDC integration notes
==================================

1 Hand-off views
================

Ilmenite-IMDC is delivered as one hard block named ``imdc`` on ASAP7, placed
by the top level like a macro. These notes describe release 1.2, whose
layout and views come from its release run, run 26 (commit c9a721c), equal
to those of run 25, and the figures below are those runs' unless said
otherwise. Release 1.2's RTL adds
the FLAGS write, a second bin range per term and four repairs (interface
specification, section 7), and its layout is new, built by the flow of
release 1.1.2 with a repair of its tree stage and a new ECO (design
review, section 7) in the outline fixed at RTL freeze. The ports, the pin order and sides, the outline, the supply
straps and the M7 reservation are those of releases 1.0 to 1.1.2, so a
top's floorplan stands. Every other view is new: a top built on release
1.1.2 or earlier must read the new abstract, timing models and hand-off
constraints and time every path through the block's pins again. Where the
views of an earlier release differ in kind, this is said below.

The views below are written from the final
database by ``make views``, which ``make signoff`` runs ahead of the sign-off
command. The Liberty views, the abstract and the hand-off constraints are
also committed in ``views/``, each with a first line that names its
generator, and the sign-off run compares them with the rebuilt ones
(Liberty figures within 1% or 0.5 ps, the other files exactly). The layout,
netlist and parasitics are built only, into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - File
     - Committed
     - Content
   * - ``imdc_SS.lib``
     - yes
     - Timing model at SS (0.63 V, 100 C), library ``imdc_SS``
   * - ``imdc_SS_early.lib``
     - yes
     - Early side of the SS model, library ``imdc_SS_early``
   * - ``imdc_FF.lib``
     - yes
     - Timing model at FF (0.77 V, 0 C), library ``imdc_FF``
   * - ``imdc_FF_early.lib``
     - yes
     - Early side of the FF model, library ``imdc_FF_early``
   * - ``imdc.lef``
     - yes
     - Abstract: outline, pins, supply straps and obstructions
   * - ``imdc_func.sdc``
     - yes
     - Hand-off constraints of the functional mode
   * - ``imdc_shift.sdc``
     - yes
     - Hand-off constraints of scan shift
   * - ``imdc.gds``
     - no
     - Final layout. The platform's SRAM macros have no layout, so their
       cells are empty.
   * - ``imdc.v``
     - no
     - Gate-level netlist with the scan chains stitched
   * - ``imdc.spef``
     - no
     - Extracted parasitics of the block's nets

Each corner has a pair of Liberty models. ``imdc_SS.lib`` and
``imdc_FF.lib`` are read for both sides of the analysis, and
``imdc_SS_early.lib`` and ``imdc_FF_early.lib`` replace them for the
early side. In OpenSTA a top reads ``read_liberty -corner slow
imdc_SS.lib`` and then ``read_liberty -corner slow -min
imdc_SS_early.lib``, and the same for the fast corner. Without ``-min``
the file read last gives both sides. A top that reads the late model
alone is optimistic for hold at every output, by up to 16.4 ps at FF in
release 1.1.2's models (not measured again for release 1.2). The
two files of a pair differ only in their clock-to-output tables and input
capacitances.
A single Liberty arc cannot carry both the block's late and early
clock-to-output, which differ by more than the derates because the kit's
pin capacitances differ between the sides, and OpenSTA uses only the first
of two arcs of one type between the same pins. The models describe the
functional mode with ``scan_en`` low.

The models follow one contract, which ``tools/check_models.py`` measures
(below). The top applies its own clock uncertainty and derates its own
cells and wires, 5% late and early, with the model's delay arcs among
them. It derates no cell check of the block. The arcs are written so that
the top's timing of every port then equals the block's own sign-off timing.

* The setup and hold constraints of the inputs are the block's own, with
  its derates (5% on cells and wires, 10% on the SRAMs) and no
  uncertainty. Each is a table of the clock pin's transition and the data
  pin's transition, from 2 to 80 ps.
* The clock-to-output tables are indexed by the clock pin's transition and
  the load outside the block. The late model's values are the block's late
  arrival divided by 1.05, and the early model's its early arrival divided
  by 0.95, so that the top's own derates give back the block's figures.
  Paths through an SRAM carry its extra 5% in the tables.
* An input's capacitance is that of its net inside the block, wires and
  pins, at the early or the late side of the kit's pin capacitances. An
  output has no capacitance of its own, because its net is inside the
  tables.
* The inputs' constraints are written for the BUFx4 driver of section 5.
  A top sees its driver load the model's lumped pin capacitance, while
  the block's own timing has the driver load the distributed port net, so
  each constraint is moved by the difference that the block shows behind
  the driver at the sharpest clock edge of the grid. The move is largest
  on ``scan_in[7]``, whose net runs across the block (2.6 ps at SS,
  2.2 ps at FF in release 1.1.2's models, whose figures these are; not
  measured again for release 1.2). Of the 784 constraints of each corner,
  15 at SS and 9 at FF moved by more than 0.5 ps.
* ``rst_n`` and ``axil_rst_n`` have a setup constraint only, for the
  bound of one period from the pin to the first synchronizer stage
  without the clock's insertion delay. The top times them with
  ``set_max_delay -ignore_clock_latency``, as the hand-off constraints do.
* Scan chain 7 runs on ``axil_clk``, so ``scan_in[7]`` and ``scan_out[7]``
  are timed against that pin.
* The minimum and maximum clock tree arcs of the clock pins are
  ``write_timing_model``'s, for an ideal edge and without derates.
* The tables end at 80 ps of transition and 92.16 fF of load. Every input
  and clock pin carries ``max_transition`` 80 ps and every output
  ``max_capacitance`` 92.16 fF, so the top's checks flag a use beyond
  them. Extrapolated past 80 ps, the hold constraints are optimistic (up
  to 8.9 ps at FF with 150 ps clock and 200 ps data edges, in release
  1.1.2's models).

Each model pair is written in sessions of its own corner, because with
both corners loaded the fast model takes the slow clock-to-output. The
pins, capacitances and clock tree arcs come from ``write_timing_model``
with ideal input drive. The constraint and clock-to-output tables come from
``flow/scripts/model_arcs.tcl``, which times the final database with its
parasitics on the grid of transitions and loads, and
``tools/model_tables.py`` writes them into the models.

``make checks`` compares every model pair with the block
(``tools/check_models.py``). The model is instanced alone in a top with the
hand-off constraints' clocks, uncertainty and exceptions, the BUFx4
driver, the 5 fF load and the top's 5% derates. Each port budget is
counted from the reference register's clock arrival, as the block's
constraints count it. Every setup and hold slack at every port is compared
with the block's own sign-off timing of that port on the final database,
and the check fails when one differs by more than 1 ps. The table below
gives the largest difference, model minus block, over the 568 port checks
of each corner in run 25 (release 1.2), and the same check on release
1.1.1's models, each read as both sides of the pair.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port checks
     - SS, release 1.2
     - FF, release 1.2
     - SS and FF, release 1.1.1
   * - Input setup
     - +0.22 ps
     - +0.12 ps
     - +27.0 and +15.0 ps (``s_axil_bready``)
   * - Input hold
     - -0.36 ps
     - -0.25 ps
     - +25.5 and +14.8 ps (``s_axil_bready``)
   * - Output setup
     - -0.36 ps
     - -0.25 ps
     - +6.9 and +3.3 ps (``coef_data[28]``)
   * - Output hold
     - +0.22 ps
     - +0.13 ps
     - +26.3 and +13.9 ps (``scan_out[6]``)
   * - Reset pins, setup
     - 0.00 ps
     - 0.00 ps
     - +315 and +186 ps (``axil_rst_n``)

A positive difference means that the model gives more slack than the
block has. The check compares the models at the drive, load and clock
edges of the sign-off constraints only. A model that is wrong elsewhere on
its grid can pass it (a copy with its clock rows outside 5 to 15 ps and its
loads above 5.76 fF replaced passed at FF). Cases off that point were
worked once by hand on the models of run 21's database: a 40 ps clock
edge, a BUFx2 clock driver with a 66 ps edge, ideal drive with 40 ps clock
and 10 ps data edges, a real register of a top capturing ``coef_data[32]``
at SS, and loads of 0.55 and 150 fF. Each stayed within 0.41 ps of the
block, except the constraints of ``scan_in[7]`` and the setup of
``scan_in[0]`` at a 40 ps clock edge (1.20 ps), before the inputs'
constraints were written for the BUFx4 driver.

The port delays of the hand-off constraints are counted from reference
registers chosen at SS, while the sign-off run chooses its FF reference
registers at FF. At FF the hand-off file therefore gives a top that times
the netlist 4.7 ps more hold and 7.8 ps less setup at the ``clk`` inputs
than the sign-off run, and the reverse at the outputs (about 1.5 ps on the
``axil_clk`` ports). The check above folds the hand-off file's references
into the top's budgets, so it compares the models with the block under the
hand-off constraints. Against release 1.1.1's models, the inputs' constraints now
carry the block's derates and depend on both pins' transitions, the
clock-to-output arcs have an early side, the outputs' capacitance no
longer loads the top's net twice, and the reset pins are modelled for the
bound without insertion delay, which release 1.1.1's models counted as a
setup check against the clock. A top built on the models of 1.1.1 or
earlier must time every path through the block's pins again.

The abstract blocks M1 to M6 over the whole outline and gives M7, M8 and M9
as drawn. It keeps the reserved M7 tracks free (section 3). Its
``SYMMETRY X Y`` statement allows the orientations of section 3 (R0, MX, MY
and R180) and no quarter turn. The abstracts of earlier releases carried
no SYMMETRY statement.

1.1 Hand-off constraints
------------------------

Each hand-off SDC is written by ``write_sdc`` after the mode's sign-off
constraints are read on the final database. Every value is resolved, so the
file needs no other file and no Tcl variable. Times are in ps and
capacitances in fF. The port delays are given against the clock pin of the
register nearest the mean clock arrival (``-reference_pin``), so the files
apply to the block's netlist. A top that times the block through its
Liberty model uses the port budgets of section 5 instead.

``write_sdc`` lists some statements in an order that follows the thread
count (the two SRAM derates came out swapped at 4 threads in release
1.1.1). Each run of one-line statements of one command is therefore sorted
by its objects and then by its text, so the files are the same at any
thread count. The views of run 21's database built at 4 and at 12 threads
are equal byte for byte. Against release 1.1.1's files only the order of
statements changed.

``make views`` reads each file back in a fresh OpenSTA session with the
hand-off netlist, the SPEF and the kit's SS Liberty. The check fails on any
warning while the netlist, SPEF and SDC are read (an object that matches
nothing), on an unconstrained endpoint, an input without input delay or a
register without a clock, and on a missing clock or a wrong period. It also
runs once on a copy with ``coef_ready`` renamed, which must fail on that
port.

Note that the kit's clock gates carry a condition on their CLK to GCLK arc.
With ``scan_en`` held at 1, OpenSTA then passes no clock through a gate and
leaves the registers behind it unclocked in shift mode (4,326 unconstrained
endpoints on the database of run 10). The check reads a copy of the kit's
sequential Liberty without that condition, and a top that times shift mode
must do the same.

2 Clocks
========

``axil_clk`` must be generated outside the block by dividing ``clk`` by
two, with its rising edges aligned to every second rising edge of ``clk``.
The paths between the two clocks are timed as synchronous, and the block's
constraints allow 20 ps of skew between the two clock pins, in either
direction and at both corners. The top level must therefore check that the
skew between ``clk`` and ``axil_clk`` at the block's pins stays within
20 ps at SS and at FF.

In scan shift both clocks run at 10 ns with aligned edges. In the
functional mode ``scan_en`` must be held low.

The mean clock arrival at the block's registers, from the clock pins, is
given below from the sign-off run, whose constraints drive each clock pin
with a BUFx4 (in an OpenSTA session on run 20's database, that driver put
4.7 ps of delay at the ``clk`` pin at SS). The Liberty models contain these
insertion delays in their arcs, so the top's tree should reach the block's
clock pins about this much earlier than its own registers to keep the
boundary paths balanced.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - ``clk``
     - ``axil_clk``
   * - SS
     - 281 ps
     - 292 ps
   * - TT
     - 210 ps
     - 214 ps
   * - FF
     - 171 ps
     - 170 ps

In release 1.1.2 they were 299, 226 and 186 ps for ``clk`` and 318, 233
and 185 ps for ``axil_clk``, and in release 1.0 303, 228 and 187 ps and
300, 220 and 174 ps: release 1.1 launches ``axil_clk`` after ``clk`` where
setup allows (block specification, section 5).

2.1 Hold margin
---------------

Hold inside the block measures +9.0 ps past the 8 ps hold uncertainty at
FF, +15.5 ps at TT and +15.7 ps at SS in the sign-off run of run 25. The
worst endpoints are scan inputs of term accumulate registers at FF and SS
(``g_field[2].g_term[3].value[8]`` at FF, from
``g_field[2].g_term[0].value[8]``) and a scan input of the control's
update count at TT. In release 1.1.2 the worst endpoint at every corner was the register that
samples the ``ref_tdata[49]`` input, at +6.4 ps at FF, and in release 1.0
an SRAM data input at +5.9 ps.

The flow repairs hold to 10 ps past the uncertainty after global routing,
and again to 10 ps in the ECO on the extracted routed block, which repairs
whenever hold after the route is under 7 ps, and once more on the
extracted result of the ECO's own route. In run 25 the ECO's first route
left -11.9 ps on the flow's figures (the split clock leaves), its hold
round repaired that to +9.0 ps, and sign-off read +9.0 ps. The top times
the block through its Liberty views, so
the block's internal register paths are not timed again at the top. The
hold checks at the block's input pins are part of the views.

3 Placement and routing
=======================

The top runs the front end's sample buses over the block on M7 and reserves
one M7 track in three. The block leaves the M7 tracks at
x = 0.016 + 0.192 m um from its west edge free of metal, power included.
Its x origin must lie a whole multiple of 0.192 um from the origin of the
top's reserved-track grid (0.016 um west of a reserved track), so that
these tracks fall on the top's reserved tracks. The die width of
187.424 um is 0.032 + 0.192 n um (n = 976), which keeps the alignment in a
copy mirrored east to west. The block may therefore be placed in R0, MX,
MY or R180, but never rotated by 90 degrees. M8 and M9 over the block
carry its power mesh, and the top routes no signal on them there.

The pins lie on the edges listed below, which face the block's neighbours.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - Capture streams: ``ref_t*`` in the north half (y from 59.7 to
       113.0 um), ``obs_t*`` in the south half (y from 3.6 to 56.9 um)
   * - East
     - M4
     - Coefficient port ``coef_*``
   * - North
     - M5
     - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n`` and ``s_axil_*``
   * - South
     - M5
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

4 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, to which the
top connects its grid. The block's static IR drop, from its M9 pins to the
cells and macros, must stay within 2% per rail, with 3 mW per
fakeregfile_128x64, 5 mW per fakeram_256x128 and the cell power of the
workload run. The sign-off run measured 1.26% on VDD and 1.27% on VSS, an
estimate because the macro powers are the specification's figures and the
SRAM views are typical only. In the chip the drops of the levels add, so
the top must keep its own drop to the block's M9 pins within what remains
of the chip's limit after the block's 2%.

5 Ports
=======

The block's timing assumes that each input is driven by
BUFx4_ASAP7_75t_L and that each output drives 5 fF, about 30 um of
top-level wire plus one input pin. The hand-off constraints state the same
drive and load. The top must drive the inputs at least as strongly and load
the outputs no more, or time the boundary again with its values. Each port
budget is the top's share of the cycle, counted from the mean clock arrival
at the block's registers, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Ports
     - Top's share of the cycle
   * - ``ref_t*``, ``obs_t*`` inputs
     - 400 ps from the launching clock to the block pin
   * - ``ref_tready``, ``obs_tready``
     - 400 ps from the block pin to the capturing register
   * - ``coef_ready``
     - 450 ps from the launching clock to the block pin
   * - ``coef_data``, ``coef_index``, ``coef_last``, ``coef_valid``
     - 450 ps from the block pin to the capturing register
   * - ``s_axil_*``
     - 1.0 ns of the 2.0 ns ``axil_clk`` cycle, either direction
   * - ``rst_n``, ``axil_rst_n``
     - 400 ps of external delay, within a bound of one cycle of its clock
       from the pin to the first synchronizer stage, with no hold
       requirement
   * - ``scan_in``, ``scan_out`` (shift)
     - 4.0 ns of the 10 ns shift cycle, either direction

The minimum external delay is 0 ps on every port.

6 Front end and predistorter
============================

The front end must send both capture streams with the same block structure
and with the block markers (``ref_tuser``, ``obs_tuser``) on corresponding
beats. When a capture starts, the next beats of the two streams must lie
fewer than 32 beats apart in that block structure, which the engine keeps
by itself unless the front end lets its streams drift. The settle time that
software writes to SETTLE must cover the predistorter's latency, the
largest number of beats that the front end holds per stream while
``tready`` is low, and the ``tvalid`` gaps expected during the wait,
because the wait keeps the two streams in step. The rules are given in
section 2.3 of the interface specification. The predistorter adds c times the basis
term to its output and applies the eight coefficients of an update together
when it accepts the beat with ``coef_last``, as section 3 of the interface
specification states.

7 Reset sequencing
==================

``rst_n`` and ``axil_rst_n`` are asynchronous at assertion and released
through the block's synchronizers. The clocks must run while a reset is
asserted, and the minimum assertion is given in section 5 of the interface
specification. The two resets can be released in either order, and either
can be asserted alone in operation. The AXI4-Lite master must be reset with
``axil_rst_n``.

A command still pending when either reset starts is discarded. Writes wait
while the core is in reset, and a write accepted at its first two
``axil_clk`` edges is held and performed after it (interface
specification, section 4.1). After a reset, software writes the
configuration, commits it, writes the initial coefficients, issues a load
and then sets the enable. The engine then sends the coefficients and waits
the settle time before its first capture.
