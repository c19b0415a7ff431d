.. ----------------------------------------------------------------------------
.. 06-first-signoff.rst  First whole sign-off run on the routed slice
.. ----------------------------------------------------------------------------

=====================================
Run 06: first whole sign-off
=====================================

Commit a833f01 was rebuilt with ``make all`` (12 threads, 3 minutes 16
seconds from the floorplan, synthesis being current) and judged by
``signoff run signoff/parakou_jc.toml -j 12 --record`` in 19.6 minutes.
The verdict was

::

   SIGNOFF PASS parakou_jc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The table gives the main figures of the report.

===============================  =========================================
Figure                           Value
===============================  =========================================
setup slack, func                SS +21.4 ps, TT +220.0 ps, FF +271.6 ps
hold slack, func and shift       SS +12.7 ps, TT +9.6 ps, FF +5.2 ps
mean clock arrival at SS         ``clk`` 223.1 ps, ``ring_clk`` 225.1 ps
clock skew, port skew            31.0 ps, 15.8 ps
clock-pin slew at TT             35.3 ps
synthesized, placed cells        49,110, 56,176
registers                        8,961
cell area, core, die             8,425 um2, 19,844 um2, 20,597 um2
utilization (final)              57.0%
wire length                      222,327 um on M2 to M7
power, workload at TT            60.3 mW (SRAMs 20.7 mW, clock 5.9 mW)
static IR drop                   0.35% (2.48 mV), fed over the M9 pins
router violations, DRC           0, 0 (60,994 stock markers not judged)
coverage                         100% of lines and branches
mutants caught                   93.3% of all, 100% of control
===============================  =========================================

Two notes of the report qualify these figures. Paths that touch the
SRAMs are estimates, because the macro has a typical view only, and its
power is the 2 mW per macro of the limits plus its Liberty figures. The
``rtl`` check proved 26,407 of 28,864 compare points and rests on 20,000
random cycles for the other 2,457, the coefficient registers of S3, whose
constant multiplications synthesis restructured.

1 Project checks
================

The project's own scripts ran on the same layout. The table gives their
results, with the SS parasitics of the sign-off run where they time.

=========================  ======  =========================================
Script                     Result  Figure
=========================  ======  =========================================
scan shift, 16 chains      pass    4,096 bits through each, lengths and
                                   inversion as stitched
four-state reset           pass    RTL, stitched and final netlists
clock tree                 pass    ``clk`` 148.6 to 235.5 ps, latest arrival
                                   256.9 ps; ``ring_clk`` 216.4 to 227.3 ps
starting utilization       pass    54.17%, aspect 1.5, pins and chains as
                                   planned
SLVT share                 pass    16.4%
broadcast loads            pass    22 at most (``u_phase.u4_delta_q``)
stage slack                fail    spread 260.8 ps, limit 150 ps
=========================  ======  =========================================

The routed stage table reads as follows.

=====  ========  ===============================================
Stage  Slack ps  Worst endpoint
=====  ========  ===============================================
in     282.1     ``u_input.s1_data_q[45]``
S2     264.2     ``u_lane2.u_window.s2_taps_q[57]``
S3      21.3     ``u_lane1.g_interp[0].u_farrow.s3_c1_q[12]``
S4      25.7     ``s4_h1_part_q[18]``
S5      25.3     ``s5_h1_q[14]``
S6      27.9     ``s6_h2_part_q[19]``
S7      24.1     ``s7_h2_q[14]``
S8      27.1     ``s8_y_part_q[19]``
S9      25.5     ``y_q[0]``
out    189.1     ``smp_out_data[92]``
=====  ========  ===============================================

2 Stage spread, further attempts
================================

Two more attempts on the layout side followed run 04. With a 200 ps
synthesis margin the synthesized netlist held 34.7% SLVT, but timing-driven
placement resized it to 8.7%, and the inner stages ended at 21 to 39 ps
after routing. Keeping the placer from resizing (its
``-keep_resize_below_overflow 0``) kept 34.2% SLVT through placement, and
setup repair after the tree then gave the slack away again (14.2% SLVT,
inner stages 32 to 64 ps). A setup margin of 130 ps in every repair, on
the netlist of margin 0, left the inner stages at 19 to 32 ps (25.7%
SLVT), since sizing alone cannot rebuild the adders. The spread stays in
``signoff/pending``.
