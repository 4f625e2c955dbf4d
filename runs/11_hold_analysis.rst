Run 11: where the hold buffers come from, and what binds hold at FF
===================================================================

The routed block of run 10 holds 8,920 hold buffers (instances named
``hold*``), 15.6% of its 57,062 standard cells, against the 4,400 of the
plan. This run changes nothing in the block. It reads the final database of
run 10 with the sign-off parasitics and the functional-mode constraints, and
splits the buffers by the pins they serve, by the clock branches at both
ends of their paths, and by the terms of the hold check that they cover.

``tools/hold_census.tcl`` prints every figure below. It was run from the
repository root at commit 44f36a4::

   openroad -no_splash -exit -threads 2 tools/hold_census.tcl

It reads ``build/flow/results/asap7/imdc/base/6_final.odb`` of run 10, the
sign-off SPEF of each corner (one extraction, read for SS, TT and FF), the
Liberty lists of the sign-off timing scripts, ``constraints/imdc_func.sdc``
with propagated clocks and on-chip variation, the databases after the tree
(``4_cts.odb``), global route (``5_1_grt.odb``) and detailed route
(``5_3_fillcell.odb``) for the stage of each buffer, and the flow's logs. The
run took 1 min 38 s at two threads with 3.8 GB at its peak. Its worst hold
slack at each corner equals the sign-off figure of run 10, so the timing is
the sign-off timing.

The script stops with exit code 1 on a bad input. Both cases were run, with
a build folder that lacks the parasitics and with the placed database::

   hold_census: missing SS SPEF: /var/cache/hold-census-scratch/nospef/signoff/imdc/parasitics/SS.spef
   hold_census: build/flow/results/asap7/imdc/base/3_place.odb holds no hold buffers (no instance named hold*)

Census by sink
--------------

Each hold buffer is followed forward through buffers and inverters to the
pins that it serves, and classed by them: SI of a scan flop, D of a flop,
an SRAM input, a clock gate enable, an output port, or any other pin (logic
gate inputs). A buffer whose pins fall in more than one class (954, of
which 862 serve an SI and a logic gate) is counted once, in the first class
of the order SRAM, data, scan, other. The stage of a buffer is the first
database that holds it. The names are numbered by stage (hold6901 to
hold14927 after the tree, hold14976 to hold15648 after global route,
hold15655 to hold15876 in the ECO). The ECO's 220 are the only HB4xp67
cells, and all the others are BUFx2.

.. table:: Hold buffers of run 10 by sink and stage.

   ========================  =====  ======  ===  =======  =========
   Sink                      Tree   Global  ECO  Buffers  Sink pins
                                    route
   ========================  =====  ======  ===  =======  =========
   SRAM input                1,483      29   12    1,524        476
   Register data (D)         1,347      24    5    1,376        760
   Scan input (SI)           2,965     494  106    3,565      2,237
   Logic gate input (other)  2,232     126   97    2,455      1,946
   Clock gate enable             0       0    0        0          0
   Output port                   0       0    0        0          0
   Total                     8,027     673  220    8,920
   ========================  =====  ======  ===  =======  =========

The logs agree on the first two stages (``Inserted 8027 hold buffers`` and
``Inserted 673 hold buffers``). The ECO log reports ``Inserted 182 hold
buffers``, while the final database holds 220 new ``hold*`` instances,
which include the cells that run 10 did not identify by name. The buffers
on logic gate inputs sit on paths to register data inputs (1,248) and SRAM
inputs (489). The other 718 lie on no endpoint's worst hold path in the
final block.

Clock branches
--------------

For each endpoint the worst hold path is taken at SS and FF, and the corner
with the lower slack binds. FF binds 14,183 of the 14,522 hold endpoints,
including all 3,832 whose path holds a hold buffer. Each buffer is given to
the worst endpoint whose binding path runs through it, which places 8,202
buffers. The launch and capture clock pins of that path are then compared.
The leaf is the buffer that drives a clock pin, and the gate is the nearest
clock gate upstream of it. The endpoints are counted below by that relation.

.. table:: Endpoints whose binding path holds hold buffers, by launch and capture branch.

   =================  ====  ==========  ==========  =========  ==========  ========  =====
   Endpoint           Same  Same gate,  Both        Different  SRAM clock  axil_clk  Input
                      leaf  other leaf  ungated,    gates, or  pin at one  to clk    port
                                        other leaf  one gated  end
   =================  ====  ==========  ==========  =========  ==========  ========  =====
   SRAM input            0           0           0          0         519         0      0
   Register data (D)     2           0          72        336           0       473    190
   Scan input (SI)       0          15         196      2,018           0         0      8
   Clock gate enable     0           0           0          0           0         0      3
   =================  ====  ==========  ==========  =========  ==========  ========  =====

