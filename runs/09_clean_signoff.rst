Run 09: make signoff from a clean checkout, to its verdict
==========================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was run from a fresh
clone of commit ccf66cf, with ``build/`` linked to an empty folder
(variant ``base``). It rebuilt the block from the RTL to GDS, ran the
sign-off command with every check in both modes (``func``, ``shift``) at
SS, TT and FF, and then the project's own checks (``make checks``). The
whole command took 80 min 12 s (wall clock) and exited with status 2, as
the sign-off verdict was a failure.

Compared with run 08, the commit adds slew and load repair after the clock
tree and a slew margin of 20% for every slew repair (flow/config.mk).

Flow stages, from their logs
----------------------------

.. table:: Stages of run 09.

   =======================  ===================================================
   Stage                    Result
   =======================  ===================================================
   Clock tree and repair    repair_design after the tree repaired no net;
                            7,671 hold buffers; setup +5.1 ps, hold -2.7 ps
                            (the flow's estimate after legalization);
                            estimated register clock pin slew at most 49.9 ps
                            at SS, none over 60
   Global route and repair  no overflow on any layer (M7 0.58% used),
                            412,737 um; 8 slew violations found and repaired
                            with the margin; 844 more hold buffers
   Detailed route           17,136 violations after the first pass, 0 at the
                            end
   make eco                 extracted: hold -4.8 ps (22 endpoints), setup
                            +0.4 ps; the database passed on unchanged (copied)
   Final report, GDS        done
   signoff run              SIGNOFF FAIL, see below
   make checks              all passed
   =======================  ===================================================

Congestion after global route (the tool's final report)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              459862        182192           39.62%             0 /  0 /  0
   M3              616180        207149           33.62%             0 /  0 /  0
   M4              474348         87830           18.52%             0 /  0 /  0
   M5              491069         36579            7.45%             0 /  0 /  0
   M6              358865         46902           13.07%             0 /  0 /  0
   M7              247298          1438            0.58%             0 /  0 /  0
   Total          2647622        562090           21.23%             0 /  0 /  0

Verdict
-------

The tool's last line::

   SIGNOFF FAIL imdc (not signed off): 21 passed; failed: routing, drc, lvs,
   slack, clocks; open: electrical, goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Routing, DRC and LVS failed only on their pending rows, whose misses of run
08 are gone: ``nothing fails under the pending row ... remove the row``. Every
item under them passed (0 router rule violations, 0 shapes of the database
missing from the GDS, 0 judged DRC markers in the deck's 258 rules on 46 of
228 windows, 0 opens and shorts). So the suspected cause of run 08's layout
misses is now shown: the ECO stage had written the database after
extraction; with the copy, the same flow passes. Those four rows are
removed from signoff/pending.

Failed or open items, as the tool wrote them::

   FAIL  slack   hold/func/FF: -0.004805 ns (at least 0),
                 u_transform.u_capture.obs_write_data[26]$_DFF_P_/QN to
                 u_transform.u_obs_bank0.u_macro/wdata_in[26];
                 22 of 14434 endpoints miss, by 0.05469 ns in all
                 (hold/shift/FF the same)
   FAIL  clocks  slew/func/TT: 88.657 ps (at most 60),
                 u_spectral.u_term_accumulate.g_field[0].g_term[2].value[17]$_DFF_P_/CLK;
                 7 of 6869 pins over (slew/shift/TT the same)
   OPEN  electrical  slew/func/SS: 30 pins over; worst _53747_/B 0.3407 ns
                 (at most 0.32); TT 9 pins, 0.3208 ns; FF 20 pins, 0.3261 ns
                 (shift the same)
   OPEN  goals   bench_pair_cycles: 5512 (at most 3400)

Worst paths by mode and corner (slack items of the tool, in ns)::

   setup/func/SS   +0.000439  u_newton.term[0] to u_newton.u_divider.u_remainder_gate.u_icg/ENA
   setup/func/TT   +0.23267   coef_ready to u_coef_port.u_data_gate.u_icg/ENA
   setup/func/FF   +0.2974    coef_ready to u_coef_port.u_data_gate.u_icg/ENA
   hold/func/SS    +0.008344  g_field[3].operand[22] to g_field[3].g_term[5].value[16]/SI
   hold/func/TT    +0.005497  the same path
   hold/func/FF    -0.004805  obs_write_data[26] to u_obs_bank0.u_macro/wdata_in[26]
   setup/shift/SS  +5.7571    scan_in[1] to g_stream[1].g_bank[0].read_data_q[33]/SI
   setup/shift/TT  +5.8101    scan_in[7] to u_regfile.term_held[1]/SI
   setup/shift/FF  +5.837     scan_in[7] to u_regfile.term_held[1]/SI
   hold/shift/*    as in func
   port_skew/func/SS/clk  0.0406 ns (at most 0.05)

Other figures: IR drop 1.25% on VDD and 1.27% on VSS (at most 2),
power 67.44 mW on the workload at TT (both estimates, since the SRAM views
are typical only and their power is the specification's), 56,862 cells
(44,129 without buffers and ties), cell area 7,844 um2, wire length
321,806 um, 6,869 scan flops in 8 chains. The project's checks passed:
floorplan, pins, macros, the M7 reservation (3,424 M7 shapes, none on a
reserved track), chains, the SLVT share (7.1%), the scan shift simulation
through all eight chains and the four-state run. runs/signoff.csv holds the
recorded figures; runs/routed.png is this run's routed layout.

Diagnosis of the three misses
-----------------------------

Read on the final database with the sign-off command's SPEF for SS and FF:

* **Data pin slew.** All 30 pins are on net ``_16280_``: one INVx4 at
  (28.4, 52.4) um drives 64 AND and OR inputs clustered 28 to 36 um to its
  north. The slew is nearly the same at SS, TT and FF (0.341, 0.321,
  0.326 ns), so the routed wire's RC sets it, not the driver. Slew repair
  at global route, with the 20% margin, did not see it, so the global-route
  estimate of this net was below 0.256 ns.
* **Hold at FF.** All 22 endpoints are data inputs of the observation bank
  0 SRAM. Its own clock buffer (``sram_clkbuf_*_wclk``, BUFx8) drives 25 fF
  of routed wire, a 58.8 ps stage, so the SRAM clock arrives later than the
  global-route estimate; the flow's 10 ps hold margin at global route did
  not cover it.
* **Clock pin slew.** The leaves of the term accumulate clock gates hold
  9 to 13 registers spread up to 46 um wide. The estimate after the tree,
  with the tree's M5 wire RC, read at most 49.9 ps at SS; the router laid
  the leaf nets mostly on M2 to M4, and the farthest pins read up to
  93.2 ps at SS and 88.7 ps at TT. Run 08, with the same clock script,
  passed this check, so the margin was already thin.

Each miss stands in signoff/pending with its figure. The fixes, repair of
slew and hold on the extracted database and splitting wide leaves after
the tree, are taken up in the next run.
