.. ----------------------------------------------------------------------------
.. runs.rst  Table of the implementation runs
.. ----------------------------------------------------------------------------

=================
Parakou-JC runs
=================

Every run that decided something has a record beside this file. The table
gives the stage each reached and its figures at SS (setup) and FF (hold).
Figures before the clock tree use ideal clocks and the placement estimate
of the wires, and those after routing extracted parasitics.

===  =======  ============  =========  =======  =======  ========  =====  ========
Run  Commit   Stage         WNS ps     TNS ps   Hold ps  Overflow  DRC    Area um2
===  =======  ============  =========  =======  =======  ========  =====  ========
01   e4fbf76  detail place  -8.6       -112.5   -        0.10      -      -
02   0c82fcf  detail place  +9.9       0        -        0.10      -      7,874
03   35f5c98  detail place  +40.5      0        -        0.10      -      8,175
04   35f5c98  synthesis     -          -        -        -         -      -
05   f18c961  GDS           +15.2      0        +5.4     0         0      8,426
06   a833f01  sign-off      +21.4      0        +5.2     0         0      8,425
07   fde923f  sign-off      +76.7      0        +6.0     0         0      8,966
08   129241c  sign-off      +76.7      0        +6.0     0         0      8,966
09   fde695e  global route  +12.8      0        +1.7     -         -      8,951
10   0a644b9  sign-off      +76.7      0        +6.0     0         0      8,966
11   44a83e4  slack, power  +87.7      0        +6.7     0         -      8,862
12   11efcf2  sign-off      +87.7      0        +6.7     0         0      8,862
13   50ced18  sign-off      +87.7      0        +6.7     0         0      8,862
14   8cce530  ECO sign-off  +87.6      0        +4.2     0         0      8,865
15   0d621df  sign-off      +88.2      0        +6.1     0         0      8,865
16   fd5824a  timing only   -7.9       -        +6.1     -         -      8,865
17   f6cd8d3  synthesis     -          -        -        -         -      -
18   f6cd8d3  global route  -34.9      -4,500   +7.2     3         -      8,724
19   0ef00d5  slack         +5.2       0        +6.6     3         0      8,651
20   804510a  ECO           +6.5       0        +4.0     2         0      8,633
21   dfa6ff7  ECO           +1.3       0        +5.9     3         0      8,651
22   da1dbcb  slack         +5.2       0        +6.6     3         0      8,651
23   656e85f  slack         +5.2       0        +6.6     3         0      8,655
24   656e85f  sign-off      +5.2       0        +6.6     3         0      8,655
25   e3ae172  sign-off      +5.2       0        +6.6     3         0      8,655
26   b35410e  sign-off      +5.2       0        +6.6     3         0      8,655
27   74688fb  sign-off      +5.2       0        +6.6     3         0      8,655
29   0f7c4d3  sign-off      +5.2       0        +6.6     3         0      8,655
30   58f0826  sign-off      +5.2       0        +6.6     3         0      8,655
31   1ad0f2a  power         -          -        -        -         -      8,865
32   be74314  clock tree    -21.6      -1,071   +7.0     -         -      8,621
33   1deb126  sign-off      +39.1      0        +7.1     -         0      8,301
34   1deb126  sign-off      +39.1      0        +7.0     -         0      8,301
35   e99ed2b  sign-off      +38.5      0        +7.7     11        0      8,311
36   ffd8efd  sign-off      +38.5      0        +7.7     11        0      8,311
37   bd3f03a  partial       +55.0      0        +9.7     -         -      8,482
38   790c19a  sign-off      +48.9      0        +6.6     1         0      8,426
39   9307469  ECO sign-off  +48.9      0        +6.6     -         0      8,426
40   663712e  sign-off      +48.9      0        +6.6     1         0      8,426
41   fc79961  global route  -          -        -        1         -      8,349
42   58ea899  sign-off      +54.8      0        +8.0     3         0      8,480
43   2ddbab1  sign-off      +54.8      0        +8.0     3         0      8,480
44   0dff09a  sign-off      +55.1      0        +7.3     1         0      8,396
45   77c7b40  sign-off      +55.1      0        +7.3     1         0      8,396
===  =======  ============  =========  =======  =======  ========  =====  ========

Run 01 is the 9-bit row of the phase-width sweep (8 and 10 bits in its
record). Run 03 is the netlist synthesized with a 150 ps margin. Run 04
compared synthesized netlists. Runs 06 and 07 are sign-off's own
timing with its extracted parasitics, and ``signoff.csv`` holds the
recorded figures of run 07 (written by ``signoff run --record``). Run 08
rebuilt run 07 from a clean checkout with ``make signoff``. Run 09 built
commit fde695e with the synthesis margin that its record gives, which was
never committed, and stopped at global route. Run 10 added the ECO stage.
Run 11 restitched the scan chains on the layout of commit 3f4c037, without
the ECO, and ran only the slack and power checks. Run 12 joined both and
recorded the figures of ``signoff.csv``. Run 13 is the release run of
release 1.0, ``make signoff`` from a clean checkout, which rebuilt run 12's
layout exactly. Run 14 is ECO 1 on run 13's database, signed off as
``parakou_jc_eco1`` and recorded in ``signoff.csv``. Run 15 is the
release run of release 1.1, ``make signoff`` of both levels from a clean
checkout; its row gives the 1.1 figures, and the 1.0 level repeated run
13 exactly.

