.. ----------------------------------------------------------------------------
.. 20-grade-repair-margin.rst  Grade with a repair margin of 70 ps
.. ----------------------------------------------------------------------------

==========================================
Run 20: a repair margin of 70 ps
==========================================

Run 20 repeated run 19 with the repair margin raised from 40 to 70 ps and
the ECO's stage target from 35 to 45 ps (commit 804510a, 8 threads), to
keep the stage spread in hand. It was judged on the ECO's own report,
which times the layout on sign-off's extraction of the routed DEF, and no
sign-off run was made.

1 Results
=========

The table compares the two runs. Figures up to detailed routing are the
flow's own, the last rows the ECO's on sign-off parasitics.

========================  ===========  ===========
Figure                    Run 19       Run 20
========================  ===========  ===========
clock tree WNS            -15.2 ps     -9.2 ps
global route WNS          -4.1 ps      -4.4 ps
detailed route WNS        -2.1 ps      +0.8 ps
detailed route hold, FF   +6.3 ps      +3.4 ps
SLVT before the ECO       23.1%        19.8%
ECO swaps                 1,084        1,652
SLVT after the ECO        25.0%        22.7%
worst inner stage         27.4 ps      14.7 ps
window select (S2)        179.8 ps     177.3 ps
stage spread              152.4 ps     162.6 ps
========================  ===========  ===========

The ECO's table after the swaps was

::

   in      174.2    129  u_input.s1_data_q[77]$_DFF_P_/D
   S2      177.3    660  u_lane2.u_window.s2_taps_q[35]$_DFF_P_/D
   S3       45.5    996  ...
   S6       14.7    916  u_lane3.g_interp[1].u_farrow.s6_h2_part_q[19]$_DFF_P_/D
   S7       25.6    612  u_lane1.g_interp[0].u_farrow.s7_h2_q[15]$_DFF_P_/D
   S9       29.9    132  u_lane1.g_interp[1].u_farrow.y_q[4]$_DFF_P_/D
   out     155.8    129  smp_out_valid

2 Diagnosis
===========

The wider margin moved the result by no more than the difference between
two placements. Twenty inner ends stayed below 45 ps after the swaps. Their
worst paths start at loaded SDFHx1 flops (``s5_h1_q``, ``s6_mu_q``,
``s8_mu_lower_q``), whose clock-to-output alone is about 84 ps, and run
through full adders that are all SLVT already, so no swap can lift them.
The clock skew between launch and capture on those paths is 13 ps at most
at SS. The window select keeps 177 ps because its ends take the neighbour
samples straight from the edge ports through two gates.

3 Fix
=====

Run 21 goes back to the repair margin of 40 ps, keeps the stage target of
45 ps, and lets the ECO stage repair (sizing, buffering) every end below
45 ps on the sign-off parasitics, with incremental routing.
