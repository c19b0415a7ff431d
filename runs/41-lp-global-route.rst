.. ----------------------------------------------------------------------------
.. 41-lp-global-route.rst  Global route of the spare base, congestion baseline
.. ----------------------------------------------------------------------------

====================================================
Run 41: global route of the spare base as a baseline
====================================================

Run 41 measured the global route of the spare base, so that the compact
derivative's global route has a baseline and an acceptance figure before
detailed routing. ``make lp-congestion-picture`` (flow of commit fc79961)
opened the clock tree stage of the base signed off in run 38 (final DEF
f0ac6184), routed it globally at 8 threads with the layers, adjustment
and settings of the global route stage, and wrote the congestion report,
the tile grid and ``41-lp-congestion.png``. The route took 5.7 s and the
whole target 18 s. The router gave the same counts as the base's own global
route stage: 1,107 tracks of overflow on 871 gcell edges in the first
routes, then 17 on 16, 1 on 1 and none, 377,073 vias and 319,617 um of
wire. No stage of the revision was rebuilt.

1 Figures by layer
==================

The report counts each layer's free tracks (the grid's tracks less
blockages and the 25% held back) and the tracks that wires take across
gcell edges, from the route guides. The early overflow is that of the same
route stopped before its congestion rounds. The table gives the report's
lines.

=====  ===========  =======  =====  ==============  =========  ========
Layer  Free tracks  Demand   Usage  Early overflow  Overflow   Wire um
=====  ===========  =======  =====  ==============  =========  ========
M2     403,631      53,066   13.1%  5 on 5 gcells   0          30,198
M3     612,833      125,416  20.5%  1 on 1          0          71,341
M4     457,014      105,772  23.1%  11 on 10        0          59,771
M5     470,769      39,728   8.4%   0               0          21,852
M6     331,980      56,528   17.0%  0               0          31,861
M7     288,216      20,747   7.2%   0               0          11,566
all    2,564,443    401,257  15.6%  17 on 16        0          226,588
=====  ===========  =======  =====  ==============  =========  ========

M1 carries no global routes. The demand from the guides is within 3.4%
of the router's own table on every layer (M5 39,728 against 41,120). The
router's total wire length counts pin access as well, which the guides'
226,588 um leave out.

2 Tightest places
=================

The report ranks tiles of 4 by 4 gcells (2.28 um) by wire demand against
free tracks, over all layers and over M2 to M4 and M5 to M7 apart. Among
its lines were

::

   rank      x0      y0      x1      y1 um     all  lower  upper   worst layer   place
      1   66.12    6.84   68.40    9.12      50.6%  56.9%  39.0%   M4   78.2%   lane 1 column, south
      2   84.36   36.48   86.64   38.76      50.1%  52.7%  46.3%   M4   84.9%   lane 1 column, middle
      3   86.64   36.48   88.92   38.76      47.2%  53.3%  38.7%   M6   87.5%   lane 1 column, middle
      6  104.88   79.80  107.16   82.08      45.4%  43.4%  48.9%   M6   57.3%   north centre
   ...

   Tightest tile on lower  56.9% at (66.12, 6.84) um, lane 1 column, south; 12 tiles above 50%
   Tightest tile on upper  48.9% at (104.88, 79.80) um, north centre; 0 tiles above 50%

and the router's own tightest area was (75.2, 6.8) (77.5, 9.1) um, also in
lane 1's south band, at 76% of what detailed routing fills with ease, with
0.0% of the die above 100%. The picture shows two bands, the input
registers along the south edge (y 6 to 10 um) and a row across lanes 1 and
2 at y 36 to 39 um. Eleven of the 16 gcells of early overflow lie in them,
seven in the south band and four in the row, all but one on M4. The north
centre, between the SRAM 1 and SRAM 2 pin edges, holds the tightest tile
on M5 to M7. No SRAM pin edge and no side edge ranks among the twelve
tightest tiles.

.. image:: 41-lp-congestion.png
   :width: 600
   :alt: Wire demand against free tracks by tile, SRAMs outlined

The picture colours each tile by the larger of its M2 to M4 and M5 to M7
figures, from blue at 0% through green and yellow to red at 100%. It was
redrawn from the same tiles at commit 0ddba39, which moved the title under
the scale.

3 Other layouts
===============

The same report was run on the clock tree stages of three earlier layouts
of the block, as the release runs 36 and 40 rebuilt them, to see how far
these figures move between layouts. Each route repeated the router's counts of its own global route
stage. The table gives the four.

========================  ====================  ===============  ========  ========
Layout                    Router's tightest     Early overflow   M2 to M4  M5 to M7
========================  ====================  ===============  ========  ========
release 1.0 (5c5665d7)    80%                   47               58.4%     56.3%
grade (30dbee5d)          74%                   12               58.6%     54.1%
revision 1.3 (3649ac49)   75%                   11               57.3%     51.5%
spare base (f0ac6184)     76%                   17               56.9%     48.9%
========================  ====================  ===============  ========  ========

The router's figure spreads over 6 points, the M2 to M4 tile over 1.7
and the M5 to M7 tile over 7.4.

4 Acceptance figure of the derivative
=====================================

The derivative puts the same netlist into 84.7% of the die area
(17,939.1 against 21,170.2 um2). Wire length scales with the square root
of the area, 0.921, and the tracks above the SRAMs with the area, 0.847,
so demand against capacity rises by 0.921 / 0.847, 8.6%, on M5 to M7. On
M1 to M4 the SRAMs and their halos take a fixed area, and the capacity
outside them falls to 0.813 (16,935 to 13,764 um2), so demand against
capacity rises by 0.921 / 0.813, 13.3%. The plan review (C4) gives about
8% and 11%. Its 11% subtracts the percentages (18.7 less 8) where they
compound, and the larger figures are used here.

Each limit is the base's figure times its rise, plus the spread of the
four layouts, rounded to a whole percent. The router's tightest area lies
in a tile whose busiest layers are M4 and M6, so it takes the M2 to M4
rise. The table gives the figures.

================================  =========  =====  ========  ======  =====
Figure                            Base       Rise   Expected  Spread  Limit
================================  =========  =====  ========  ======  =====
overflow at the end, every layer  0          none   0         none    0
router's tightest area            76%        13.3%  86.1%     6.0     92%
tightest tile, M2 to M4           56.9%      13.3%  64.4%     1.7     66%
tightest tile, M5 to M7           48.9%      8.6%   53.1%     7.4     61%
================================  =========  =====  ========  ======  =====

A layout of the derivative is accepted at global route when ``make
compact-congestion`` reports all four within their limits and prints
``CONGESTION PASS``. A tile above its limit means that part of the layer
stack is fuller than the plan expects, and it is looked at before detailed
routing, starting with the free space between the lane columns and around
the SRAM pins. ``make test-lp-congestion`` passed: the base passes the
limits, and a grid without M4, a grid without routes, 2 tracks of overflow
on M3, a full tile on M2 to M4 and a router's area of 99% or not given
are each refused.

5 Not checked
=============

The report's tile figure and the router's tightest area are different
measures, and the router's cannot be recomputed from the grid, so only the
router's own log gives it. The rise assumes that every wire shortens with
the die, which local wires on a denser placement may not do. No detailed
route was run, and the figures say nothing about pin access on M1. The
first spare base of run 37 kept no global route log.
