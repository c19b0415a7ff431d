.. ----------------------------------------------------------------------------
.. 04-stage-balance.rst  Attempts to even the sample-path stages
.. ----------------------------------------------------------------------------

==================================
Run 04: stage balance attempts
==================================

Run 03 left the coefficient stage S3 and the combined-sum product stage of
``u_phase`` as the suspected limits of a synthesis margin. Three changes
were tried on commit 35f5c98, each synthesized at SS with an extra setup
margin on ``clk`` and timed with the plain functional constraints and
ideal wires. The table gives the worst arrival per stage in ps ("in" and
S2 include the 400 and 315 ps input delays, "out" is clock to port).

==============================  ===  ===  ===  ===  ===  ===  ===  ===  =====
Netlist                         S2   S3   S4   S5   S6   S8   S9   U2   SLVT
==============================  ===  ===  ===  ===  ===  ===  ===  ===  =====
HEAD, margin 150                389  681  668  656  656  663  658  709  31.5%
HEAD, margin 200                392  656  657  638  641  655  650  658  35.6%
HEAD, margin 250                399  665  663  621  646  667  637  663  38.4%
tap sums in S2, margin 200      792  630  633  627  628  637  641  691  32.6%
x683 sums in S2, margin 200     725  642  646  640  641  642  635  680  29.9%
early gains in U2, margin 200   400  654  650  631  657  653  648  664  36.3%
==============================  ===  ===  ===  ===  ===  ===  ===  ===  =====

1 Findings
==========

* At every margin synthesis brings all inner stages, the detector and
  ``u_phase`` to within about 30 ps of one another. No single stage limits
  the target, so the plan's premise (one deep stage) does not hold.
* Moving the tap sums, or only the two x683 sums, into S2 after the window
  multiplexers made S3 shallower but left S2, which is timed from the
  neighbor ports, 80 to 220 ps past its target. Synthesis built those
  adders as ripple chains behind the ports, and run 03 showed that S2 loses
  another 170 ps between synthesis and placement. Both versions were bit
  exact against the original lane over 1.44 million words, and both were
  reverted.
* Selecting the gains one cycle early (a timing-only netlist) moved U2 to
  the level of U3 and changed nothing else.
* A margin of 200 ps or more needs more SLVT than the 32% limit allows. A
  margin of 150 ps fits (31.5%) but run 03 showed the inner stages at only
  62 to 132 ps of slack after placement, against 201 to 370 ps at the
  ports.

2 Disposition
=============

Three attempts (synthesis margin, tap sums moved forward, early gains)
missed the 150 ps spread. The cause is the port budgets: the input,
neighbor and output stages keep 200 to 370 ps of their external budgets,
and the inner stages would need over 220 ps of slack each, which at this
depth costs more SLVT than the limit allows. The design keeps commit
35f5c98's stages, and the spread stays open in ``signoff/pending`` with
the figure of the latest layout. Three more stages would fit the 12-cycle
bound and would let every stage reach that slack with LVT cells, at about
4,800 more flops and three cycles of loop latency. That is an architecture
change and needs the plan review first.
