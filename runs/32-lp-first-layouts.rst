.. ----------------------------------------------------------------------------
.. 32-lp-first-layouts.rst  First layouts of the low-power revision
.. ----------------------------------------------------------------------------

===============================================
Run 32: first layouts of the low-power revision
===============================================

Run 32 covers the first three layouts of ``parakou_jc_lp`` and the trials
of the clock tree made on their placements, all at 8 threads in
``build/lp``. They decided the synthesis margins, how the early input
registers are clocked, and the clock tree's cluster size. None reached a
whole sign-off run. The settings of each layout were those of commit
be74314 with the changes named below, most of which were committed in
1deb126.

1 Synthesis margins
===================

The first layout (commit be74314) synthesized every ``clk`` path with 60 ps
over the sign-off uncertainty, and the inner sample stages S2 to S9 with
130 ps, in RVT, LVT and SLVT. After the clock tree and repair at +30 ps
(+105 ps on the inner stages) the worst path missed by 21.6 ps:

::

   Startpoint: u_phase.u2_prop_shift_copy_q[2][0]$_DFF_P_
   Endpoint:   u_phase.estimate_q[19]$_DFF_P_
   ...         27 cells, all SLVT after repair
               -21.6   slack (VIOLATED)

The recursion's commit fan-out and the detector's products are deep, and
synthesis had left them 183 ps short at its own estimate against 96 ps for
release 1.0. The second layout gave ``u_phase`` and ``u_ted`` 1.1's margin
of 150 ps, and the path then met +9.5 ps after global routing. Its other
failure, 18.9 ps on ``scan_en`` into the ``ring_clk`` registers under the
crossing bound, came from timing ``func`` with ``scan_en`` free. Sign-off
holds it low in ``func``, and the grade's settings already did, so the
revision does too.

2 Early input registers
=======================

The input registers that capture ``west_in``, ``east_in``, ``err_in`` and
``csum_in`` and drive no output are 522 flops (S1 and every output register
stay at the mean). Four ways of clocking them ahead of the mean were tried
on one placement each.

==========================================  ==================================  ==========================
Way                                         What was seen at SS                 Verdict
==========================================  ==================================  ==========================
pin latency of -32 ps, built as skew        early -32 to -19 ps, but the mean   mean 265.0 ps against
by the tree builder                         moved 21 ps later                   243.6 for 1.1, dropped
branch buffer on the ancestor nearest the   19 buffers on the output of the     up to +202 ps, dropped
target                                      ICGx1 of a lane's S2 gate
registers moved onto the net above their    other leaves of that net slowed,    port skew 70.3 ps,
leaf                                        ``u_ted.psum_data_q`` +70 ps        dropped
branch buffer two levels up, taken back     119 of 522 registers 9 to 39 ps     kept
where it slows its feed by over 3 ps        early, port skew 33.3 ps
==========================================  ==================================  ==========================

Most of the early registers sit behind the S2 clock gates of the lanes,
whose gated nets are driven by an ICGx1 and one buffer, so few branches can
gain a level there without slowing the rest of the gated tree. The kept
way leaves 403 registers at the mean.

3 Clock tree
============

Each tree was built on the placement of the third layout and priced by
the flow's own power report at SS with its default activity, which is
good for comparison only. The mean is the latency that the flow's
``mean_clock_arrival`` gives right after the tree.

====  =================================  ===========  =========  ========
Tree  Buffers, sinks per cluster, span   Clock power  Mean       Tree
                                         mW (SS)      ps         buffers
====  =================================  ===========  =========  ========
B     x4 to x16f, 24, 20 um (1.1)        3.61         246.8      703
A     as B, x4 and x6f at the leaves     3.85         231.4      866
C     x4, x6f and x8 only, 24, 20 um     3.86         260.4      859
D     x4 to x16f, 32, 20 um              3.52         222.8      684
E     x4 to x16f, 40, 30 um              3.39         228.6      536
F     x4 to x16f, 48, 40 um              3.40         220.3      493
G     x4 to x16f, 40, 40 um              3.36         224.8      515
====  =================================  ===========  =========  ========

Smaller buffers added cells and power, while larger clusters cut both.
Tree G was taken. It is earlier than 1.1's, so the flow adds BUFx4 delay
buffers at the ``clk`` pin while each brings the mean nearer 243.6 ps.

4 Third layout
==============

The third layout ran to GDS with tree C, the smallest drives free and a
power recovery step after setup repair and in the ECO. Its cell area was
8,435.5 um2 and its inner stages 99.9 to 126.1 ps after the ECO, with
``in`` at 237.1 and ``out`` at 225.8 ps. Its sign-off run was stopped:
``make hold-buffers BUILD=build/lp``, called without the level's other
variables, remade ``build/lp`` from release 1.0's sources while the run read
it. Checks on the revision are since called with the level's variables or
on copies.
