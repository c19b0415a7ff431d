.. ----------------------------------------------------------------------------
.. 11-hold-buffers.rst  Hold buffers by class, scan chains restitched
.. ----------------------------------------------------------------------------

===================================================
Run 11: hold buffers by class, chains restitched
===================================================

The routed layout of commit 3f4c037 carries 4,203 hold buffers among its
61,101 cells. Hold repair placed 3,195 of them after the clock tree and
1,008 at global route. ``make hold-buffers`` (``scripts/hold_buffers.py``)
follows each buffer chain through buffers and inverters to its driver and
loads, and sorts it into the classes of the table, which it gives for the
final netlist.

==================================  =======  ========
Class                               Buffers  Area um2
==================================  =======  ========
scan links                          1,560    125.3
port inputs                         1,478    128.1
functional register to register     915      69.4
SRAM input pins                     121      9.2
ring domain and between the clocks  129      11.0
anything else                       0        0.0
total                               4,203    343.0
==================================  =======  ========

1 Causes
========

The causes were read from the clock tree stage, with the timer after the
tree and before hold repair (the placement estimate of the wires), and
from the positions and clock leaves of the flops.

**Scan links.** The chains were stitched by position before the tree
existed, so a chain often passes between flops that hang on different
branches of it. The timer then takes the launch clock early and the
capture clock late on every buffer below the net that the two share, and
the common path credit covers only the part above. Distance plays no part
(the links average 1.5 um). The table sorts the 8,935 links by where the
two clock paths part.

===========================================  =====  ============  =======
Link                                         Links  With buffers  Buffers
===========================================  =====  ============  =======
both flops on one leaf                       5,985  0             0
leaves on one net (siblings)                 1,072  5             5
further apart in the tree                    1,878  1,298         1,555
===========================================  =====  ============  =======

A typical link at FF, from a flop under one clock gate to a flop under the
next, reads

::

   0.3  127.0 ^ u_lane0.g_interp[0].u_farrow.s6_mu_q[7]$_DFF_P_/CLK
  29.4  156.4 v u_lane0.g_interp[0].u_farrow.s6_mu_q[7]$_DFF_P_/QN
   1.0  153.6 ^ u_lane0.g_interp[0].u_farrow.s7_upper_copy_q[3]$_DFF_P_/CLK
  10.0  163.6   clock uncertainty
 -12.0  151.7   clock reconvergence pessimism
   5.8  157.5   library hold time
  -1.1   slack (VIOLATED)

The capture clock comes 27 ps after the launch clock, and the credit for
their common path returns 12 ps of it. The 29 ps of clock to output then
falls short of the rest, the 10 ps of uncertainty and the 6 ps hold time.

**Port inputs.** The inputs have a minimum delay of 0 from the mean clock
arrival. The timer counts it from a register's clock pin at its early
arrival, while the port register captures at its late arrival, and the
two paths share no credit. ``smp_in_data[0]`` read -20.9 ps at FF (a
reference at 132.9 ps, the capture at 150.1 ps, 12.4 ps of data path).
Before hold repair 338 of the 485 port endpoints with buffers were below
the 5 ps margin, and 249 of the 485 were worst at SS. The budget is the cause, and it
is not changed here.

**Functional.** The 904 endpoints are mostly transfers between per-stage
copies with little or no logic (``s3_c1_q`` to ``s4_c1_q`` to ``s5_c1_q``,
``s2_mu_q`` to ``s3_mu_q``, ``phase_copy_q`` to ``s2_mu_q``, ``u6_step_q``
to ``ramp_step_q``). In every one the two registers hang on different
branches of the tree, as on the scan links. 236 of the 915 buffers came at
global route.

**SRAM input pins.** All are on ``wd_in``, from ``staging_q`` and the lane
0 output registers. The SRAM's 50 ps hold time stands against the 60 ps
lead of its clock, which left +8.2 ps in a typical path before routing.

**Ring domain.** In ``shift`` the two clocks are timed together, and the
``ring_clk`` and ``clk`` trees share no net, so ``u_ring.shadow_q`` to
``u_config.pending_q`` gets no common path credit at all (-8.4 ps at FF).

