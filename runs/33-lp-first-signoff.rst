.. ----------------------------------------------------------------------------
.. 33-lp-first-signoff.rst  First sign-off run of the low-power revision
.. ----------------------------------------------------------------------------

================================================
Run 33: first sign-off of the low-power revision
================================================

Run 33 laid out ``parakou_jc_lp`` with tree G of run 32, the early input
register branches and the clk delay buffers, at 8 threads (the settings
that commit 1deb126 holds, with a power recovery step after setup repair
at the tree and in the ECO), and ran the whole sign-off on its final DEF
(sha256 78da60cd) at 10 threads into a folder of its own. It took 1,219 s
and ended

::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 61 of 65692 loaded nets have no or partial parasitics
   FAIL  lvs          6 of 7 items passed
   FAIL  routing      5 of 6 items passed
         fail opens: 61 of 65856 signal nets open: _028893_ ...
   PASS  goals        8 of 8 items passed
   SIGNOFF FAIL parakou_jc_lp (not signed off): 26 passed; failed: routing,
         lvs, parasitics, record

1 Open nets
===========

The detailed route had every net wired. The ECO's power recovery, a
``repair_timing -recover_power`` limited to cells of the same footprint,
changed no cell in the end, yet its log says

::

   [WARNING GRT-1347] This repair removed the detailed wires of 61 net(s)
   that it changed. Run detailed_route to wire them again.

and the ECO reroutes only where timing misses remain, so the 61 nets left
unwired. The recovery after setup repair at the tree added six hold
buffers and nothing else, because setup repair already gives away the
slack above its margin. Both steps were removed (commit 1deb126). The
``record`` item failed because ``runs/signoff.csv`` had no row for the
level yet.

2 Figures
=========

Every other check passed. The table sets the run's figures beside those of
release 1.1 (run 15 for timing and area, run 31 for power). The open nets
were left out of the extraction, so the timing figures are close but not
final.

=========================================  ==========  ==========
Figure                                     1.1         run 33
=========================================  ==========  ==========
power on the workload, TT, mW              61.77       57.87
leakage, mW                                0.709       0.636
cell area, um2                             8,865.4     8,301.2
placed cells                               60,000      57,615
setup slack at SS, ps                      +88.2       +39.1
hold slack at FF, ps                       +6.1        +7.1
``clk`` mean arrival at SS, ps             235.8       235.8
port skew at SS, ps                        18.7        32.8
static drop, %                             -           0.41
wire length, um                            224,530     219,562
=========================================  ==========  ==========

``make power-breakdown`` on the run's power table and the final netlist
gave 57.870 mW in 25 groups, equal to power_mw. Against run 31 the clock
network fell from 5.942 to 5.330 mW (the buffers above the leaves from
1.030 to 0.486), the hold buffers from 1.085 to 0.409 mW, the repair
buffers from 1.222 to 0.757 mW and the logic of the four lanes from 11.661
to 9.963 mW. The registers stayed at 17.24 mW and the SRAMs at 20.72 mW.
Run 34 gives the full breakdown of the layout that was signed off.
