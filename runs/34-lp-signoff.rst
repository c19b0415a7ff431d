.. ----------------------------------------------------------------------------
.. 34-lp-signoff.rst  Sign-off of the revision, hand-off arrival missed
.. ----------------------------------------------------------------------------

====================================================
Run 34: sign-off of the revision, clk arrival missed
====================================================

Run 34 laid out ``parakou_jc_lp`` on commit 1deb126 at 8 threads, the
settings of run 33 without its power recovery steps, and ran the whole
sign-off on its final DEF (sha256 9a6af0b4) with ``--record``, at 10
threads. A clean clone of the same commit, laid out beside it, gave the
same final DEF. The sign-off run took 1,219 s and ended

::

   PASS  routing      6 of 6 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS parakou_jc_lp: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record

The project's scripts then ran on that sign-off (``make signoff-lp
SIGNOFF_RUN=true``, which keeps the run's report). Stage slack, broadcast
loads, Vt share, the floorplan check and its bad-input test, scan shift,
the four-state reset, the bench runs and the clock tree passed. The
hand-off step failed twice.

1 Hand-off views
================

Reading the views back stopped on a warning of the kit's libraries:

::

   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x2_ASAP7_75t_R
   A to Y: the linked cell has no such group, so it is passed by.

The FF view of the RVT XOR2 and XNOR2 cells holds, besides the
conditional arcs that the SS view holds too, one arc from A to Y without a
condition. With both corners loaded the timer keeps the conditional arcs
and passes that one by. The check now allows this warning alone, and its
bad-input test shows that a like warning on another library still fails
it. The budget check then failed on the arrival that the top balances to:

::

   clk mean arrival against the reference, within 10.0 ps
     corner    mean ps  reference ps  difference ps
     ss          230.7         204.2          +26.5
     ff          134.7         125.4           +9.3
   FAIL  ss: clk mean arrival 230.7 ps is +26.5 ps from the reference 204.2 ps

The flow had aimed at the mean arrival with the constraints' driving cell,
243.6 ps at SS, as the 1.0 tree gives at the same step, and added one
BUFx4 at the ``clk`` pin to reach it. The sign-off run read 235.8 ps with
the driver, as for 1.1, but the models count from an ideal edge at the
pin. In 1.1 the driver's delay into the 12.2 fF of the pin made up 31.6
ps of the difference, and behind a BUFx4 the pin is a few femtofarads, so
that part fell to 5.1 ps. Timing the final database as the model step
does, with the run's SPEF and the constraints without the driving cell,
gave these means for other cells at the pin:

=====================  ==========  ==========
Cell at the ``clk``    SS ps       FF ps
pin
=====================  ==========  ==========
none                   179.6       106.1
BUFx4                  230.7       134.7
BUFx6f                 213.5       126.2
BUFx8                  219.1       130.0
BUFx12f                207.5       124.5
BUFx16f                209.1       125.7
BUFx24                 213.3       128.7
1.1 reference          204.2       125.4
=====================  ==========  ==========

The flow now puts one BUFx16f at the pin in place of the loop (run 35).

2 Figures
=========

Power, area and timing are those of run 33 within rounding, since only the
61 nets that run 33 left open were wired anew. ``make power-breakdown`` on
this run gave 57.877 mW in 25 groups. The stage slack table on the
sign-off's SS parasitics was

::

   in          232.0       129       130.5  u_input.s1_data_q[52]$_DFF_P_/D
   S2          218.6       660       117.1  u_lane3.u_window.s2_taps_q[122]$_DFF_P_/D
   S3          107.7       996         6.2  u_lane3.g_interp[2].u_farrow.s3_c1_q[14]$_DFF_P_/D
   S6          103.2       916         1.7  u_lane3.g_interp[1].u_farrow.s6_h2_part_q[19]$_DFF_P_/D
   S7          129.0       612        27.5  u_lane0.g_interp[1].u_farrow.s7_h2_q[8]$_DFF_P_/D
   S9          101.5       132         0.0  u_lane1.g_interp[2].u_farrow.y_q[6]$_DFF_P_/D
   out         225.2       129       123.7  smp_out_data[86]
   STAGE SLACK PASS

so ``out`` came out below ``in`` with the output registers at the mean,
and the spread was 130.5 ps.
