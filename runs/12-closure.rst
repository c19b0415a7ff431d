.. ----------------------------------------------------------------------------
.. 12-closure.rst  Restitched chains and the stage ECO together
.. ----------------------------------------------------------------------------

==================================================
Run 12: restitched chains and the ECO, sign-off
==================================================

Run 12 is the first layout with every closure change: the frozen outline,
the scan chains restitched by clock leaf after the tree (run 11), and the
threshold-voltage ECO on the inner sample stages (run 10). It was built
with ``make THREADS=12`` on commit 11efcf2 and signed off with ``signoff
run signoff/parakou_jc.toml -j 12 --record``, which wrote the figures of
``runs/signoff.csv``.

The first build stopped in the ECO, which tried to swap a port buffer
that the flow keeps dont-touch and that the new chain order had put on a
sample path (``ODB-0368``). The ECO now leaves dont-touch cells alone, and
the second build ran through. Its log reads

::

   ECO: 1075 cells to SLVT, 0 swaps taken back for hold, 21 inner sample ends below 125 ps, SLVT share 27.1%
   ECO: incremental routing not needed

and the sign-off verdict was

::

   SIGNOFF PASS parakou_jc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

1 Stage table
=============

The routed stage table with sign-off's SS parasitics
(``make stage-slack STAGE=finish SPEF=build/signoff/parakou_jc/parasitics/SS.spef``)
reads as follows.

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

The spread is 133.8 ps. S8 stays under the 115 ps aimed at: its worst
path is 22 cells deep, all of them already SLVT, with a chain of eleven
full adders, and the 5% derates on the two parts of the tree below the
root cost it 27 ps. The ECO leaves 21 such endpoints below 125 ps.

2 Figures
=========

The table compares run 12 with run 10, which had the ECO but the old
chain order.

============================  =====================  =====================
Figure                        Run 10 (0a644b9)       Run 12 (11efcf2)
============================  =====================  =====================
setup slack at SS             +76.7 ps               +87.7 ps
hold slack at FF, SS          +6.0, +19.5 ps         +6.7, +21.3 ps
placed cells                  61,101                 59,971
hold buffers                  4,203                  2,968
cell area                     8,965.6 um2            8,861.6 um2
final utilization             58.1%                  57.6%
SLVT share                    26.0%                  27.1%
power on the workload         62.0 mW                61.8 mW
static IR drop                0.41%                  0.41%
clock latency at SS, max      249.8 ps               249.5 ps
clock skew, port skew         40.7, 19.2 ps          39.1, 18.6 ps
stage slack spread            138.5 ps               133.8 ps
broadcast loads, most         20                     20
mutants caught                93%                    97%
============================  =====================  =====================

3 Project scripts
=================

On this layout the stage slack, broadcast load (none over 24), SLVT share
(27.1%), floorplan (start utilization 54.15%, 16 chains of 559 or 560
flops), scan shift (16 chains, 4,096 bits each), four-state reset (RTL and
final netlist), bench runs (19 runs), hold buffer (2,968 in 6 classes) and
clock tree (``clk`` 159.2 to 254.4 ps, latest arrival 275.5 ps) scripts
pass, and ``make handoff test-handoff`` builds and reads back every view,
with both timing models inside the port budgets. None failed.