The scan links show the same from the other side. Of the 2,939 links
between two flops on the same leaf, none carries a hold buffer. Of the
2,750 links between flops under different gates (or one gated and one
not), 2,018 do, and so do 196 of 829 links between ungated leaves and 15 of
343 links between leaves of one gate. The chains are stitched by location
before the tree exists, so a chain crosses from one branch to another
wherever two neighbouring flops belong to different gates.

Attribution
-----------

On the binding path of an endpoint, the delay of its hold buffers equals
the nominal skew (capture minus launch clock arrival, derates removed), plus
the derate (5% late on the capture clock path and 5% early on the launch
clock path, less the reconvergence credit), the uncertainty, the library
hold and the slack left, less the intrinsic delay (clock-to-output, logic,
wire and any other buffer). The slack is split into the flow's margin
(10 ps, or 8 ps on paths that the ECO repaired) and the excess above it.
Buffer counts are these sums divided by the average delay of one hold
buffer at the binding corner (12.0 ps at FF, 23.0 ps at SS). The identity
holds to 0.2 ps on every path. The estimates differ from the buffers on
the paths because an endpoint that shares its chain with a worse one counts
the shared buffers again, and because single buffers are faster or slower
than the average.

The terms per endpoint are listed below in ps at FF.

.. table:: Hold requirement per endpoint at FF (ps), run 10.

   =====================  =========  ========  =====  ======  ===========  =======  ======  ======  =========  =======
   Group                  Endpoints  Buffers   Skew   Derate  Uncertainty  Library  Margin  Excess  Intrinsic  Hold
                                     on paths                              hold                                buffers
   =====================  =========  ========  =====  ======  ===========  =======  ======  ======  =========  =======
   SRAM input                   519     2,035   39.9     9.6          8.0     50.0     9.9    18.5       63.7     72.3
   Scan input                 2,237     3,655   12.2     8.4          8.0      5.7     9.9    11.1       33.9     21.3
   Data, axil_clk to clk        473     2,120   19.5    18.1         28.0      5.5    10.0     7.3       41.3     47.1
   Data, from input port        190       714    0.9    17.9          8.0      4.7     9.8    12.2       14.8     38.7
   Data, clk to clk             410       211   35.9    15.9          8.0      4.5     9.8    17.3       71.0     20.2
   Clock gate enable              3         5  -30.2    15.4          8.0    -10.0     9.3    61.5       30.9     23.0
   All                        3,832     8,202   18.8    11.0         10.5     11.5     9.9    12.4       41.9     32.1
   =====================  =========  ========  =====  ======  ===========  =======  ======  ======  =========  =======

The totals of each group are given below in buffers.

.. table:: The same terms summed over each group, in buffers of 12.0 ps.

   =====================  =====  ======  ===========  =======  ======  ======  =========  =======
   Group                  Skew   Derate  Uncertainty  Library  Margin  Excess  Intrinsic  Hold
                                                      hold                                buffers
   =====================  =====  ======  ===========  =======  ======  ======  =========  =======
   SRAM input             1,727     417          346    2,162     428     801     -2,756    3,124
   Scan input             2,273   1,566        1,493    1,062   1,843   2,060     -6,321    3,974
   Data, axil_clk to clk    769     714        1,103      217     394     286     -1,628    1,855
   Data, from input port     14     283          127       75     156     193       -235      612
   Data, clk to clk       1,225     542          273      152     334     590     -2,425      691
   Clock gate enable         -8       4            2       -3       2      15         -8        6
   All                    6,000   3,525        3,344    3,667   3,156   3,945    -13,373   10,263
   =====================  =====  ======  ===========  =======  ======  ======  =========  =======

Every scan link with hold buffers joins flops on different leaves, so the
skew and derate on those links (46,078 ps, 3,839 buffers) are owed to the
stitch order alone. On a link within one leaf, uncertainty, library hold
and margin (8.0, 5.7 and 9.9 ps per endpoint above) stay below the
intrinsic 33.9 ps, and no buffer is needed.

The derate counts in full where launch and capture share no clock path but
the port. The register tree (``clk_regs``, which also clocks the SRAMs) and
the tree of the clock gates part at the ``clk`` port. This is the case for
199 of the 519 SRAM endpoints (all launched from gated registers, 18.8 ps
each), 419 scan links, 336 of the 410 clk-to-clk data endpoints, and every
path from ``axil_clk`` or from an input port.

