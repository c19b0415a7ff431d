.. ----------------------------------------------------------------------------
.. 10-stage-eco.rst  Threshold-voltage ECO on the inner sample stages
.. ----------------------------------------------------------------------------

=====================================================
Run 10: threshold-voltage ECO on the sample stages
=====================================================

Run 07 left the per-stage spread at 162.2 ps, with S3 at 93.8 ps and S9 at
96.5 ps against the output stage's 256.0 ps. Run 10 rebuilt the layout of
run 07 on the frozen outline (commit fde695e gave the same routed
database to the bit) and added the ECO of commit 0a644b9. The sign-off
command then passed on that layout with 29 checks.

1 Paths into S3 and S9
======================

The 20 worst paths into each stage were read on the routed layout of run
07 with sign-off's SS parasitics. The table sums where their time goes.

=====================================  ====================  ====================
Figure (20 worst paths)                S3                    S9
=====================================  ====================  ====================
slack                                  93.8 to 113.3 ps      96.5 to 124.4 ps
cells on the path                      17 to 25              18 to 23
delay in LVT cells                     97 to 504 ps          171 to 447 ps
delay in full adders                   167 to 332 ps         48 to 190 ps
delay in buffers                       0 to 64 ps (7 paths)  0 to 34 ps (8 paths)
wire delay                             4 to 7 ps             2 to 5 ps
capture minus launch clock, late       -2 to +19 ps          +14 to +27 ps
=====================================  ====================  ====================

Logic depth limits both stages, not wires. The worst S3 paths run from the
S2 taps through a chain of five LVT full adders into the x683 coefficient
(``s3_c3_q``); one endpoint of S9 stands alone at 96.5 ps, its path
carrying a hold buffer of 19.6 ps and a launch flop with nine loads, and
the next is 114.2 ps. On late arrivals the clock already favours both
stages: the estimate at the tree and the routed timing both put the S2
registers about 10 ps before the S3 registers. The capture clock comes
out earlier only under the 5% early derate on the branches below the
root, where the launch and capture trees part, and moving arrivals at the
tree cannot take that back. So no clock arrival was moved, since the
paths show no skew to remove, and delaying ``y_q`` would spend the port
window (5% of the period about the mean) for one path that a cell swap
mends. The synthesis margin confined
to these stages was tried in run 09 and lost at global route.

2 The ECO
=========

The ECO stage reads the sign-off command's own SS and FF extraction of the
routed DEF, for both modes. Each S2 to S9 endpoint below 125 ps gets every
LVT cell on its worst path swapped to the SLVT cell of the same footprint,
in up to eight rounds, with flops and clock gates left LVT. A round that
would take the worst hold slack of any scene below 0 ps is taken back, and
the swaps stop at an SLVT share of 30%. Its log reads

::

   ECO: 1030 cells to SLVT, 0 swaps taken back for hold, 8 inner sample ends below 125 ps, SLVT share 26.0%
   ECO: incremental routing not needed

The stage table, with sign-off's SS parasitics of the final layout
(``make stage-slack STAGE=finish``), before and after:

======  =============  =============  ============================================
Stage   Run 07 ps      Run 10 ps      Worst endpoint in run 10
======  =============  =============  ============================================
in      239.2          239.2          ``u_input.s1_valid_q``
S2      188.3          188.3          ``u_lane2.u_window.s2_taps_q[92]``
S3       93.8          125.4          ``u_lane1.g_interp[0].u_farrow.s3_c1_q[13]``
S4      113.9          123.6          ``u_lane3.g_interp[1].u_farrow.s4_h1_part_q[19]``
S5      114.1          129.0          ``u_lane2.g_interp[3].u_farrow.s5_h1_q[14]``
S6      111.4          126.3          ``u_lane3.g_interp[0].u_farrow.s6_h2_part_q[19]``
S7      110.8          120.8          ``u_lane1.g_interp[0].u_farrow.s7_h2_q[15]``
S8      113.8          117.5          ``u_lane1.g_interp[2].u_farrow.s8_y_part_q[19]``
S9       96.5          125.1          ``u_lane0.g_interp[0].u_farrow.y_q[5]``
out     256.0          256.0          ``smp_out_data[94]``
spread  162.2          138.5
======  =============  =============  ============================================

``STAGE SLACK PASS``: the tightest stage is S8 at 117.5 ps and the output
stage lies 138.5 ps above it. Eight endpoints stay below the ECO's 125 ps
aim because their worst paths have no LVT cell left to swap.

3 Sign-off
==========

``signoff run signoff/parakou_jc.toml -j 12`` took 19.4 minutes and gave

::

   SIGNOFF PASS parakou_jc: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

with the ``record`` check passing all 20 items against run 07. The table
compares the two.

============================  =====================  =====================
Figure                        Run 07 (fde923f)       Run 10 (0a644b9)
============================  =====================  =====================
setup slack at SS             +76.7 ps               +76.7 ps
hold slack at FF              +6.0 ps                +6.0 ps
placed cells                  61,101                 61,101
SLVT share                    24.3%                  26.0%
cell area                     8,965.6 um2            8,965.6 um2
power on the workload         61.9 mW                62.0 mW
leakage at TT                 -                      0.71 mW
static IR drop                0.41%                  0.41%
stage slack spread            162.2 ps               138.5 ps
============================  =====================  =====================

The worst setup path of the clock lies outside the sample pipeline, so the
swaps leave it and hold where they were. The SLVT and broadcast load
scripts pass (26.0% and 20 loads at most). The scan shift, four-state
reset and clock tree scripts were not run on this layout, whose clock
tree and chains equal run 07's.
