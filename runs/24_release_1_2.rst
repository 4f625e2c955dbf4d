Run 24: release 1.2, the repaired RTL laid out anew
===================================================

Release 1.2 carries the FLAGS write of the interface specification,
section 4.5, and four repairs of the RTL (design review, section 6): a
write accepted at the start of a core reset was lost (E1), the two streams
could be paired a block apart for every later average (E2), an AXI4-Lite
reset could apply a pending load twice (E3), and each term had one bin
range instead of two (E4). The second range adds 432 flops and their
compares, which no ECO on the released layout could take, so the block was
laid out again from the RTL with the frozen outline and the flow of
release 1.1.2. The ECO scripts of the FLAGS write stay in eco/ as they ran
at commit 347fc31 (run 23).

Repairs
-------

Each repair was first shown on the RTL before it in a directed
simulation, then by a testbench run that fails there and passes after it.

.. table:: Repairs and their tests.

   ====  ==================================================  ====================  ================================================
   ID    Repair                                              Test                  Failing line before the repair
   ====  ==================================================  ====================  ================================================
   E1    A write taken at the first two ``axil_clk`` edges   ``reset_write``       ``read 080 gave 00000000, expected 00003039``
         of a core reset is held in the slave and
         performed after the reset
   E2    Settle wait in step, markers paired within 32       ``align_settle``,     ``update 2 coefficient 0 is 02ef7d884,
         beats                                               ``align_reset``       expected f6213f445``
   E3    No command taken while the register file is in      ``axil_reset_load``   ``read 080 (00000000) matches neither of the
         reset and one core cycle after                                            two outcomes``
   E4    Second bin range RANGE2_t                           ``two_ranges``        ``read 0d0 gave 00000000, expected 000001ff``
   E5    Leading stream held after 33 beats                  ``align_apart``       ``read 008 gave 00000004, expected 00000003``
   E6    Hunt kept in step                                   ``align_hunt``        ``poll of 0c0 for 00000001 ... timed out``
   ====  ==================================================  ====================  ================================================

E5 to E8 were found in the repairs themselves, E5 by the new test
``align_apart`` and E6 to E8 by a review with directed simulations. E7
(both resets ending on one edge left a load pending that was never
written) shows at no port, so it has no testbench run. The surviving
control mutant, the clear copy's reset condition inverted, differs from
the design only while both resets overlap, when the core reset has
already cleared every flag; its reason is in the test plan.

Layout runs
-----------

The first run of the new RTL (24A, with E1, E3 and E4 repaired, 8 threads)
stopped in the tree stage:

::

   post_cts: u_transform.u_ref_bank0.u_macro/wclk at 167.7 ps, launch registers at 159.1 ps, up
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 90 EST-0104

The tree stage moves an SRAM clock pin's buffer up the register tree with
an odb reconnect and then reads the next pin's arrival, and with no new
parasitic estimate in between OpenSTA stopped. The step now reads every
arrival before it edits. Run 24A then reached global routing with no
overflow and -1.8 ps of setup on the flow's estimate, and was stopped when
E2 was repaired. Run 24B, with every repair up to E5, was stopped in the
tree stage when the review showed E6 and E7. Run 24 is ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=12`` from a clean clone of commit e0f9e6d.

Run 24
------

Synthesis gave 49,668 cells against 47,565 for release 1.1.2's RTL. The
flow's estimates, at SS with the block's derates:

.. table:: Run 24 by stage.

   ====================================  ===========  ==========  ===============
   Stage                                 Setup (ps)   Hold (ps)   Other
   ====================================  ===========  ==========  ===============
   Tree, after its repair                +1.5         -73.5       clock pin slew at most 42.5 ps
   Global route, after setup repair      +0.6         n/a         0 overflow
   Global route, after hold repair       -18.3        +2.8        1,602 hold buffers
   Detailed route, extracted             -37.7        +1.0        0 violations, 45 setup misses
   ECO repair, on its estimate           +7.4         +10.0       102 cells added, 230 nets touched
   ====================================  ===========  ==========  ===============

The worst paths after the route were the divider's remainder
(``u_newton.u_divider.remainder[23]``, -37.7 ps) and the enable of the
flags' clock gate (``u_control.u_flag_gate.u_icg/ENA``, -33.3 ps), which
the FLAGS write lengthens. The ECO's route of the touched nets stopped
twice with DRT-1231 on scan pins of untouched flops
(``u_regfile.u_slave.write_data[9]``, ``u_control.pass_count[6]`` and
others), each time about 27 minutes in, and the script removed the wires
of every net of the named flops and routed again. The third attempt ran
all 64 iterations in 41 minutes and ended with 1,074 violations, so the
stage failed and run 24 stopped there:

::

   [INFO DRT-0199]   Number of violations = 1074.
   eco: detailed route attempt 3 ended after 2477 s
   Error: eco_repair.tcl, 249 eco: 1074 routing violations after the ECO

Of the 1,074 violations, 1,055 are metal spacing, 11 shorts, 6 end-of-line
keep-outs and 2 rechecks. 1,053 involve a clock net, mostly on M1 and M2
against the VDD and VSS rails (``clknet_0_...g_term[7].gated_clk`` alone
has 22), across 307 signal nets. Run 19's ECO route, with no DRT-1231,
left none. The cause is not established. The clock nets of the two named
flops lost their wires in the retries, but the violations reach clock
nets far from them, which points at the state that an aborted route
leaves behind. The next run should not retry in the aborted database: on
the first DRT-1231 it can restart from the saved route database with the
named nets added to the touched set, or remove every signal wire and route
along the guides (74 minutes at 12 threads in run 17).

What was not run
----------------

Run 24 has no final database, so release 1.2 has no GDS, views, parasitics,
sign-off run or project checks (``make checks``), and no figure of its
layout after the route is measured. The RTL, the testbench, coverage and
mutants, the flow through placement and ``signoff run --early`` passed in
CI (13 min 50 s at 3 threads).
