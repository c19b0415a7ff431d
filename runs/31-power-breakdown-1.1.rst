.. ----------------------------------------------------------------------------
.. 31-power-breakdown-1.1.rst  Power of release 1.1 by group
.. ----------------------------------------------------------------------------

=================================================
Run 31: power breakdown of the release 1.1 layout
=================================================

The low-power revision (Parakou-JC architecture, section 12) sets its
power goal of 60.0 mW from estimates of four levers. Before any of its
layouts is judged, the power of release 1.1 was split by group from the
sign-off command's own analysis. The 1.1 layout had just been rebuilt to
the final DEF of releases 1.2 to 1.2.2 (sha256 b23f074d...), and its power
check was run alone, at four threads, into a folder of its own:

::

   signoff run signoff/parakou_jc_eco1.toml --only power -j 4 \
       --out /var/cache/parakou/power-1.1
   PASS  power        4 of 4 items passed, 421 s
   figures: power_mw=61.768
   SIGNOFF PARTIAL parakou_jc_eco1 (not signed off): 1 passed; not run: ...

The whole command took 424 s of wall time. Its items report 100% of
216,131 pins annotated, ``clk`` at 0.889 ns and ``ring_clk`` at 10 ns on the
run ``test=workload`` in mode ``func`` at TT. The sign-off figures split the
total as follows.

=======================  ========  ======================  ========
Figure                   mW        Figure                  mW
=======================  ========  ======================  ========
power_mw                 61.768    clock_power_mw          5.942
internal_power_mw        37.534    sequential_power_mw     17.287
switching_power_mw       15.526    combinational_power_mw  17.823
leakage_power_mw         0.709     macro_power_mw          20.716
=======================  ========  ======================  ========

``make power-breakdown BUILD=build/eco1
POWER_DIR=/var/cache/parakou/power-1.1`` (``scripts/power_breakdown.py``)
then read the run's ``power/instances.tsv`` and ``report.json`` with the
final netlist ``build/eco1/final/parakou_jc.v`` and passed in 10 s:

::

   POWER BREAKDOWN PASS (343351 instances in 25 groups give 61.768 mW,
   power_mw 61.768 mW)

1 Breakdown
===========

Every instance of the power table was found in the netlist and placed in
one group, except the 280,799 fill cells. Fill is not written to the
netlist, and the script admits it only with zero power in every column.
The internal, switching and leakage sums equal the sign-off figures to the
last printed digit. The table gives the groups in mW, each with its share
of power_mw.

================================================  =======  ========  =========  =======  ======  =====
Group                                             Cells    Internal  Switching  Leakage  Total   Share
================================================  =======  ========  =========  =======  ======  =====
SRAMs                                             4        12.161    0.039      0.516    20.716  33.5%
clock network                                     841      2.459     3.481      0.002    5.942   9.6%
registers and lockup latches                      8,966    14.824    2.437      0.026    17.287  28.0%
hold buffers, port inputs                         1,588    0.645     0.147      0.002    0.793   1.3%
hold buffers, functional register to register     956      0.154     0.043      0.001    0.197   0.3%
hold buffers, SRAM input pins                     129      0.031     0.025      0.000    0.056   0.1%
hold buffers, scan links                          174      0.030     0.008      0.000    0.039   0.1%
hold buffers, ring domain and between the clocks  121      0.000     0.000      0.000    0.000   0.0%
port buffers                                      806      0.230     0.539      0.001    0.770   1.2%
repair buffers and inverters                      2,231    0.310     0.879      0.033    1.222   2.0%
tie cells                                         18       0.000     0.000      0.000    0.000   0.0%
logic, u_lane0                                    8,016    1.385     1.512      0.021    2.918   4.7%
logic, u_lane1                                    8,045    1.385     1.476      0.021    2.882   4.7%
logic, u_lane2                                    8,024    1.415     1.508      0.022    2.946   4.8%
logic, u_lane3                                    8,043    1.378     1.517      0.020    2.915   4.7%
logic, u_ted                                      3,421    0.780     1.062      0.008    1.849   3.0%
logic, u_phase                                    7,356    0.229     0.253      0.034    0.516   0.8%
logic, u_delay_line                               409      0.018     0.096      0.000    0.114   0.2%
logic, u_config, u_ring, u_input and top level    414      0.000     0.000      0.000    0.001   0.0%
logic feeding several units                       337      0.072     0.459      0.002    0.533   0.9%
logic feeding output ports only                   105      0.027     0.044      0.000    0.071   0.1%
taps and fill                                     283,347  0.000     0.000      0.000    0.000   0.0%
sum of the groups                                 343,351  37.534    15.526     0.709    61.768  100%
================================================  =======  ========  =========  =======  ======  =====

