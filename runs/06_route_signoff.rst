Run 06: routing and the first whole sign-off run
================================================

The frozen RTL of run 05 (variant ``v2``) was taken through global and
detailed routing (12 threads), fill, the final report and GDS, and then
through a whole ``signoff run`` (with ``--record``, 12 cores), followed by
``make checks`` on the final database. Global routing reported no overflow
on any layer (M7 carries 0.23% of its free capacity). Detailed routing
ended with 0 violations after 16,260 in the first iteration. The routed
picture is runs/routed.png.

The sign-off verdict was ``SIGNOFF FAIL`` with 22 checks passed, these
failing, and the goal on the block pair open::

   FAIL  structure    4 constant outputs (bresp, rresp), 11 unread inputs
   FAIL  crossings    other/rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   6 ports meet logic with no buffer or pad between: scan_out[1] ...
   FAIL  slack        hold/func/FF: -0.00284 ns, g_field[3].operand[32] to g_term[5].value[32]; 8 of 14434 endpoints miss
   FAIL  clocks       slew/func/TT: 147.06 ps (at most 60); 186 of 6869 pins over
   OPEN  goals        bench_pair_cycles: 5512 (at most 3400)

Structure and crossings were configuration faults: the constant AXI4-Lite
responses and the unused address and data bits had no ``[[allow]]`` with
its reason, and a shift-mode reset entry matched nothing because the shift
mode is not searched. Both were fixed in signoff/imdc.toml, and a rerun of
``--only lock,structure,crossings`` on the same database passed. The other
three stand in signoff/pending with their figures.

.. table:: Main figures of the run (runs/signoff.csv holds the recorded ones).

   ================================  ==================
   Figure                            Value
   ================================  ==================
   Setup slack (worst mode, corner)  +1.6 ps
   Hold slack                        -2.8 ps (FF)
   Placed cells                      57,117
   Cell area                         7,865 um2
   Utilization (cells, macros)       57.9%
   Wire length                       320,381 um (M7 341 um)
   Router and DRC violations         0 and 0
   Power on the workload             67.6 mW (49.7 mW macros)
   Static IR drop                    1.28% (8.9 mV)
   Clock latency, skew (SS)          284 ps, 99 ps
   Clock slew (TT)                   147 ps
   ================================  ==================

The power and drop rest on the macro powers of the specification and on
typical-only SRAM views, so both are estimates. The project's own checks
all passed on the final database: floorplan, pins, macros, M7 reservation
(3,287 M7 shapes, none on a reserved track), chains, the SLVT share (7.1%),
the scan shift simulation through all eight chains, and the four-state run.

Not run: the hand-off views (``make views``). The stock abstract writer
blocks all of M7 in the LEF, which the top cannot accept over the reserved
tracks, so the views need another writer first.
