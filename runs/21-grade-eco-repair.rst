.. ----------------------------------------------------------------------------
.. 21-grade-eco-repair.rst  Grade with repair in the ECO stage
.. ----------------------------------------------------------------------------

=============================================
Run 21: repair on sign-off parasitics
=============================================

Run 21 went back to the settings of run 19 (repair margin 40 ps), kept the
ECO's stage target of 45 ps, and let the ECO stage repair every end below
45 ps on sign-off's extraction of the routed layout, with incremental
routing (commit dfa6ff7, 8 threads). It was judged on the ECO's reports.

1 What was seen
===============

The layout up to detailed routing equalled run 19's. The swaps moved 1,480
cells to SLVT and left 18 inner ends below 45 ps. Repair then found 357
ends below its margin and stopped after one round:

::

   Iter | Removed | Resized | Inserted | ... |  WNS  |   TNS   | Viol
      0 |       0 |       0 |        0 | ... | 5.214 | -7909.0 |  357
     1c |       0 |      24 |        0 | ... | 5.805 | -7160.4 |  356
    final |     0 |      24 |        0 | ... | 5.805 |     0.0 |    0
   [INFO RSZ-0051] Resized 24 instances: 3 up, 0 up match, 15 down, 6 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The repair weighs area against slack and found no step worth its area
past the first. The stage table after the ECO was

::

   in      173.8  S3   45.0  S5   45.5  S7   27.4  S9   27.3
   S2      179.8  S4   41.5  S6   30.9  S8   48.0  out 148.4

for a spread of 152.5 ps on the ECO's parasitics, no better than run 19.
The incremental routing ended with no violation. The final layout holds
57,863 cells at an SLVT share of 25.7%.

2 Fix
=====

The ends left start at ``s5_h1_q``, ``s6_mu_q`` and ``s8_mu_lower_q`` flops
(SDFHx1 and SDFHx2 with 5 to 9 loads, 84 to 93 ps from clock to output).
Run 22 sizes the flop that launches the worst path into each end left
below the target up to SDFHx4, inside the ECO's incremental routing block,
and takes a size back where it costs hold. The ECO's repair margin goes
back to 0.
