==================================
Ilmenite-IMDC integration notes
==================================

1 Hand-off views
================

Ilmenite-IMDC is delivered as one hard block named ``imdc`` on ASAP7, placed
by the top level like a macro. ``make views`` builds the hand-off views from
the final database into ``build/views``, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - File
     - Content
   * - Layout
     - ``imdc.gds``
     - Final layout. The platform's SRAM macros have no layout, so their
       cells are empty.
   * - Abstract
     - ``imdc.lef``
     - Outline, pins, supply straps and obstructions. The reserved M7
       tracks are left free.
   * - Netlist
     - ``imdc.v``
     - Gate-level netlist with scan chains stitched
   * - Timing models
     - ``imdc_slow.lib``, ``imdc_fast.lib``
     - Liberty at SS (0.63 V, 100 C) and FF
   * - Parasitics
     - ``imdc.spef``
     - Extracted parasitics of the block's nets
   * - Constraints
     - ``imdc_func.sdc``, ``imdc_shift.sdc``, ``imdc_common.sdc``
     - One file per mode, sharing the common clocks and port budgets

The SRAM macros have typical timing views only and are derated by 10%, so
figures on their paths are estimates. The measured timing, area and IR
drop are recorded in the run table in runs/.

2 Clocks
========

``axil_clk`` must be generated outside the block by dividing ``clk`` by
two, with its rising edges aligned to every second rising edge of ``clk``.
The paths between the two clocks are timed as synchronous, and the block's
constraints allow 20 ps of skew between the two clock pins, in either
direction and at both corners. The top level must therefore check that the
skew between ``clk`` and ``axil_clk`` at the block's pins stays within
20 ps at SS and FF. Inside the block the ``axil_clk`` tree is balanced to
the ``clk`` tree within 30 ps, and the insertion delays are in the Liberty
views.

In scan shift both clocks run at 10 ns with aligned edges. In the functional
mode ``scan_en`` must be held low.

Hold inside the block is closed with 10 ps of margin, because flat timing
at the top reads a few picoseconds worse than the block alone.

3 Placement and routing
=======================

The top runs the front end's sample buses over the block on M7 and reserves
one M7 track in three. The block blocks the M7 tracks at
x = 0.016 + 0.192 m um from its west edge and places no metal on them,
power included. Its x origin must lie a whole multiple of 0.192 um from
the origin of the top's reserved-track grid (0.016 um west of a reserved
track), so that these tracks fall on the top's reserved tracks. The die width is 0.032 + 0.192 n um,
which keeps the alignment in a copy mirrored east to west. The block may
therefore be placed in R0, MX, MY or R180, but never rotated by 90 degrees.
M8 and M9 over the block carry its power mesh, and the top routes no
signal on them there.

The pin sides face the block's neighbours. The capture streams are on the
west edge (reference in the north half, observation in the south half), the
coefficient port on the east edge, AXI4-Lite, clocks and resets on the north
edge, and the scan ports on the south edge.

4 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, to which the
top connects its grid. The block's static IR drop, from its M9 pins to
the cells and macros, is within 2% per rail with 3 mW per
fakeregfile_128x64, 5 mW per fakeram_256x128 and the cell power of the
workload run. In the chip the drops of the levels add, so the chip's limit
is shared out between them. The top must keep its own drop to the block's
M9 pins within what remains of the chip's limit after the block's 2%.

5 Ports
=======

The block's timing assumes that each input is driven by
BUFx4_ASAP7_75t_L and that each output drives 5 fF, about 30 um of
top-level wire plus one input pin. The top must drive the inputs at least
as strongly and load the outputs no more, or time the boundary again with
its values. Each port budget is the top's share of the cycle, counted
from the mean clock arrival at the block's registers, as listed below.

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

The minimum external delay is 0 ps on all ports.

6 Front end and predistorter
============================

The front end must send both capture streams with the same block structure
and with the block markers (``ref_tuser``, ``obs_tuser``) on corresponding
beats. The settle time that software writes to SETTLE must cover the
predistorter's latency and the largest number of beats that the front end
holds per stream while ``tready`` is low. The rules are given in section 2.3
of the interface specification. The predistorter adds c times the basis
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

A command still pending when either reset starts is discarded, and writes
wait while the core is in reset. After a reset, software writes the
configuration, commits it, writes the initial coefficients, issues a load
and then sets the enable. The engine then sends the coefficients and waits
the settle time before its first capture.