The SRAM row holds 12.716 mW from the macro's typical-only Liberty view and
8.000 mW that the configuration adds for each SRAM (2.0 mW each, the
figure that the drop limit counts), so it is an estimate. The clock
network and the registers equal sign-off's ``clock_power_mw`` and
``sequential_power_mw`` exactly. Switching power is booked to the driving
cell, so the clock network carries the load of the register clock pins,
while the internal power of those pins stays in the register row, which
the power table cannot split further. None of the 44,170 logic cells has a
unit in its own name, so each counts for the unit of the registers, clock
gates, SRAMs or ports in its fan-out. A look at the fan-out of the shared
cells showed mostly repair buffers that carry the input samples to
several lanes and the edge outputs, and the output samples to the delay
line and ``smp_out_data``, so that row belongs with the sample path.

The clock network splits as follows.

====================================  =====  ========  =========  ======
Part                                  Cells  Internal  Switching  Total
====================================  =====  ========  =========  ======
``clk`` tree, leaf buffers            577    1.610     2.881      4.492
``clk`` tree, buffers above leaves    100    0.662     0.368      1.030
clock gates                           135    0.167     0.174      0.341
SRAM clock buffers                    4      0.014     0.056      0.070
``ring_clk`` tree and delay buffers   25     0.005     0.004      0.009
====================================  =====  ========  =========  ======

The port-input hold buffers split by the input that they pad. Buffers
behind logic are counted with the inputs in their fan-in cone.

=====================================================  =======  =====
Inputs                                                 Buffers  mW
=====================================================  =======  =====
``smp_in_data``, ``smp_in_valid`` (S1, kept)           483      0.269
``err_in_data``                                        465      0.262
``csum_in_data``                                       197      0.087
``west_in_data``, 117 of them through the window       198      0.098
``east_in_data``, 137 of them through the window       158      0.076
``scan_in``, ``rst_n``, ring, valid and commit inputs  87       0.000
=====================================================  =======  =====

Leakage by threshold voltage is dominated by the SRAM view. The cells
exclude taps and fill.

=================  ======  =======  ===========
Threshold voltage  Cells   Leakage  Of leakage
=================  ======  =======  ===========
SLVT               16,255  0.1386   19.6%
LVT                43,745  0.0543   7.7%
RVT                0       0.0000   0.0%
SRAM               4       0.5156   72.8%
=================  ======  =======  ===========

2 Levers of the revision
========================

The revision must recover 1.768 mW to reach 60.0 mW. The table sets each
lever's estimate against the measured group that bounds it.

=====================================  ================  ======================================  ==========  =====================
Lever                                  Estimate mW       Measured group mW                       Ceiling mW  Verdict
=====================================  ================  ======================================  ==========  =====================
1 threshold voltage, leakage           0.35              SLVT 0.139, other LVT 0.026             0.15        contradicted
1 sizing outside the sample path       0.5 to 0.8        logic and repair buffers 2.605          -           bounded, unconfirmed
1 inner stages down to the floor       0.2 to 0.4        sample path 12.146, shared 1.144        -           bounded, unconfirmed
2 port-input hold buffers              0.3 to 0.4 for 2  1,105 buffers outside S1, 0.524         0.52        ceiling above it
3 functional hold buffers              and 3 together    956 buffers, 0.197                      0.20        ceiling above it
4 clock network                        0.3 to 0.5        tree buffers and their nets 2.640       2.64        bounded, unconfirmed
=====================================  ================  ======================================  ==========  =====================

