Run 03: placement on the designed floorplan
===========================================

The RTL with one butterfly unit was taken through the project's floorplan,
grid, M7 reservation, scan swap and stitch, and global and detailed
placement (8 threads). Figures come from ``make report STAGE=3_place``
(SS corner for setup, FF for hold, ideal clocks, placement parasitics,
5% derates and 30 ps uncertainty from the constraints).

The floorplan script sized the die at 187.040 x 116.640 um (n = 974 in the
width rule 0.032 + 0.192 n) with a core of 182.682 x 112.320 um::

   floorplan: cells 6933.3 um2, macros 3932.5 um2, utilization 52.96%,
   DIE_AREA {0 0 187.04 116.64}, CORE_AREA {2.16 2.16 184.842 114.48}

Scan stitching built seven chains of 836 or 837 flops on ``clk`` and one
of 835 on ``axil_clk``, with 104 clock gates on ``scan_en``.

.. table:: Placed figures.

   ==================  ==============  ==============
   Figure              Placement A     Placement B
   ==================  ==============  ==============
   Setup WNS (SS)      -38.1 ps        -53.0 ps
   Setup TNS (SS)      -1,969 ps       -7,175 ps
   Cells               47,083          47,085
   Cell area           6,924 um2       6,931 um2
   SLVT share          8.8%            5.5%
   ==================  ==============  ==============

Placement B was made after an RTL edit that only moved an assertion, so
the two show the spread between syntheses of the same logic. Every failing
endpoint of both lies in the term accumulate loop, from the one-hot select
register through the 42-bit adder to the accumulators. Yosys merges the
four fields' identical select registers, so one register drives all 32
accumulators of its term (about 140 ps of buffering before the adder)::

   u_spectral.u_term_accumulate.g_field[2].select[5]/QN    100.4  100.4 ^
   place6386/Y (BUFx6f)                                      46.6  147.0 ^
   place6378/Y (BUFx3)                                       48.6  239.7 ^
   ... 17 gates of select, add and clear ...
   u_spectral.u_term_accumulate.g_field[1].g_term[7].value[41]/D  973.1
   slack (VIOLATED)                                                -38.1

The fix is in the RTL: the accumulator read leaves the loop through an
operand register with forwarding, so the loop holds only the adder and a
2:1 select (run 05). The placement picture is runs/place.png: flops
coloured by unit (blue transform, orange rotator, yellow spectral, red
term accumulate, green Newton, purple register file), other cells grey.