The SRAM requirement is largest at the two averaging banks, with 138
endpoints each and 104.6 ps of hold buffers per endpoint at ``u_avg_odd``
(83.5 ps at ``u_avg_even``). Each SRAM clock pin hangs on a BUFx8 of its
own, fed from the input net of the nearest register leaf, and arrives after
the registers. Against the mean nominal arrival of the 6,034 clk register
pins (186.4 ps at FF), ``u_avg_odd`` is 53.9 ps late, the write clock of
``u_obs_bank0`` 19.4 ps and that of ``u_ref_bank1`` 3.7 ps. The typical-only
macro views give 50 ps of hold at every input and every corner, so the SRAM
rows are estimates.

The excess above the margin (3,945 buffers) is not explained by shared
chains alone. Endpoints with a chain of their own keep 17.0 to 23.1 ps of
slack on average, against the 10 ps asked for. One hold buffer adds
12.0 ps at FF on average, and the repair after the tree worked on placement
parasitics that the routes changed. The two causes were not separated.

Fixes by class
--------------

None of these was implemented or tried.

* **Scan inputs (3,655 buffers on their paths):** stitch the chains again
  after the tree, by clock leaf and gate, and cross between branches only
  from a later leaf to an earlier one. On the figures above this removes
  nearly all of them. The chain file and the scan shift simulation follow
  the new order.
* **SRAM inputs (2,035):** useful skew on the SRAM clock pins. Feeding each
  SRAM clock buffer one level earlier, so that the pin arrives with the
  registers that write it, removes the pin's lag from the requirement of
  every input of that macro (the skew term is 1,727 buffers, most of it at
  ``u_avg_odd``). Setup into the SRAM loses what hold gains and the read
  path gains as well, so both must be timed. Joining the gated tree and the register tree below
  the port gives the gated launches their reconvergence credit.
* **Data from ``axil_clk`` (2,120):** the 28 ps of hold uncertainty holds the
  20 ps of pin-to-pin skew between the two clock ports that the integration
  notes bound. A tighter bound agreed with the top takes each ps off all
  473 endpoints. The launching ``axil_clk`` registers can also be balanced
  later than the mean where their setup allows.
* **Data from input ports (714):** the minimum input delay is 0 ps, counted
  from the mean clock arrival, with the reference latency taken early and
  the capture late. The top times these inputs again through the block's
  Liberty view, so a budget agreed with the top (its own clock-to-output
  and wire) can replace the 0 ps.
* **Data between clk registers (211):** a tighter balance of the gated
  branches (the tree script brings each gate within 15 ps of the ungated
  mean, so two branches can differ by twice that), and the common trunk
  named for the SRAMs.
* **Every class:** the margin term is 3,156 buffers. It is needed, because
  the routes move hold after each repair (below), so the saving lies in the
  excess rather than in the margin.

Hold at FF
----------

The ten worst hold endpoints of the functional mode at FF are listed below.
The clock arrivals are derated, with the derate's share in parentheses.
The skew is nominal, the derate is net of the reconvergence credit, and the
uncertainty is 8.0 ps on every path. ``g_field`` names the term accumulate
registers.

.. table:: Worst hold endpoints at FF (ps), run 10.

   =================================  ===============================  ============  ============  ====  ======  =======  =========  =======  =====  =====  =====
   Endpoint                           Launch register                  Launch        Capture       Skew  Derate  Library  Clock to   Hold     Slack  Slack  Slack
                                                                       clock         clock                       hold     Q, logic,  buffers         SS     TT
                                                                       (early)       (late)                               wire
   =================================  ===============================  ============  ============  ====  ======  =======  =========  =======  =====  =====  =====
   ref_bank1 wdata_in[29]             butterfly sum_result_q[29]        163.0 (8.6)   203.2 (9.7)  22.0    18.3     50.0      104.1      0.0    5.9   60.8   26.2
   ref_bank1 wdata_in[25]             butterfly sum_previous_q[25]      161.9 (8.5)   203.2 (9.7)  23.1    18.2     50.0      106.6      0.0    7.2   64.7   27.8
   obs_bank1 wdata_in[8]              butterfly product_previous_q[8]   169.7 (8.9)  209.1 (10.0)  20.5    18.9     50.0      104.8      0.0    7.3   54.7   24.5
   g_field[3].g_term[4].value[40] SI  g_field[2].g_term[6].value[40]    184.0 (9.7)  231.6 (11.0)  26.9     8.9      6.8       34.1     23.8    7.3   37.1   17.3
   obs_bank0 wen_in                   FFT sequencer write_enable        171.7 (9.0)  221.0 (10.5)  29.8     4.7     50.0       99.9      0.0    7.4   69.5   29.7
   g_field[2].g_term[3].value[41] SI  Newton divisor_held[20]           179.9 (9.5)  220.6 (10.5)  20.7     8.1      3.5       47.8      0.0    7.5   41.2   22.1
   obs_bank0 waddr_in[1]              FFT sequencer write_address0[1]   171.8 (9.0)  221.0 (10.5)  29.7     4.7     50.0       69.6     30.3    7.6   70.9   30.6
   g_field[0].g_term[6].value[20] SI  g_field[1].g_term[6].value[22]    186.9 (9.8)  215.9 (10.3)   8.9     8.3      4.6       37.4      0.0    7.6   28.1   15.8
   g_field[0].g_term[6].value[29] SI  g_field[2].operand[29]           201.7 (10.6)  215.6 (10.3)  -7.0    20.9      4.6       34.1      0.0    7.6   15.5   10.6
   obs_bank1 waddr_in[2]              capture g_stream[1].count_q[3]    167.7 (8.8)  209.1 (10.0)  22.6    18.8     50.0       89.4     17.7    7.6   43.6   21.0
   =================================  ===============================  ============  ============  ====  ======  =======  =========  =======  =====  =====  =====

