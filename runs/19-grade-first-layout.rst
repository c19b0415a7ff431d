.. ----------------------------------------------------------------------------
.. 19-grade-first-layout.rst  First layout of the grade to GDS
.. ----------------------------------------------------------------------------

======================================
Run 19: first layout of the grade
======================================

Run 19 took the netlist of run 17 to GDS with the fixes of run 18, commit
0ef00d5, 8 threads, in 9 minutes 18 s, and timed the final DEF with
sign-off's ``slack`` check alone (``signoff run signoff/parakou_jc_1g26.toml
--only slack``, 3 minutes 25 s). The repair margin was 40 ps and the ECO's
stage target 35 ps.

1 Results
=========

Sign-off's slack check passed its 36 items:

::

   PASS  slack        36 of 36 items passed, 204 s
   figures: period_ns=0.793 setup_slack_ns=0.005234 hold_slack_ns=0.006578

The table gives the flow's figures by stage, from its own estimates
before detailed routing and from sign-off's extraction of the routed
layout after it.

=================  ==========  ========  =========  =============
Stage              WNS ps      TNS ps    Hold ps    Overflow
=================  ==========  ========  =========  =============
clock tree         -15.2       -854.3    +6.9       -
global route       -4.1        -59.9     +7.6       3 tracks
detailed route     -2.1        -2.5      +6.3       0 violations
ECO, sign-off RC   +5.2        0         +6.7       -
=================  ==========  ========  =========  =============

The global router left 3 tracks of overflow on 3 edges (1.0 left 1), and
detailed routing ended with no violation. The final layout holds 57,863
cells (52,481 without buffers and ties), 8,651 um2 of cells and an SLVT
share of 25.0%, after the ECO moved 1,084 cells to SLVT. Every
``ring_clk`` flop stands in chain 7 (``ring 115``), and the floorplan check
passed with a start utilization of 53.66%. The worst setup path is the
estimate update, ``u2_prop_shift_copy_q[3][0]`` to ``estimate_copy_q[9]``,
at +5.2 ps.

2 Stage spread
==============

``make stage-slack`` on the final layout with sign-off's SS parasitics
read

::

   stage    slack ps endpoints    above ps
   in          171.3       129       143.9
   S2          177.3       660       149.9
   S3           35.2       996         7.8
   S4           38.1      1140        10.7
   S5           36.0       836         8.6
   S6           31.3       916         3.9
   S7           27.6       612         0.2
   S8           37.9       708        10.5
   S9           27.4       132         0.0
   out         153.7       129       126.3
   STAGE SLACK PASS

The spread of 149.9 ps passes by 0.1 ps, so it has no margin. The input
stage and the window select, whose edge samples enter from the ports,
keep 171 and 177 ps, some 35 and 67 ps more than on the 1.1 layout at
793 ps. The ECO lifted every inner stage to at least 35 ps except seven
endpoints of S6, S7 and S9, whose worst paths were all SLVT already, so
only sizing in repair can move them.

3 Next
======

Run 20 raises the repair margin from 40 to 70 ps, since routing and
extraction took about 30 ps from what repair left, and the ECO's stage
target from 35 to 45 ps, so that the spread keeps some 15 ps in hand.