Runs 16 to 27 belong to the 1.26 GHz grade, ``parakou_jc_1g26``, at
793 ps. Run 16 timed the final layout of release 1.1 at that clock with
the 1.1 sign-off run's parasitics, so its area is 1.1's. Run 17 compared
three syntheses. Runs 18 to 23 are layouts of the grade; runs 20 and 21
were judged on the ECO stage's report (run 20 on sign-off's extraction of
the routed DEF, run 21 on the flow's own extraction after its incremental
routing), and runs 19, 22 and 23 on
sign-off's ``slack`` check of the final DEF. Run 24 is the grade's first
whole sign-off (``make signoff-1g26``) and run 25 the whole sign-off run
that recorded its figures in ``signoff.csv``. Run 26 is the release run of
release 1.2, ``make signoff`` of all three levels from a clean checkout;
its row gives the grade's figures, and the 1.0 and 1.1 levels repeated
runs 13 and 15 exactly. Run 27 is the release run of release 1.2.1, the same
command after the testbench's row capacity was raised, on the same three
layouts; its row gives the grade's figures. Run 28 reran the function checks of every
level after the runs ``reset_capture`` and ``capture_update`` were added,
on the layouts of run 27, and has no row of its own. Run 29 is ``make
signoff`` of all three levels from a clean checkout after release 1.1 and
the grade were brought within twelve bench runs, on the same three
layouts. Run 30 is the release run of release 1.2.2, the same command
after the testbench's watchdog was made exact; its row gives the grade's
figures. The overflow of the grade's
runs is the global router's last count, which detailed routing cleared.

Runs 31 to 35 belong to the low-power revision, ``parakou_jc_lp``, at 889
ps. Run 31 split the power of the 1.1 layout by group and has its area.
Run 32 holds the first three layouts of the revision and the clock trees
tried on them; its row is the first layout at the clock tree, on the
flow's estimate. Run 33 ran with the settings of commit 1deb126 plus a
power recovery step that was then dropped, and failed sign-off on 61 open
nets. Run 34 signed off the layout of commit 1deb126, but the hand-off
models' ``clk`` arrival missed 1.1's by 26.5 ps. Run 35 signed off the
layout of commit e99ed2b with every project script passing and recorded
its figures in ``signoff.csv``. Run 36 is the release run of release 1.3,
``make signoff`` of all four levels from a clean checkout, which rebuilt
the final DEFs of runs 13, 15, 30 and 35 exactly; its row gives the
revision's figures. The revision's power on the workload was
57.87, 57.88 and 57.88 mW in runs 33 to 36, against 61.77 mW for 1.1 in
run 31.

Runs 37 to 40 belong to release 1.4. Run 37 holds the three first layouts
of the spare base, and its row is the first base, judged by a partial
sign-off run. Run 38 signed off the third base (final DEF f0ac6184) and
recorded its figures, and run 39 made ECO 2 on it in metal and recorded
its figures, open only on the frozen check's M1 item. Run 40 is the
release run of release 1.4, ``make signoff`` of all five levels from a
clean checkout, which rebuilt the final DEFs of runs 13, 15, 30, 38 and
39 exactly; its row gives the spare base's figures, which ECO 2's equal.
The overflow of runs 38 and 40 is the global router's last count on the
spare base, which its next round cleared, and run 40's rebuild routed
the base again with the same counts. The first base of run 37 kept no
global route log, and ECO 2 routed only the nets that it changed, so runs
37 and 39 have no overflow figure.

Run 41 routed the spare base's clock tree stage globally again with the
congestion report (``make lp-congestion``), without rebuilding it, and set
from that route the acceptance figure for the compact derivative's global
route. Its area is the cell area of that stage.

Run 42 laid out the compact derivative twice, judged both at global
route, and signed off the second layout (``make signoff-compact``). Its
overflow is the global router's last count before its next round cleared
it, as for runs 38 and 40.

Run 43 is the release run of release 1.5, ``make signoff`` of all six
levels from an empty build folder, which rebuilt the final DEFs of runs
13, 15, 30, 38, 39 and 42 exactly. Its row gives the compact derivative's
figures. A first attempt of it stopped on a fault of the lanes' order,
which its record describes.

Run 44 laid out the compact derivative once more with ECO 3 in its RTL and
signed it off (``make signoff-compact``). Its overflow is the global
router's last count before its next round cleared it.

Run 45 is the release run of release 1.6, ``make signoff`` of all six
levels from an empty build folder, which rebuilt the final DEFs of runs
13, 15, 30, 38, 39 and 44 exactly. Its row gives the compact derivative's
figures.
