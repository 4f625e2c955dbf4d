Run 01: trial synthesis and the butterfly count
===============================================

The full RTL was synthesized with the flow's settings (slang front end,
empty adder map, ABC speed script at 1,000 ps, LVT and SLVT, SS corner).
Figures are from the synthesis statistics report
(``reports/asap7/imdc/<variant>/synth_stat.txt``).

.. table:: Synthesis cell counts.

   =========================================  ===========  ==========  ===============
   RTL                                        BUTTERFLIES  Cells       Area (um2)
   =========================================  ===========  ==========  ===============
   First full RTL                             2            56,301      11,375
   Folded squarer, narrow fine factor         2            53,637      11,091
   Folded squarer, narrow fine factor         1            47,200      10,249
   =========================================  ===========  ==========  ===============

The areas include the six macros (3,932 um2). The synthesis budget is about
47,000 cells, so the trial synthesis ran over it with two butterfly units.
A stock placement and clock tree of the first RTL (run 02) added about
6,300 cells to the synthesized count. The plan's figure of 4,700 gives
about 58,300 placed cells with two units and 51,900 with one, so
``BUTTERFLIES`` was set to 1, which places nearest the 52,000 target.

With one unit a block pair takes 5,512 cycles in the workload run of the
testbench, within the specification's figure of about 5,700 for one unit.
The locked goal on ``bench_pair_cycles`` (at most 3,400) states the two-unit
figure, so it stands open in signoff/pending with this reason.

The cheaper squarer and fine-factor product change no result bit. Every
testbench run passed before and after.