Six of the ten are SRAM inputs. In run 10 the worst is ``u_ref_bank1``,
not ``u_obs_bank0``. The data inputs of ``u_obs_bank0`` bound hold only
before the ECO (-4.6 ps), and the ECO repaired them.

The SRAM inputs bind at FF because the 50 ps hold of the typical-only views
stays the same at every corner while every other term shrinks, so the worst
endpoint reads +60.8 ps at SS and +26.2 ps at TT. Its requirement is
22.0 ps of skew, 18.3 ps of derate, 8 ps of uncertainty and 50 ps of hold
(98.3 ps), against 104.1 ps of clock-to-output, logic and wire, with no
hold buffer. The skew comes from the SRAM clock pin, which arrives after
the registers through its own BUFx8. The derate counts in full because the
launching butterfly registers sit on the gated tree, which shares only the
port with the register tree that clocks the SRAMs. The other four are scan
links between term accumulate branches (one from the Newton divider), where
a chain crosses clock gates.

The script reads from the flow's logs how far the routes moved hold after
each repair. The first two repairs worked on estimated parasitics, the ECO
on the extraction of the routed block::

   hold repair in the logs (ps):
     log                    endpoints  inserted  WNS from    WNS to
     4_1_cts                     3305      8027   -81.587    10.002
     5_1_grt                      694       673   -12.954    10.001
     5_4_eco                      265       182    -4.649     8.010
     5_4_eco_extract: worst hold -4.6 ps, 25 violations
     5_4_eco_after: worst hold 5.9 ps, 0 violations

The ECO left every endpoint at +8.0 ps or more on the parasitics that its
repair worked with. The full route that follows took the worst to +5.9 ps,
on a path without hold buffers that the ECO had therefore seen at +8.0 ps
or more. Before that, detailed routing had taken the worst from the
+10.0 ps of the global route repair to -4.6 ps. These moves are what the repair margins above the 8 ps of SDC
uncertainty are for.

The hold margin measured at sign-off in run 10 is listed below (slack past
the 8 ps uncertainty, as in runs/signoff.csv, where ``hold_slack_ns`` is
0.005854).

.. table:: Hold margin past the 8 ps uncertainty, functional mode, run 10.

   ======  ========  ===========  =================================
   Corner  Sign-off  This script  Worst endpoint
   ======  ========  ===========  =================================
   SS      +15.5 ps     +15.5 ps  g_field[0].g_term[6].value[29] SI
   TT      +10.6 ps     +10.6 ps  g_field[0].g_term[6].value[29] SI
   FF       +5.9 ps      +5.9 ps  u_ref_bank1 wdata_in[29]
   ======  ========  ===========  =================================

Until this record, the integration notes (section 2) stated that hold is
closed with 10 ps of margin because flat timing at the top reads a few ps
worse than the block alone. The margin is 5.9 ps at FF, and the reason does not apply: the top
times this hard block through its Liberty views and never times its
internal register paths again. The margin is there because the wires
change after each repair.

Not checked
-----------

* Only the functional mode was analysed. Hold in the shift mode was not
  timed here (sign-off reads it as in the functional mode).
* The attribution uses the final routed path of each endpoint, not the path
  as it stood when each buffer went in. Nominal arrivals are taken as the
  derated ones divided by 0.95 or 1.05, which ignores the slew differences
  between early and late timing.
* The SRAM figures rest on typical-only macro views (50 ps hold at every
  corner) and are estimates.
* The 718 buffers on no worst path were not examined, and whether any can be
  removed is open.
* The excess slack above the margin was not split into the buffer step and
  the change of parasitics between repair and route.
* Why the ECO log counts 182 hold buffers for 220 new instances was not
  found.
* No fix was implemented, so the savings named for the fixes are estimates
  from the tables above.
