.. ----------------------------------------------------------------------------
.. 13-release.rst  Release 1.0, make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
Run 13: release 1.0, make signoff, clean checkout
=================================================

A fresh clone of commit 50ced18, with an empty build folder and an
environment that named only the search path, a temporary home and the kit
folders, ran ``make signoff`` with 12 threads. It rebuilt every stage to
GDS, the ECO and its sign-off extraction included, in 401 s, ran the
sign-off command in 19 minutes, then the project's scripts and the
hand-off views, 29 minutes in all. The summary was

::

   flow                401 s  pass
   signoff-run        1157 s  pass
   stage-slack           8 s  pass
   broadcast-loads       9 s  pass
   vt-share              8 s  pass
   check-floorplan       6 s  pass
   scan-shift           67 s  pass
   reset-xcheck         11 s  pass
   bench-runs           10 s  pass
   clock-tree           11 s  pass
   handoff              40 s  pass
   test-handoff         13 s  pass
   total              1741 s
   signoff: 12 passed, 0 failed

and the sign-off verdict

::

   SIGNOFF PASS parakou_jc: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The ``lock`` check had nothing to compare, because the clone stood
outside the folder that holds the locked files, so it is not applicable
there; it passed in run 12 on the same limits file. The ``goals`` check
held the die area to the frozen 21,170 um2, and ``record`` passed all 20
of its items against the figures of run 12. The final DEF has the same
checksum as run 12's, so the flow repeats exactly at a fixed thread count.
Nothing failed and nothing was left unchecked beyond the checks that the
verdict calls not applicable.

1 Stage slack table
===================

The per-stage slack of the sample pipeline, from ``make stage-slack
STAGE=finish`` with the sign-off run's SS parasitics of the final layout
(``build/signoff/parakou_jc/parasitics/SS.spef``), reads

::

   stage    slack ps endpoints    above ps  worst endpoint
   in          233.9       129       122.2  u_input.s1_data_q[106]$_DFF_P_/D
   S2          206.5       660        94.8  u_lane2.u_window.s2_taps_q[88]$_DFF_P_/D
   S3          125.0       996        13.3  u_lane1.g_interp[0].u_farrow.s3_c3_q[14]$_DFF_P_/D
   S4          116.0      1140         4.3  u_lane0.g_interp[1].u_farrow.s4_h1_part_q[19]$_DFF_P_/D
   S5          126.5       836        14.8  u_lane0.g_interp[2].u_farrow.s5_h1_q[14]$_DFF_P_/D
   S6          125.2       916        13.5  u_lane1.g_interp[2].u_farrow.s6_h2_part_q[19]$_DFF_P_/D
   S7          119.3       612         7.6  u_lane1.g_interp[0].u_farrow.s7_h2_q[15]$_DFF_P_/D
   S8          111.7       708         0.0  u_lane1.g_interp[2].u_farrow.s8_y_part_q[19]$_DFF_P_/D
   S9          116.0       132         4.3  u_lane2.g_interp[0].u_farrow.y_q[6]$_DFF_P_/D
   out         245.5       129       133.8  smp_out_data[106]
   STAGE SLACK PASS

Every stage meets timing, and no stage has more than 133.8 ps more slack
than the tightest, against the 150 ps allowed.

2 Broadcast loads
=================

The broadcast load count (``make broadcast-loads STAGE=finish``) follows
each register of the phase and estimate broadcast through buffers and
inverters on the final netlist. An excerpt of its report:

::

   register group                                        bits most loads
   u_lane*.g_interp[*].u_farrow.s3_mu_q                   144         13
   u_lane*.g_interp[*].u_farrow.s7_upper_copy_q            80         11
   u_lane*.u_window.s2_mu_q                               144          3
   u_phase.estimate_q                                      32         13
   u_phase.phase_copy_q                                   272         19
   u_phase.ramp_step_q                                     32         15
   u_phase.u5_unit_copy_q                                 161         20
   ...
   u_phase.u5_unit_copy_q[1][22]$_DFF_P_                               20
   registers 2466, over 24 loads 0
   BROADCAST LOADS PASS

No register of the 2,466 drives more than 20 loads, against the 24
allowed.

3 Figures against run 07
========================

============================  =====================  =====================
Figure                        Run 07 (fde923f)       Run 13 (50ced18)
============================  =====================  =====================
setup slack at SS             +76.7 ps               +87.7 ps
hold slack at FF              +6.0 ps                +6.7 ps
placed cells                  61,101                 59,971
cell area                     8,965.6 um2            8,861.6 um2
SLVT share                    24.3%                  27.1%
power on the workload         61.9 mW                61.8 mW
static IR drop                0.41%                  0.41%
clock insertion at SS         159 to 255 ps          159 to 254 ps
clock skew, port skew         40.7, 19.2 ps          39.1, 18.6 ps
stage slack spread            162.2 ps               133.8 ps
broadcast loads, most         20                     20
DRC, router markers           0, 0                   0, 0
============================  =====================  =====================

The hand-off views were built from this run's final database and read
back, and both timing models passed the budget check (824 ports at SS and
FF).
