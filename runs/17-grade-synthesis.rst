.. ----------------------------------------------------------------------------
.. 17-grade-synthesis.rst  Synthesis of the 1.26 GHz grade
.. ----------------------------------------------------------------------------

=====================================
Run 17: synthesis at 793 ps
=====================================

Run 17 synthesized the grade's RTL (release 1.1 with the ramp patch of 25
slices) at 793 ps three times, to choose the synthesis margin and effort
before any layout. The margin is extra setup uncertainty on ``clk`` for
synthesis alone, as for releases 1.0 and 1.1, so that the inner sample
stages are not trimmed far below the port stages. Run 16 had shown that
the 1.1 netlist, synthesized against 889 - 177 = 712 ps, misses 793 ps
only by its estimate update and needs some 20 to 30 ps more on every
inner stage. The first synthesis took 1.0's margin less 50 ps; the second
aimed at about 700 ps, a little below 1.1's effective target.

1 Results
=========

The table gives the synthesis report of each, with the same constraints
and 8 threads. The SLVT share is that of the netlist, before the clock
tree, hold buffers and port buffers add LVT cells.

==============  ========  ======  ==========  =========  ==============
Margin, effort  Target    Cells   Area um2    SLVT       Estimated miss
==============  ========  ======  ==========  =========  ==============
100 ps, medium  666 ps    54,299  10,345.1    37.6%      56 ps
70 ps, medium   696 ps    53,495  10,285.0    34.9%      38 ps
70 ps, high     696 ps    52,025  10,106.9    27.3%      39 ps
1.0 (150 ps)    712 ps    53,330  10,208.6    32.7%      36 ps
==============  ========  ======  ==========  =========  ==============

The estimated miss is synthesis's own estimate of the layout against the
target, not against 793 ps. At medium effort the margin of 100 ps put
37.6% of the cells on SLVT, which the 32% cap would not have survived
once the tree and repair take their share. The worst path of that run was
the estimate update in ``u_phase``, at -119 ps against the target. High
effort at 70 ps met the same estimate with 1,470 fewer cells and 7.6
points less SLVT, in 80 s against 21 s.

2 Choice
========

The grade synthesizes with a margin of 70 ps (``constraints/
synthesis_1g26.sdc``) at high effort. The tool note names the setting.
With fewer cells than 1.0, the start utilization in the frozen outline
stays near 54% (run 19: 53.66%), so the grade needs no denser placement.
