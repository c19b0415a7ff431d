.. ----------------------------------------------------------------------------
.. 22-grade-launch-flops.rst  Launch flops of the inner stages sized up
.. ----------------------------------------------------------------------------

=================================================
Runs 22 and 23: launch flops of the inner stages
=================================================

Runs 22 and 23 added a step to the ECO stage: the flop that launches the
worst path into each inner end still below the stage target of 45 ps is
sized up to SDFHx4, inside the incremental routing block, and taken back
where the size costs hold (``eco_launch_master`` in the grade's settings).
Everything up to detailed routing equalled runs 19 and 21. Each run was
timed with sign-off's ``slack`` check on the final DEF and the stage table
on that check's SS parasitics, 8 threads.

1 Run 22, one pass
==================

Run 22 (commit da1dbcb) went over the ends once and sized 16 flops. S9
rose from 27.3 to 36.2 ps, but S6 and S7 kept 32.3 and 28.5 ps: once
``s6_mu_q[3]`` was sized, ``s6_mu_q[2]`` of the same bus led the path into
the same end. The spread was 148.8 ps.

2 Run 23, in rounds
===================

Run 23 (commit 656e85f) takes the worst path of each end again in each
round, until no end below the target starts at a flop that can be sized.
It sized 48 flops in all and left no inner end below 45 ps on the ECO's
parasitics. The incremental routing ended with no violation.

::

   PASS  slack        36 of 36 items passed, 253 s
   figures: period_ns=0.793 setup_slack_ns=0.005235 hold_slack_ns=0.006578

   stage    slack ps endpoints    above ps
   in          171.3       129       126.3
   S2          177.3       660       132.3
   S3           45.0       996         0.0
   S4           46.4      1140         1.4
   S5           45.5       836         0.5
   S6           46.2       916         1.2
   S7           45.5       612         0.5
   S8           48.1       708         3.1
   S9           45.2       132         0.2
   out         153.7       129       108.7
   STAGE SLACK PASS

The table compares the stage figures of the runs on sign-off parasitics.

=====================  ========  ========  ========
Figure                 Run 19    Run 22    Run 23
=====================  ========  ========  ========
flops sized up         0         16        48
tightest inner stage   27.4 ps   28.5 ps   45.0 ps
window select (S2)     177.3 ps  177.3 ps  177.3 ps
stage spread           149.9 ps  148.8 ps  132.3 ps
setup WNS              +5.2 ps   +5.2 ps   +5.2 ps
hold WNS, FF           +6.6 ps   +6.6 ps   +6.6 ps
SLVT share             25.0%     25.7%     25.7%
cell area              8,651 um2 8,651 um2 8,655 um2
=====================  ========  ========  ========

The worst setup path is still the estimate update in ``u_phase``
(``u2_prop_shift_copy_q[3][0]`` to ``estimate_copy_q[9]``), which the ECO
does not touch. The 48 larger flops add 4 um2 of cell area.
