.. ----------------------------------------------------------------------------
.. 42-compact-signoff.rst  First layouts and sign-off of the compact derivative
.. ----------------------------------------------------------------------------

=====================================================
Run 42: layout and sign-off of the compact derivative
=====================================================

Run 42 laid out the compact derivative ``parakou_jc_compact`` (the release
1.4 function in a die of 164.052 x 109.350 um) twice at 8 threads and
signed off the second layout (final DEF 6b58ac7b). ``make
signoff-compact`` ran its whole sign-off with ``--record`` on the flow of
commit 58ea899 and gave

::

   SIGNOFF PASS parakou_jc_compact: 29 passed; not applicable: antenna,
         rebuilt, levels, faults, record

and every project step passed (stage slack, broadcast loads, Vt share,
floorplan check with its bad inputs, scan shift, four-state reset, bench
runs, clock tree, hand-off views with their bad inputs). The sign-off run
took 1,515 s at 8 jobs and the level 1,766 s. Its figures are the level's
rows of ``signoff.csv`` (commit 3dfbfd0).

1 Layouts
=========

The first layout (commit 3f1548a) took the revision's settings with the
compact outline, the pin rows of the floorplan script, M8 and M9 straps
centred in the narrower core and a placement density of 0.70. The
synthesized netlist is byte-identical to ECO 2's synthesis of the same
RTL, and the start utilization is 64.10% (64.08% by the floorplan check).
The cells fill about 61% of the core outside the SRAMs and their
keep-outs, against 49% in the spare base, so the base's density of 0.62
would have spread them evenly with nothing left for the tree and repair.
Global placement ended at an overflow of 0.098. The placed picture showed
the logic spread over the lane columns, with free space only beside the
SRAMs on the north edge and in two small holes in the centre. At global
route the first layout kept +40.4 ps of setup at SS and +8.1 ps of hold at
FF, against +41.3 and +8.3 ps in the spare base, with 1,599 tracks of
overflow in the first routes, none on any layer at the end, and the router's tightest
area at 84%.

The spare base had kept only 0.8 ps of the 150 ps stage spread, with S4
at the ECO's floor of 95 ps and the output stage at 244.8 ps. For the
second layout (commit 58ea899) the inner sample stages were repaired with
80 ps of extra margin instead of 75 and lifted by the ECO to 103 ps
instead of 95. Placement is unchanged by these settings. The flow took
8.5 minutes to GDS, and the ECO found no inner stage below 103 ps, so it
swapped no cell.

2 Global route
==============

``make compact-congestion`` routed the second layout's clock tree stage
globally and gave ``CONGESTION PASS`` against the acceptance figure of
run 41. The table gives the layers.

=====  ===========  =======  =====  ==============  ========  ========
Layer  Free tracks  Demand   Usage  Early overflow  Overflow  Wire um
=====  ===========  =======  =====  ==============  ========  ========
M2     317,565      49,542   15.6%  12              0         28,229
M3     502,733      118,559  23.6%  0               0         67,399
M4     376,496      99,591   26.5%  38              0         56,407
M5     397,348      41,149   10.4%  0               0         22,807
M6     281,862      55,493   19.7%  0               0         31,214
M7     246,855      21,924   8.9%   0               0         12,285
all    2,122,859    386,258  18.2%  50              0         218,340
=====  ===========  =======  =====  ==============  ========  ========

The global route stage of the same layout counted 1,646 tracks of
overflow on 1,233 gcell edges in the first routes, then 50, 3 and none.
The next table sets the figures beside the base and the limits of run 41.

================================  =========  ===========  =====
Figure                            Base       Derivative   Limit
================================  =========  ===========  =====
overflow at the end, every layer  0          0            0
router's tightest area            76%        85%          92%
tightest tile, M2 to M4           56.9%      60.7%        66%
tightest tile, M5 to M7           48.9%      47.4%        61%
================================  =========  ===========  =====

