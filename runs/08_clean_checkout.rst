Run 08: make signoff from a clean checkout (not finished)
=========================================================

``make signoff SIGNOFF_ARGS=--record`` was started from a fresh clone of
commit b49ab6a, with ``build/`` linked to an empty folder, at 12 threads
(variant ``base``). The session that ran it ended before the final report,
the GDS and the sign-off command were reached, so this run has **no
sign-off verdict**. What it reached, from its own logs:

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
   Final report, GDS        started, not finished when the session ended
   signoff run, make checks not reached
   =======================  ===================================================

Setup and hold here are the flow's figures (both corners in one session,
the flow SDC with scan enable free), not sign-off's. The hold margin after
routing (+0.6 ps) is smaller than the 4 to 6 ps that flat timing at the top
can take, so hold stays a risk for integration.

The run must be repeated in full: the whole run of make signoff from a clean
checkout stays open until a run reaches its verdict.
