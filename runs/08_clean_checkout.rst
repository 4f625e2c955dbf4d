Run 08: make signoff from a clean checkout (not finished)
=========================================================

``make signoff SIGNOFF_ARGS=--record`` was started from a fresh clone of
commit b49ab6a, with ``build/`` linked to an empty folder, at 12 threads
(variant ``base``). The flow ran to GDS and the sign-off command started,
but the session ended before the sign-off command finished, so this run
has **no sign-off verdict**. What it reached, from its own logs:

.. table:: Stages reached by run 08.

   =======================  ===================================================
   Stage                    Result
   =======================  ===================================================
   Synthesis to placement   as run 05 (frozen RTL), in about 6 minutes
   Clock tree and repair    identical to trial f of run 07: 115 leaf buffers
                            moved, 35 + 24 gate delay buffers, 7,643 hold
                            buffers, setup +4.9 ps, hold +1.6 ps, estimated
                            clock pin slew at most 44.9 ps at SS
   Global route and repair  no overflow on any layer (M7 0.06% used),
                            409,089 um; setup +0.3 ps, hold +10.0 ps after
                            617 more hold buffers
   Detailed route           0 violations (3 in the last iteration before the
                            end), 1 h 8 min at 12 threads, 22.5 GB
   make eco                 extracted with the platform's rules, each corner
                            read: hold +0.6 ps, setup +15.2 ps, no violation;
                            database passed on unchanged
   Final report, GDS        done
   signoff run              partial, see below; make checks not reached
   =======================  ===================================================

Setup and hold here are the flow's figures (both corners in one session,
the flow SDC with scan enable free), not sign-off's. The hold margin after
routing (+0.6 ps) is smaller than the 4 to 6 ps that flat timing at the top
can take, so hold stays a risk for integration.

Sign-off groups that had ended when the session stopped (the tool's own
summary lines)::

   PASS  lock, placement, size, structure, grid, crossings, macros, equiv,
         design, bench, coverage, parasitics, corners, exceptions,
         constrained, sdc, power
   FAIL  electrical  slew/func/SS: 14 pins over; worst _56663_/B1 0.341 ns (at most 0.32)
                     (the same pins in shift; 9 at TT, 13 at FF)
                     pending/port_buffers: nothing fails under the pending row
   FAIL  slack       pending/hold/func/FF and pending/hold/shift/FF: nothing
                     fails under the pending rows
   FAIL  clocks      pending/slew/func/TT and pending/slew/shift/TT: nothing
                     fails under the pending rows
   FAIL  lvs         gds/wires: 9 wires, vias or pins of the database are
                     missing from the GDS (on M2 at 108.876 6.975 um, ...)

   FAIL  routing     rules/Min_Area/M2: 16128; rules/Corner_Spacing/M3: 3997;
                     Corner_Spacing and Min_Area on M2 to M6 besides
   FAIL  drc         gds/wires as in lvs; M2.S.6: 139, M3.S.6: 1034,
                     V1.M2.EN.2: 13749, M2.S.2: 1, V1.S.3: 8 in the sampled windows
   PASS  gatesim

Detailed routing had ended with 0 violations, and run 06, routed without
the ECO stage, passed routing and DRC. The ECO stage wrote the database
from its own session after extraction, and that database is 30 MB larger
than the routed one (131.9 MB against 101.6 MB). This is the suspected
cause of the routing, DRC and GDS misses; it is not yet shown. The stage
now copies the routed database when it makes no change.

So the three fixes of runs/07 hold in sign-off: hold at FF, clock slew at
TT and the scan output buffers pass, and their pending rows are removed.
Two new misses stand in signoff/pending: data pin slew on 14 pins (up to
0.341 ns against 0.32) and nine M2 shapes missing from the GDS. Their causes
have not been read yet. Not reached before the session ended: mutants, rtl, ir,
levels, goals, faults and record.

The run must be repeated in full: the whole run of make signoff from a clean
checkout stays open until a run reaches its verdict.