**Threshold voltage.** The kit's TT views give each step of threshold
voltage about a tenth of the leakage (INVx1 averages 2,552, 252 and 26 pW
over its input states in SLVT, LVT and RVT). Moving every SLVT cell to LVT
therefore saves at most 0.9 x 0.139 = 0.125 mW. Registers and clock
buffers stay LVT and hold 0.028 mW of the LVT leakage, so the rest of the
LVT cells moved to RVT add at most 0.024 mW. The lever's leakage is worth
0.15 mW at most, and the estimate of 0.35 mW is contradicted. It is more
than all the standard cells leak (0.193 mW), because the 0.71 mW of
leakage that it was drawn from includes 0.516 mW of the SRAM view.

**Sizing.** The logic outside the sample path draws 2.481 mW (``u_ted``
1.849, ``u_phase`` 0.516, ``u_delay_line`` 0.114) and its repair buffers
0.124 mW, of which 1.057 mW is internal power. The estimate of 0.5 to
0.8 mW asks for 19 to 31% of that group, or 47 to 76% of its internal
power. The measurement bounds the estimate but does not confirm it. The
inner stages draw 12.146 mW with their repair buffers, and 0.2 to 0.4 mW
is 1.6 to 3.3% of that, within the group, though also not confirmed. What
sizing returns shows only in the revision's own breakdown.

**Hold buffers.** On the workload the port-input buffers draw 0.50 uW each
and the functional ones 0.21 uW, against the 0.2 uW each that run 11's
saving gave. With S1 keeping 483 buffers (not about 420), at most 1,105
can go, worth 0.524 mW, and the functional buffers are worth 0.197 mW.
Together the ceiling is 0.72 mW, about twice the top of the estimate. The
estimate is not contradicted, since the early branch's lead at SS may not
remove every buffer, but the measurement supports more than it counts.

**Clock network.** The network draws 5.942 mW, which confirms the plan's
5.9 mW. Of it, 2.881 mW is the leaf buffers' switching into the register
clock pins and leaf wires, which only fewer sinks or shorter leaf wires
reduce. The buffers' own internal power and the nets between them draw
2.640 mW, and that is the ceiling of leaf and buffer sizing. The estimate
of 0.3 to 0.5 mW is 11 to 19% of it, within reach but not confirmed.

The plan's estimates add up to 1.65 to 2.45 mW, which it rounds to 1.7 to
2.4 mW. With threshold voltage cut to its ceiling they add up to 1.45 to
2.25 mW, whose lower end misses the 1.768 mW needed. The sum reaches it
when the hold buffers come near their ceiling of 0.72 mW (1.87 to 2.57
mW), or when sizing in and outside the sample path and the clock network
all reach the middle of their ranges (1.80 mW). The registers draw 17.287
mW, the largest group after the SRAMs, and no lever addresses them.

3 Checks and gaps
=================

``make test-power-breakdown`` passed. On a small hand-written slice the
script gives every group its expected cells and power, and it fails on an
instance missing from the netlist (``ghost (BUFx2_ASAP7_75t_L) is not in
the netlist``), fill that draws power, a sum that misses power_mw by
0.05 mW (``the groups give 5.405 mW of power against sign-off's 5.455
mW``), a truncated line (``line 11: 3 fields, expected 6``), a table cut
short, a missing column and a missing figure.

Only the ``power`` check ran. The other sign-off checks were not rerun on
this layout, which run 30 signed off with the same DEF. The activity comes
from a simulation without cell delays, so glitch power is left out, and
the SRAM power is an estimate. The clock pin power of the registers cannot
be told from the rest of their internal power, and the sizing and clock
shares above are ceilings from the groups, not predictions. Every
instance was classified, with no hold buffer left in the class of
anything else.
