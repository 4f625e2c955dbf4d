Run 04: clock trees and repair
==============================

Placement B of run 03 was taken through the project's clock scripts: the
tree builder with BUFx12f, BUFx8 and BUFx4 buffers and level balancing,
clock wires estimated on M5, the ten SRAM clock pins joined afterwards to
the nearest ungated leaf of the register tree, and the ``axil_clk`` root
delayed to the mean arrival of ``clk``. The SDC was then read again with
the tree built, and setup and hold were repaired at both corners (hold
margin 10 ps).

The post-tree hook printed the balance step by step::

   post_cts: mean arrival clk 323.9 ps, axil_clk 207.0 ps
   post_cts: mean arrival clk 323.9 ps, axil_clk 232.6 ps
   post_cts: mean arrival clk 323.9 ps, axil_clk 258.1 ps
   post_cts: mean arrival clk 323.9 ps, axil_clk 283.6 ps
   post_cts: mean arrival clk 323.9 ps, axil_clk 320.4 ps

.. table:: Figures after the tree and repair (``make report STAGE=4_cts``).

   ==================================  ====================
   Figure                              Value
   ==================================  ====================
   Setup WNS / TNS (SS)                -22.2 ps / -143 ps
   Hold WNS (SS and FF)                +8.9 ps
   clk latency (SS)                    143 to 392 ps
   axil_clk latency (SS)               153 to 334 ps
   Hold buffers inserted               8,128
   Cells                               56,407
   SLVT share                          5.4%
   ==================================  ====================

Compared with the stock trial (run 02), hold closed with no endpoint left
and the AXI-to-core paths need no long delay chains. Setup misses only in
the term accumulate loop, which run 05 changes in the RTL.

Two weaknesses remain. The skew inside each tree is large (249 ps on
``clk``), since gated branches and the SRAMs' late leaves are balanced only
coarsely, and signoff's clocks check wants the registers on port paths
within 30 ps of the mean arrival. Hold repair inserted 8,128 buffers, far
more than the plan's 4,400, which takes the cell count 4,400 past the
52,000 target. Followed to the end of each buffer chain, they feed 1,688
scan inputs, 590 flop data inputs, 508 SRAM pins and 2,759 logic gates (a
count made on 4_cts.odb with a short odb script). A stitch order that
follows the tree's leaf clusters would remove some of the scan ones.
Neither weakness was changed in this run.
