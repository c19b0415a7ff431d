.. ----------------------------------------------------------------------------
.. 07-balanced-signoff.rst  Slack kept through layout, second sign-off
.. ----------------------------------------------------------------------------

=============================================
Run 07: slack kept through layout, sign-off
=============================================

Run 06 left the per-stage spread at 261 ps, and the trials recorded there
showed where the slack went. A synthesis margin builds faster inner
stages, but the placer resized them back for area, and setup repair after
the tree gave away every picosecond above its margin. Commit fde923f
applies all three remedies together:

* ``constraints/synthesis.sdc`` gives synthesis alone 150 ps of extra
  setup uncertainty on ``clk``
* global placement runs with ``-keep_resize_below_overflow 0``, so the
  netlist stays as synthesized
* setup repair after the tree aims at a margin of 130 ps

The rebuild took 4.5 minutes on 12 threads, and ``signoff run
signoff/parakou_jc.toml -j 12 --record`` gave

::

   SIGNOFF PASS parakou_jc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The table compares the two sign-off runs.

============================  =====================  =====================
Figure                        Run 06 (a833f01)       Run 07 (fde923f)
============================  =====================  =====================
setup slack at SS             +21.4 ps               +76.7 ps
hold slack at FF              +5.2 ps                +6.0 ps
synthesized, placed cells     49,110, 56,176         53,326, 61,101
core                          172.53 x 115.02 um     174.96 x 116.64 um
utilization, start and final  54.17%, 57.0%          54.15%, 58.1%
SLVT share                    16.4%                  24.3%
power on the workload         60.3 mW                61.9 mW
static IR drop                0.35%                  0.41%
clock latency at SS, max      235.5 ps               255.2 ps
clock skew, port skew         31.0, 15.8 ps          40.7, 19.2 ps
stage slack spread            260.8 ps               162.2 ps
============================  =====================  =====================

The routed stage table, with sign-off's SS parasitics, reads as follows.
The output stage ends 12 ps beyond the limit.

=====  ========  ==========  ===============================================
Stage  Slack ps  Above ps    Worst endpoint
=====  ========  ==========  ===============================================
in     239.2     145.4       ``u_input.s1_valid_q``
S2     188.3      94.5       ``u_lane2.u_window.s2_taps_q[92]``
S3      93.8       0.0       ``u_lane2.g_interp[2].u_farrow.s3_c3_q[14]``
S4     113.9      20.1       ``s4_h1_part_q[19]``
S5     114.1      20.3       ``s5_h1_q[14]``
S6     111.4      17.6       ``s6_h2_part_q[19]``
S7     110.8      17.0       ``s7_h2_q[15]``
S8     113.8      20.0       ``s8_y_part_q[19]``
S9      96.5       2.7       ``y_q[6]``
out    256.0     162.2       ``smp_out_data[94]``
=====  ========  ==========  ===============================================

1 Margin scatter
================

Synthesis margins of 140, 160 and 200 ps were built the same way, each to
GDS, and timed with sign-off's extraction (200 ps with the flow's own
estimate). The result does not follow the margin: the tool aims the whole
clock at its worst path, so small changes move every stage.

======  ===============  ==========  =====
Margin  Inner stages ps  Spread ps   SLVT
======  ===============  ==========  =====
140     63 to 121        198.3       -
150     94 to 114        162.2       24.3%
160     34 to 78         240.9       -
200     68 to 110        193.7       27.5%
======  ===============  ==========  =====

2 Project checks
================

On the run-07 layout the scan shift (16 chains, 4,096 bits each), the
four-state reset check (RTL and final netlist), the clock tree (``clk``
159.2 to 255.2 ps, latest arrival 276.3 ps, within 350), the floorplan
check (start utilization 54.15%), the broadcast loads (20 at most) and
the SLVT share (24.3%) pass. The stage spread stays open in
``signoff/pending`` with 162.2 ps, its best figure so far.
