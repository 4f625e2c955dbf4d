Run 05: frozen RTL, placement and clock trees
=============================================

The RTL with the new term accumulate loop (operand register with
forwarding) was synthesized, floorplanned at 53% utilization, placed and
taken through the clock scripts (variant ``v2``, 6 threads). This RTL is
the frozen one, and this floorplan gave the frozen outline::

   floorplan: cells 6964.8 um2, macros 3932.5 um2, utilization 53.00%,
   DIE_AREA {0 0 187.424 116.64}, CORE_AREA {2.16 2.16 185.22 114.48}

The die is 187.424 x 116.640 um (n = 976 in 0.032 + 0.192 n), 21,861.1 um2.
flow/config.mk now sets this outline, and a floorplan from a clean build
(variant ``freeze``) reproduced it exactly.

.. table:: Before and after the loop change (``make report``).

   ===========================  ==============  ==============
   Figure                       Run 03B / 04    Run 05
   ===========================  ==============  ==============
   Setup WNS placed (SS)        -53.0 ps        +21.9 ps
   Setup TNS placed (SS)        -7,175 ps       0
   Setup WNS after the tree     -22.2 ps        +0.1 ps
   Hold WNS after the tree      +8.9 ps         +5.7 ps
   Cells placed                 47,085          46,718
   Cells after the tree         56,407          55,380
   Hold buffers                 8,128           7,452
   SLVT share after the tree    5.4%            7.3%
   ===========================  ==============  ==============

The worst placed paths are now the Newton coefficient updates (+21.9 ps),
and no endpoint of the term accumulate is among the first ten. After the
tree the ``axil_clk`` root took four delay buffers to come within 5 ps of
the mean ``clk`` arrival (320.4 against 316.1 ps).

The skew inside each tree is still large (``clk`` 144 to 372 ps, the
latest sink being a reference bank's read clock; ``axil_clk`` 148 to
337 ps), and hold repair inserted 7,452 buffers, so the block holds about
3,400 cells more than the 52,000 target. Both stand as open items.
