.. ----------------------------------------------------------------------------
.. 24-grade-signoff.rst  First whole sign-off of the grade
.. ----------------------------------------------------------------------------

=========================================
Run 24: first whole sign-off of the grade
=========================================

Run 24 ran ``make signoff-1g26 THREADS=8`` on the layout of run 23
(commit 656e85f), with the 1.1 final DEF of
run 15 as the frozen reference. It took 26 minutes, 22 of them in the
sign-off run. The summary was

::

   flow                  4 s  pass
   signoff-run        1313 s  FAIL
   stage-slack           6 s  pass
   broadcast-loads       7 s  pass
   vt-share              7 s  pass
   check-floorplan      45 s  pass
   scan-shift           88 s  pass
   reset-xcheck         10 s  pass
   bench-runs           11 s  pass
   clock-tree           10 s  pass
   handoff              39 s  pass
   test-handoff         14 s  pass

and the sign-off verdict

::

   SIGNOFF FAIL parakou_jc_1g26 (not signed off): 25 passed; failed:
   gatesim, record; open: bench, coverage, mutants; not applicable:
   antenna, rebuilt, levels, faults

1 What failed
=============

Every layout, timing, power and drawing check passed: slack (+5.2 ps setup
at SS, +6.6 ps hold at FF), clocks, electrical, sdc, constrained,
exceptions, crossings, frozen (ports, pins, pin order and outline of 1.1
unchanged), placement, routing, grid, IR drop, DRC, LVS, equivalence and
the goals. The failures are two.

- ``gatesim`` failed only on the ``status`` run, on both netlists, for the
  reason of the bench row: the run needs 34,866 rows at 793 ps and the
  locked testbench holds 32,768, so it has no run file. The other eleven
  runs passed on both netlists from every start. Two pending rows now
  list them.
- ``record`` had no row for the grade in ``runs/signoff.csv``. A run with
  ``--record`` writes it (run 25).

The bench, coverage and mutant checks stand open on their pending rows.

2 Figures
=========

The table gives the grade's figures beside release 1.1's (run 15).

================================  ==================  ==================
Figure                            1.1 (run 15)        grade (run 24)
================================  ==================  ==================
setup slack at SS                 +88.2 ps (889 ps)   +5.2 ps (793 ps)
hold slack at FF, SS              +6.1, +21.2 ps      +6.6, +22.7 ps
synthesized cells                 52,913              52,021
placed cells                      60,000              57,863
start utilization                 54.15%              53.65%
cell area                         8,865.4 um2         8,655.2 um2
SLVT share                        27.1%               25.7%
hold buffers                      2,968               2,621
power on the workload             61.77 mW            68.30 mW
static IR drop, VDD and VSS       0.32%, 0.41%        0.38%, 0.48%
clock insertion at SS             159.3 to 254.5 ps   163.8 to 235.2 ps
latest insertion with derate      275.7 ps            255.4 ps
clock skew, port skew             39.3, 18.7 ps       31.1, 14.6 ps
stage slack spread                133.9 ps            132.3 ps
wire length                       224,570 um          232,720 um
================================  ==================  ==================

The hold buffers of the grade fall by class as follows: 1,068 on port
inputs (1.1: 1,588), 1,066 between functional registers (956), 206 at the
SRAM inputs (129), 192 on scan links (174) and 89 in the ring domain and
between the clocks (121). The smallest port margin of the SS model is
``csum_in_data`` with 72.3 ps (1.1: 147.4 ps), and the model's own minimum
period is 787.8 ps. The most loaded register of the phase and estimate
broadcast drives 20 loads (``u_phase.u4_delta_q[32]``), every ring_clk flop
stands in chain 7, and the scan shift passed through all 16 chains.
