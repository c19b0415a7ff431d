.. ----------------------------------------------------------------------------
.. 38-lp-spare-signoff.rst  Sign-off of the spare base
.. ----------------------------------------------------------------------------

===================================
Run 38: sign-off of the spare base
===================================

Run 38 is the whole sign-off of the third spare base of run 37 (final DEF
f0ac6184, flow of commit 790c19a). ``make signoff-lp`` ran it once without
recording, and ``signoff run signoff/parakou_jc_lp.toml -j 6 --record``
then ran it again on commit 9307469 and wrote the level's row of
``signoff.csv`` (commit 6a7a4f7):

::

   SIGNOFF PASS parakou_jc_lp: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record

The first run's ``record`` item compared with run 35's row and passed.
Of the project's steps, ``test-handoff`` failed: the doctored view that
makes ``east_out_data[4]`` 350 ps faster left the neighbor's hold at about
+10 ps on this base, since the hold that ``west_in_data[4]`` needs fell
from about 120 to 98 ps, so the budget check rightly passed that path. The
doctored output is now 600 ps faster, more than its whole clock-to-output
(commit b10ed76), and the test passes on this base. Every other step
passed.

1 Figures beside release 1.3
============================

The table sets the spare base beside run 35. Power and hold buffers come
from ``scripts/power_breakdown.py`` and ``scripts/hold_buffers.py`` on the
final netlist, and the model figures from ``make signoff-lp``'s hand-off
step.

=========================================  ==============  ==============
Figure                                     run 35          run 38
=========================================  ==============  ==============
power on the workload, TT, mW              57.88           58.62
of which spare cells, mW                   -               0.137
leakage, mW                                0.635           0.647
cell area, um2                             8,311.1         8,426.4
of which spare cells, um2                  -               85.05
placed cells                               57,948          58,832
spare groups, cells                        -               49, 686
SLVT, LVT, RVT share of the cells          24.1, 43.0,     26.2, 42.7,
                                           32.9%           31.2%
setup at SS, ps                            +38.5           +48.9
hold at FF, both modes, ps                 +7.7            +6.6
``clk`` insertion at SS, latest, ps        243.6, 265.0    246.8, 268.9
port skew, SS, TT, FF, ps                  33.0, 22.1,     33.5, 22.5,
                                           16.6            16.5
``clk`` mean arrival in the models, SS,    209.5, 126.0    207.8, 125.9
FF, ps
static drop, VDD and VSS, %                0.42, 0.38      0.29, 0.39
stage spread, ps                           128.3           149.2
scan chain length, flops                   559 to 560      565 to 566
wire length, um                            222,387         224,469
=========================================  ==============  ==============

The spare cells draw 0.136 mW in their flops' clock pins and 0.0005 mW in
the gates and ties. The other 0.6 mW of the rise come from the different
repair outcome on the shifted placement: the clock network (+0.21 mW), the
lane logic (+0.20 mW), repair buffers (+0.14 mW), registers (+0.07 mW) and
hold buffers (+0.05 mW). The largest distance from a register to a spare
group is 22.2 um, against 25. The group beside ``u_ring`` (group 42) has
both flops on ``ring_clk``, at the heads of chains 7 and 8, ahead of their
lockup latches. Repair sized two spare flops up to SDFHx2.

The hold buffers by class are 203 on scan links, 746 on port inputs, 1,613
between functional registers, 177 on SRAM inputs and 53 in the ring
domain, 2,792 in all (175.5 um2), against 2,606 in run 35.

The stage slack table (ps) reads

::

   in 224.2  S2 173.8  S3 118.9  S4 95.6  S5 119.9  S6 123.0  S7 110.5
   S8 118.6  S9 125.1  out 244.8

so the spread is 149.2 ps, within the 150 ps limit by 0.8 ps.

2 Not met against the plan
==========================

Power rose 0.73 mW over run 35, against the 0.1 to 0.2 mW that the plan
budgeted for the spares, and cell area 115 um2 against about 84. Both stay
under the level's goals (60.0 mW and 8,600 um2). The stage spread has
0.8 ps left.
