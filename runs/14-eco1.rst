.. ----------------------------------------------------------------------------
.. 14-eco1.rst  ECO 1, status bits on the release 1.0 database
.. ----------------------------------------------------------------------------

=========================================
Run 14: ECO 1 on the release 1.0 database
=========================================

Run 14 built ECO 1 (ECO 1 plan) on the routed 1.0 database of run 13 and
signed it off as ``parakou_jc_eco1``. The patched RTL was synthesized with
the 1.0 script at 12 threads, the cone script compared its netlist with the
1.0 final netlist, and ``eco/eco1.tcl`` applied the patch to
``build/finish``. The layout step took 30 s. The sign-off run (``signoff
run signoff/parakou_jc_eco1.toml --record``, 21 minutes, on the scripts of
commit b58dc15 and the testbench of commit 8cce530) wrote the figures of
``signoff.csv`` for ``parakou_jc_eco1``.

1 Cones
=======

The first synthesis of the patch, before review finding E8, copied 47
cells. The final patch, in which the snapshot takes the events of its own
cycle, gave this cone report:

::

   cells copied           28
   nets taken over         7
   cone inputs            32
   new flops               3
   data pins rewired       2
   cells removed           2

Of the cone nets, 7 answered the shared stimulus exactly as a 1.0 net did
and were taken from that net, among them the anti-windup hold of U3, so
the integral shifter was not copied. A plain copy of the cones back to
registers held 426 cells, most of them a second shifter whose loads would
have fallen on the U2 shift copies. The two tie cells that held snapshot
bits 49 and 50 at zero were the only cells left without loads.

2 Placement and routing
=======================

The first layout run stopped in legalization:

::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  u_config.hold_seen_q$_DFF_P_
   [INFO DPL-0035]  u_config.limit_seen_q$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

With every 1.0 cell locked, the legalizer only had the gaps left by the
fillers removed under each new cell's window, and the flops did not fit
in them beside the 1.0 cells of those rows. The script now puts each new
cell itself on the nearest run of filler sites wide enough for it, in its
row or up to 8 rows away, and removes only the fillers under it, so that
no legalization runs. 148 fillers gave way. Incremental global routing and
detailed routing then routed the 76 touched nets with no marker after the
first pass:

::

   ECO: 31 cells added, 2 removed, 76 nets to route
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

3 Sign-off
==========

The verdict was

::

   SIGNOFF PASS parakou_jc_eco1: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

with the frozen check and the ECO's goals

::

   cells_moved 0 (at most 0)
   cells_resized 0 (at most 0)
   cells_removed 2 (at most 2)
   cells_added 31 (at most 40)
   nets_rerouted 81 (at most 100)

The router moved 5 nets beside the 76 that the script touched. The
equivalence check proved the layout against the patched netlist, so the 7
nets taken over from 1.0 are proved, not only simulated. The ``rtl`` check
left 2,472 of 28,872 points to random runs, as in 1.0.

The table compares the figures with run 13.

=============================  =================  =================
Figure                         Run 13 (1.0)       Run 14 (1.1)
=============================  =================  =================
setup slack at SS              +87.7 ps           +87.6 ps
hold slack at FF               +6.7 ps            +4.2 ps
hold slack at SS               +21.3 ps           +21.2 ps
placed cells                   59,971             60,000
cell area                      8,861.6 um2        8,865.4 um2
power on the workload          61.76 mW           61.77 mW
static IR drop                 0.41%              0.41%
wire length                    224,149 um         224,530 um
clock skew, port skew          39.1, 18.6 ps      39.3, 18.8 ps
stage slack spread             133.8 ps           133.8 ps
tightest stage                 S8, 111.7 ps       S8, 111.7 ps
broadcast loads, most          20                 20
SLVT share                     27.1%              27.1%
DRC, router markers            0, 0               0, 0
=============================  =================  =================

The stage slack table on the sign-off parasitics differed from run 13's by
at most 0.1 ps in any stage.

4 Hold on a new scan link
=========================

The worst hold path at FF was a new scan link:

::

   Startpoint: u_config.limit_seen_q$_DFF_P_
   Endpoint: u_delay_line.cycle_q[3]$_DFF_P_
      0.1237 ^ clkbuf_leaf_73_clk/Y (BUFx4_ASAP7_75t_L)
      0.1652 v u_delay_line.cycle_q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      0.1538 ^ clkbuf_leaf_52_clk/Y (BUFx4_ASAP7_75t_L)
      0.0042   slack (MET)

The new flop hung on leaf 73, the leaf of the nearest free-``clk`` flop,
and no chain of the fewest flops had two neighbors on that leaf, so it
followed ``cycle_q[1]`` on leaf 52 and fed ``cycle_q[3]`` there, 30 ps
later on another branch. The link met hold, but by less than the 6.7 ps of
1.0. The script now places a new flop between two chain neighbors of one
leaf and hangs it on that leaf (ECO 1 plan, section 3.2), which put
``limit_seen_q`` on leaf 52 between the same two flops. On the flow's own
extraction the hold slack at FF returned from 5.5 to 6.6 ps, the 1.0
value, and a sign-off check of that layout (``--only slack,frozen``) gave
+6.1 ps at FF, on ``hold_seen_q`` to ``sel_prev_q[1]``, a link inside one
leaf, with 83 nets rerouted. Run 15 signs that layout off in full.
