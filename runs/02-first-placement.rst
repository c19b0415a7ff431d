.. ----------------------------------------------------------------------------
.. 02-first-placement.rst  First placement at 9 bits
.. ----------------------------------------------------------------------------

===================================
Run 02: first placement at 9 bits
===================================

Commit 0c82fcf (9-bit phase, 16 copies) was taken through synthesis,
floorplan, power grid, scan swap, global placement, chain stitching and
detailed placement with 8 threads. Timing is at SS in ``func`` with scan
flops, clock gates, 5% derates and 27 ps of setup uncertainty, on the
placement estimate of the wires with ideal clocks.

============================  ===============================
Figure                        Value
============================  ===============================
synthesized cells, registers  49,538, 8,837
placed cells                  51,221 (plus 2,383 taps)
core, die                     172.53 x 115.02 um, 175.77 x 117.18 um
starting utilization          54.17% on the placed layout
WNS, TNS at SS                +9.9 ps, 0
placement overflow            0.0995
scan                          16 chains of 551 or 552 flops, 3 lockup latches
SLVT share                    25.4%
============================  ===============================

1 Stage slack
=============

``scripts/stage_slack.tcl`` gave the table below. Every stage meets
timing, but the port stages keep their external budgets' remainder while
synthesis trimmed the inner stages to within 30 ps of zero, so the spread
is 360 ps against the 150 ps allowed.

=====  ========  ==========================================
Stage  Slack ps  Worst endpoint
=====  ========  ==========================================
in     369.4     ``u_input.s1_valid_q``
S2     317.2     ``u_lane2.u_window.s2_taps_q[57]``
S3       9.9     ``u_lane3.g_interp[2].u_farrow.s3_c1_q[14]``
S4      25.9     ``s4_h1_part_q[18]``
S5      21.5     ``s5_h1_q[14]``
S6      25.0     ``s6_h2_part_q[19]``
S7      23.6     ``s7_h2_q[15]``
S8      25.4     ``s8_y_part_q[19]``
S9      29.8     ``y_q[4]``
out    217.8     ``smp_out_data[95]``
=====  ========  ==========================================

2 Broadcast loads
=================

``scripts/broadcast_loads.py`` counted 2,374 register bits of the phase
and estimate broadcast. Two exceeded 24 loads:

* ``u_phase.estimate_q[31]``, 31 loads, through sign extension into the
  four parallel sums of the estimate update
* ``u_phase.u5_unit_copy_q[2][22]``, 27 loads, through sign extension into
  112 *u*

Commit 35f5c98 added a second estimate register for the limit sums and
compares and a fourth step copy for one of the two terms of 112 *u*. The
lane phase copies drive 19 loads at most and the per-stage phase copies
13.

3 Open
======

The stage spread is open (run 03). The count of the broadcast registers
after the fix is taken on the next layout.
