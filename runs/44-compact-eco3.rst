.. ----------------------------------------------------------------------------
.. 44-compact-eco3.rst  Compact derivative laid out again with ECO 3
.. ----------------------------------------------------------------------------

=================================================
Run 44: the compact derivative with ECO 3
=================================================

A capture taken in the cycle after a commit reported the estimate of that
cycle beside the decision delay, block length code, freeze and slice index
from before the commit. The snapshot register read the active copy, which
loads from the pending copy one edge after the commit's port register,
while every other unit reads the next configuration in that cycle. ECO 3
(``eco3/rtl.patch``, commit ab3ed18) takes the four fields from the next
configuration. The new run ``commit_capture`` of ``eco3/tb.patch`` fails on
the release 1.4 RTL from the default ring phase with

::

   MISMATCH cycle 20711: commit capture of ring operation 32: word c008b4aa00128000, expected c0094eb700128000 (class 2, in the cycle after the commit)
   BENCH FAIL commit_capture: 3 mismatches

and passes on the patched copy (verification summary, section 9.2).

The derivative was synthesized and laid out once from the patched copy
with the settings of release 1.5, at 8 threads. ``make signoff-compact``
with ``--record`` on commit 0dff09a gave

::

   SIGNOFF PASS parakou_jc_compact: 29 passed; not applicable: antenna,
         rebuilt, levels, faults, record

and every project step passed, 12 of 12. The sign-off run took 1,024 s at
8 jobs and the level 1,115 s. The final DEF is e04d2445. A first sign-off
of the same layout on commit ab3ed18, before the testbench patch was
committed, had passed with the same layout figures.

1 Layout
========

Synthesis mapped the patched copy to 51,958 cells where release 1.5 had
52,959, with the same 8,965 registers. The floorplan, pins and spare grid
are those of release 1.5 (the floorplan DEFs' pins are equal to those of a
rebuild from the tag ``v1.5``), so only placement, tree and routing
differ. The global route's first routes overflowed 1,011 tracks, then 11,
1 and none. ``make compact-congestion`` on the clock tree stage gave
``CONGESTION PASS`` with the router's tightest area at 75% (lane 2 column,
middle), the tightest M2 to M4 tile at 55.7% and the M5 to M7 tile at
52.5% (north centre), against limits of 92%, 66% and 61%.

The stage slack table at SS shows the spread held by the output stage
against S7:

::

   S7          106.8       612         0.0  u_lane2.g_interp[2].u_farrow.s7_h2_q[15]$_DFF_P_/D
   out         240.7       129       133.9  smp_out_data[6]
   STAGE SLACK PASS

.. image:: 44-compact-final.png
   :width: 600
   :alt: Final layout of the compact derivative with ECO 3

2 Figures beside release 1.5
============================

The table sets run 44 beside the derivative's layout of release 1.5 (run
42). Every figure comes from the sign-off run's own extraction, the
project's steps of the same run, and the hand-off models.

=========================================  =================  =================
Figure                                     run 42             run 44
=========================================  =================  =================
synthesized cells                          52,959             51,958
start utilization                          64.08%             63.57%
router's tightest area at global route     85%                75%
wire length, um                            217,783            211,534
power on the workload, TT, mW              58.64              58.35
cell area, um2                             8,480.4            8,396.1
placed cells                               59,438             58,172
SLVT, LVT, RVT share of the cells          28.9, 40.2, 30.9%  21.2, 44.2, 34.6%
setup at SS, ps                            +54.8              +55.1
hold at FF, both modes, ps                 +8.0               +7.3
stage spread, ps                           103.8              133.9
``clk`` insertion at SS, largest, latest,  238.8, 260.6       241.4, 262.4
ps
port skew, SS, TT, FF, ps                  33.7, 24.7, 22.3   39.5, 28.5, 22.6
``clk`` mean arrival in the models, SS,    199.9, 121.0       208.4, 125.7
FF, ps
static drop, VDD and VSS, %                0.29, 0.31         0.31, 0.33
largest register to spare group, um        20.5               20.4
bench, coverage                            16 of 16, 100%     16 of 16, 100%
mutants, general and control               29 of 30, 20/20    29 of 30, 20/20
gate-level items                           24 of 24           24 of 24
=========================================  =================  =================

Spread and port skew rose but stay 16.1 ps and 4.9 ps inside their limits,
and both come from the new netlist's placement, since no setting changed.
The layout was judged once and not iterated, because every limit holds.

3 Unchecked
===========

The derivative's layout of release 1.5 was rebuilt from its tag on this
machine to its final DEF 6b58ac7b, but not signed off again. The lag that
ECO 3 removes stays at levels 1.0 to 1.4, whose benches do not play
``commit_capture``.