2 Fix
=====

Scan links were the largest class, and their order is free.
``flow/scan_restitch.tcl``, which ``flow/cts.tcl`` sources once the SRAM
clocks hang on the tree, stitches the 16 chains again. Each strip takes
whole leaves west to east, and each chain joins its leaf fragments as a
short open path between the south corners of its strip, with a toll of
20 um wherever the net above the leaf changes. The ``ring_clk`` flops and
their lockup latch come first, the chains stay within one flop of each
other, and no synchronizer stage is on a chain. The new list is
``build/cts/chains.txt``, which the floorplan check and the scan shift
simulation of the later stages read. No margin, budget or data path was
changed.

The first version took the leaves of one net as a block and walked each
leaf to its nearest flop. It left 84 buffers on scan links, but its scan
wire grew from 13.6 to 17.5 mm with 253 links over 10 um, and the longest
links loaded functional outputs, such as ``u2_prop_shift_copy_q[0][4]``,
whose estimate paths lost 86 ps before repair. Setup at SS then ended at
+67.7 ps, the stage spread at 191.2 ps and the SLVT share at 28.1%. The
version that landed bounds a parent to 20 um, shortens the path and leaves
each leaf toward the next, which keeps the scan wire at 14.0 mm, the
longest link at 40 um and the end wires to the scan pins at 1,671 um
(1,661 before), all measured on the positions after the tree.

3 Results
=========

Both layouts were built at 4 threads (the old flow gave the same DEF at 4
and at 12 threads) and timed by ``signoff run
signoff/parakou_jc.toml --only slack,power -j 4``. The table compares
them.

==================================  ==================  ==================
Figure                              Before (3f4c037)    After (44a83e4)
==================================  ==================  ==================
hold buffers, all                   4,203               2,968
on scan links                       1,560               174
on port inputs                      1,478               1,588
functional register to register     915                 956
on SRAM input pins                  121                 129
ring domain and between the clocks  129                 121
area of the hold buffers            343.0 um2           247.8 um2
links further apart in the tree     1,878               229
cells                               61,101              59,971
cell area                           8,965.6 um2         8,861.6 um2
SLVT share                          24.3%               25.3%
hold at FF, func and shift          +6.0, +6.0 ps       +6.7, +6.7 ps
hold at SS, func and shift          +19.5, +19.5 ps     +21.3, +21.3 ps
setup at SS, func                   +76.7 ps            +87.7 ps
power on the workload               61.92 mW            61.67 mW
stage slack spread (SS, routed)     162.2 ps            152.1 ps
lockup latches                      4                   2
==================================  ==================  ==================

The other classes moved by up to 110 buffers, up or down, because repair
takes a different course on a changed netlist. The repeat of run 07's
stage table on the new layout reads

::

   S3           93.5       996         0.1  u_lane1.g_interp[3].u_farrow.s3_c3_q[13]$_DFF_P_/D
   S9           93.4       132         0.0  u_lane1.g_interp[3].u_farrow.y_q[6]$_DFF_P_/D
   out         245.5       129       152.1  smp_out_data[106]
   FAIL  out: 152.1 ps above the tightest stage, limit 150 ps

4 Checks and gaps
=================

On the new layout ``make check-floorplan`` passes (16 chains of 559 or 560
flops, all 8,951 scan flops traced from ``scan_in`` to ``scan_out``, no
synchronizer stage), ``make scan-shift`` passes on the placed and the final
netlist with their own chain lists, and ``test-check-floorplan``,
``test-scan-shift`` and ``test-script-checks`` with ``test-hold-buffers``
pass. The floorplan check rejects the old chain list on the new layout,
which was tried by hand only. The scan shift simulation reads just the
chain lengths and their inversion, so it passes with either list.

Only the ``slack`` and ``power`` groups of the sign-off were run. Clocks,
electrical limits, routing, DRC, LVS, antennas and IR drop were not run on
the new layout, and the stage spread stays open, now 2 ps over its limit.
Port inputs are now the largest class, and their cause, the port budget
against the spread of the clock tree, is untouched.
