Run 02: stock placement and clock tree
======================================

The first RTL (two butterfly units) was taken through the stock ORFS
floorplan, placement and clock tree with the project's constraints, to see
where a stock flow stands. None of the project's floorplan, grid, scan or
clock scripts was used.

The tree builder reported the core clock arriving between 222 and 443 ps
(the last sink was the reference bank's read clock) and the AXI4-Lite clock
at about 125 ps. Hold repair then found 2,007 endpoints with hold
violations, inserted 1,585 buffers and stopped at -146 ps (RSZ-0064). The
worst endpoints were the AXI-to-core paths, for example the initial
coefficient registers into the Newton coefficients.

.. table:: Stock trial figures.

   ============================  ===========
   Figure                        Value
   ============================  ===========
   Cells after the clock tree    62,642
   clk insertion (SS)            222 to 443 ps
   axil_clk insertion (SS)       about 125 ps
   Hold after repair             -146 ps
   ============================  ===========

This confirmed review finding L4. The project's clock scripts take the
SRAM clock pins off the tree builder and join them to the register tree
afterwards, estimate clock wires on M5, and delay the root of the
``axil_clk`` tree until its mean arrival is within 15 ps of ``clk``'s.