The router's tightest area, (63.8, 6.8) to (66.1, 9.1) um, lies in lane
1's south band as in the base, and the tightest M2 to M4 tile is in the
row across lanes 1 and 2 at y 36 to 38 um. Of the 50 early overflow
tracks, 34 lie in the south input band, 15 in the lane columns' middle and
one in the north centre. The SRAM pin edges, the phase
broadcast and the combiner corner, where the plan expected overflow, hold
none. The tightest area rose 9 points where run 41 expected 10, and the
upper tiles did not rise at all.

.. image:: 42-compact-congestion.png
   :width: 600
   :alt: Wire demand against free tracks by tile on the compact die

The acceptance figure was written as run 41 after this layout's first
global route had been run. The base's figures it rests on (76%, overflow
cleared) were read from the spare base's log before the first compact
route.

3 Figures beside the spare base
===============================

The table sets the derivative beside the spare base of run 38. Power and
hold buffers come from ``scripts/power_breakdown.py`` and
``scripts/hold_buffers.py`` on the final netlist, and the model figures
from the hand-off step.

=========================================  =================  =================
Figure                                     run 38             run 42
=========================================  =================  =================
die, um                                    178.20 x 118.80    164.052 x 109.350
start utilization                          53.88%             64.08%
global placement density                   0.62               0.70
router's tightest area at global route     76%                85%
wire length, um                            224,469            217,783
power on the workload, TT, mW              58.62              58.64
of which clock network, mW                 -                  5.29
of which leakage, mW                       0.647              0.661
cell area, um2                             8,426.4            8,480.4
placed cells                               58,832             59,438
hold buffers                               2,792              2,527
SLVT, LVT, RVT share of the cells          26.2, 42.7,        28.9, 40.2,
                                           31.2%              30.9%
setup at SS, ps                            +48.9              +54.8
hold at FF, both modes, ps                 +6.6               +8.0
stage spread, ps                           149.2              103.8
``clk`` insertion at SS, largest, latest,  246.8, 268.9       238.8, 260.6
ps
port skew, SS, TT, FF, ps                  33.5, 22.5,        33.7, 24.7,
                                           16.5               22.3
``clk`` mean arrival in the models, SS,    207.8, 125.9       199.9, 121.0
FF, ps
static drop, VDD and VSS, %                0.29, 0.39         0.29, 0.31
scan chain length, flops                   565 to 566         565 to 566
largest register to spare group, um        22.2               20.5
=========================================  =================  =================

The hold buffers by class are 192 on scan links, 1,128 on port inputs,
1,061 between functional registers, 76 on SRAM inputs and 70 in the ring
domain and between the clocks (158.6 um2), against 203, 746, 1,613, 177
and 53 in the base. The port inputs take more, since the input registers
now sit closer to their pins. Of the 58.64 mW, the SRAMs take 20.72 (8.00
of it the 2 mW each that the configuration adds), registers 17.49, the
clock network 5.29 and the four lanes' logic 10.43.

The stage slack table (ps, SS, sign-off parasitics) reads

::

   in 172.1  S2 142.3  S3 128.4  S4 115.3  S5 129.9  S6 126.6  S7 136.8
   S8 124.0  S9 112.0  out 215.8

so the spread is 103.8 ps, with 46.2 ps left under the 150 ps limit. The
port stages came down (``in`` 224.2 to 172.1, ``out`` 244.8 to 215.8) as
well as the inner ones rising. The ``clk`` arrival of the models is the
derivative's own, and the minimum period of the SS model is 835.7 ps. The
smallest port setup margin is 91.3 ps (``csum_in_valid``, SS), and the
neighbor paths keep 296.0 ps of setup at SS and 82.0 ps of hold at FF.

.. image:: 42-compact-final.png
   :width: 600
   :alt: Final layout of the compact derivative, signal wires on M2 to M7

The picture (``make compact-picture``) shows the final layout with fillers
and the supply layers M8 and M9 hidden.

4 Not checked
=============

Only two layouts were made, and no other placement density was tried, so
the 0.70 is a reasoned first choice and not an optimum. The first
layout was judged at global route only and never routed in detail. The
tightest area's 85% is the router's own figure from its log. The ring
handshake runs use one ring phase in sign-off, as at the other levels.
