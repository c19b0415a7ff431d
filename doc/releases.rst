.. ----------------------------------------------------------------------------
.. releases.rst  Releases of the slice and their measured figures
.. ----------------------------------------------------------------------------

========================
Parakou-JC release notes
========================

1 Design
========

Every release of the slice is a tagged commit from which ``make signoff``
rebuilds each of its sign-off levels from a clean checkout, runs the
sign-off command and the project's own scripts on each final layout, and
builds the hand-off views. That run is the release run, and its record
stands in ``runs/``. A level that a release brings stays in every later
release and rebuilds to the same final DEF, unless a later release states
a new layout for it. Only SIGNOFF PASS is signed off.

The RTL of release 1.0 is frozen at commit f18c961 and its outline at the
die of run 07. Later releases change the RTL only through patches that
make applies to a copy of the sources: ``eco/`` for release 1.1,
``grade/`` on top of it for the 1.26 GHz grade, ``eco2/`` on top of ECO
1's for ECO 2, and ``eco3/`` on top of ECO 2's for ECO 3. The low-power
revision uses the 1.1 sources unchanged, and the compact derivative ECO
3's patched copy.

The table lists the releases with their release runs.

=======  ========  =======  ===  =====================================  ==========
Release  Tag       Commit   Run  Change                                 Signed off
=======  ========  =======  ===  =====================================  ==========
1.0      v1.0      50ced18  13   the slice, ``parakou_jc``              1 of 1
1.1      v1.1      0d621df  15   ECO 1, ``parakou_jc_eco1``             2 of 2
1.2      v1.2      b35410e  26   1.26 GHz grade, ``parakou_jc_1g26``    2 of 3
1.2.1    v1.2.1    74688fb  27   testbench capacity of 65,536 rows      3 of 3
1.2.2    v1.2.2    58f0826  30   two run files added to the bench       3 of 3
1.3      v1.3      ffd8efd  36   low-power revision, ``parakou_jc_lp``  4 of 4
1.4      v1.4      663712e  40   spare base, ECO 2 ``parakou_jc_eco2``  4 of 5
1.5      v1.5      2ddbab1  43   compact derivative                     5 of 6
                                     ``parakou_jc_compact``
1.6      v1.6      77c7b40  45   ECO 3 in the compact derivative        5 of 6
=======  ========  =======  ===  =====================================  ==========

2 Release 1.0
=============

Release 1.0 is commit 50ced18, tagged ``v1.0``, and run 13 is its release
run. The table gives each target against the measured result. Every
figure comes from run 13, with the sign-off command's own extraction, and
run 15 reproduced them on the same layout.

================================  ==================  ==========================
Target                            Limit               Measured (run 13)
================================  ==================  ==========================
core clock at SS, 0.63 V, 100 C   889 ps              setup +87.7 ps
hold at FF and SS, both modes     0                   +6.7 ps (FF), +21.3 ps (SS)
throughput                        8 samples/cycle     8.0
sample latency                    at most 12 cycles   9
error to partial sum              at most 10 cycles   7
combined sum to lane phase        at most 8 cycles    7
clock insertion delay at SS       at most 350 ps      254.4 ps (latest 275.5)
SLVT share                        at most 32%         27.1%
starting utilization              54%                 54.15%
outline                           1.5:1, frozen       178.20 x 118.80 um die
static IR drop, each rail         at most 2%          0.41%
DRC, LVS, router markers          none                0, pass, 0
stage slack spread                at most 150 ps      133.8 ps (S8 tightest)
broadcast register loads          at most 24          20
placed cells                      about 50,000        59,971 with tree and hold
                                                      buffers (53,326 synthesized)
================================  ==================  ==========================

The per-stage slack table and the broadcast load table stand in the
record of run 13, timed with the sign-off run's SS parasitics of the final
layout. SRAM timing, power and IR drop rest on the SRAM's typical-only
Liberty view and are estimates, and the GDS holds no layout of the SRAM.

``make handoff`` builds the views of release 1.0 into ``build/handoff/``
from the final database and reads each of them back:

* GDS and LEF
* the gate-level netlist
* SPEF and Liberty models at SS and FF
* the ``func`` and ``shift`` constraints
* the edge pin order

None of them is committed. The integration notes say how the top places
28 slices from these views and what the models leave out.

3 Release 1.1
=============

Release 1.1 adds two sticky status bits to the capture word, estimate
limit (bit 49) and integrator hold (bit 50), so that the controller sees a
loop that reached a limit between two captures (specification, section
7.4). It was built as ECO 1 on the signed-off 1.0 database. The RTL and
testbench changes are patches in ``eco/``, applied to a copy, and
``eco/eco1.tcl`` brings the cones of the new and changed registers into
the routed 1.0 layout without moving a 1.0 cell (ECO 1 plan). Release 1.1
is commit 0d621df, tagged ``v1.1``, and run 15 is its release run.

The table gives the ECO's own targets, which were set from the synthesized
cones before the sign-off run, and the slice's targets that moved, against
run 15 on commit 0d621df. Every other figure of the 1.0 table holds for
1.1 within 0.4 ps or 0.1%.

================================  ==================  ==========================
Target                            Limit               Measured (run 15)
================================  ==================  ==========================
1.0 cells moved or resized        0                   0, 0
1.0 cells removed                 at most 2           2 (tie cells)
cells added                       at most 40          31
nets rerouted                     at most 100         83
core clock at SS                  889 ps              setup +88.2 ps
hold at FF and SS, both modes     0                   +6.1 ps (FF), +21.2 ps (SS)
stage slack spread                at most 150 ps      133.9 ps (S8 tightest)
broadcast register loads          at most 24          20
SLVT share                        at most 32%         27.1%
clock insertion delay at SS       at most 350 ps      254.5 ps (latest 275.7)
power on the workload             none                61.77 mW (1.0: 61.76)
placed cells                      about 50,000        60,000
================================  ==================  ==========================

The record of run 15 gives the stage slack table, the broadcast loads and
the sign-off lines of both levels. ``make handoff-eco1`` builds the 1.1
views into ``build/eco1/handoff``, and the integration notes, section 10,
say what the top must know about them.

4 Releases 1.2 to 1.2.2
=======================

Release 1.2 adds a speed grade of the 1.1 slice at 1.26 GHz (793 ps), for
a receive path of 25 slices that carries the same 126 GS/s per
polarization as 28 slices at 1.125 GHz. The grade is laid out afresh as a
sign-off level of its own in the outline, pins, pin order and SRAM places
of 1.1, so that the top's row of slices keeps its pitch and pin plan. Its
one RTL change is the ramp's time line for 25 slices (100 chip samples a
cycle, 10485 / 2\ :sup:`16` for 4/25) with the slice index clamped at 24.
That change is a patch in ``grade/`` applied on top of the 1.1 copy, so
``rtl/`` and ``eco/`` stay as they are and ``make`` still rebuilds the 1.0
and 1.1 final DEFs exactly. The integration notes, section 11, say what
the top must change.

Release 1.2 (commit b35410e, tagged ``v1.2``, run 26) left the grade at
SIGNOFF OPEN, because its ``status`` run needs 34,866 rows at 793 ps and
the testbench then held 32,768. Release 1.2.1 (commit 74688fb, tagged
``v1.2.1``, run 27) raises the testbench's capacity to 65,536 rows, which
holds the longest run of every level with margin (verification summary,
section 1), and changes nothing else. Every function check of the grade
passes from then on.

Release 1.2.2 (commit 58f0826, tagged ``v1.2.2``, run 30) changes only the
testbench, its run lists and the scripts that read them, and neither
design nor layout. It adds two runs for open verification items of
release 1.1. ``reset_capture`` is a core reset after the ring side has
seen a capture's acknowledge (design review E1), at every level, and
``capture_update`` shifts out whole the answers of captures given with an
update, at 1.1 and the grade. The sign-off command admits twelve bench
runs, so a run of the testbench can now play several run files in turn,
each checked as a run of its own. Release 1.1 and the grade play their
fourteen files in twelve runs with two pairs (verification summary,
section 1), and release 1.0 keeps twelve single runs. Coverage and mutant
figures are those of release 1.2.1.

The table gives the grade's targets against run 30 on commit 58f0826, with
the sign-off command's own extraction. The layout figures equal those of
runs 24 to 27, since the final DEF is the same.

================================  ==================  ==========================
Target                            Limit               Measured (run 30)
================================  ==================  ==========================
core clock at SS, 0.63 V, 100 C   793 ps              setup +5.2 ps
hold at FF and SS, both modes     0                   +6.6 ps (FF), +22.7 ps (SS)
throughput                        8 samples/cycle     8.0
sample latency                    12, kept at 9       9
error to partial sum              10, kept at 7       7
combined sum to lane phase        8, kept at 7        7
clock insertion delay at SS       at most 350 ps      235.2 ps (latest 255.4)
SLVT share                        at most 32%         25.7%
starting utilization              recorded            53.65%
outline, pins, pin order          those of 1.1        unchanged (frozen check)
static IR drop, each rail         at most 2%          0.48%
DRC, LVS, router markers          none                0, pass, 0
stage slack spread                at most 150 ps      132.3 ps (S3 tightest)
broadcast register loads          at most 24          20
placed cells                      about 50,000        57,863 (52,021 synthesized)
power on the workload             none                68.30 mW (1.1: 61.77)
bench, gate-level simulation      every run passes    12 of 12 (14 run files) on
                                                      RTL and both netlists
coverage, lines and branches      at least 90%        100%, 100%
mutants, general and control      85%, 70%            29 of 30, 20 of 20
project scripts                   pass                all pass
================================  ==================  ==========================

The surviving mutant, the SRAM 2 chip enable stuck at 1, is that of
releases 1.0 and 1.1, and the project's SRAM pin watch catches it. The
records of runs 16 to 30 give the grade's starting budget (run 16), the
synthesis choice, each layout run, the release runs, the function checks
of run 28 and the first sign-off with paired runs (run 29), and say what
each left unchecked. The picture of the grade's final layout,
``runs/27-grade-final.png``, stands beside the record of run 27. Figures
that rest on the SRAM's typical-only view are estimates.

5 Release 1.3
=============

Release 1.3 (commit ffd8efd, tagged ``v1.3``, run 36) adds a low-power
revision of the 1.1 slice, ``parakou_jc_lp``, for the 28-slice path. It
is the 1.1 RTL, unchanged and proved equal, laid out afresh at 889 ps in
the outline, pins, pin order, straps and SRAM places of 1.1. The ``clk``
arrival of its models stays within 10 ps of 1.1's, so the top drops it
into the same row with new timing views only (integration notes, section
12). Run 36 signed off all four levels of the release.

The power comes back at its causes, each measured on the 1.1 layout first
(run 31):

* RVT joins the logic, and repair keeps +30 ps outside the sample path and
  the stage floor inside it.
* The smallest drives are allowed, and hold repair pads with HB delay
  cells.
* Input registers that drive no output get earlier clock branches.
* The clock tree takes clusters of 40 sinks.

Releases 1.0, 1.1 and the grade rebuild to the same final DEFs. The
records of runs 31 to 36 give each step, the failures among them.

The table gives the revision's targets against run 35 on commit e99ed2b,
with the sign-off command's own extraction, beside release 1.1. Run 36
rebuilt the same layout from a clean checkout and repeated the figures.

================================  ==================  ==============  ==================
Target                            Limit               1.1 (run 15)    Measured (run 35)
================================  ==================  ==============  ==================
power on the workload, TT         at most 60.0 mW     61.77 mW        57.88 mW
cell area                         at most 8,600 um2   8,865.4 um2     8,311.1 um2
core clock at SS, 0.63 V, 100 C   889 ps, +20 kept    +88.2 ps        +38.5 ps
hold at FF, both modes            +5 kept             +6.1 ps         +7.7 ps
``clk`` mean arrival in the       within 10 ps of     204.2, 125.4    209.5, 126.0
models, SS and FF                 1.1's               ps              ps
port skew, SS, TT and FF          at most 44.4 ps     18.7, 15.9,     33.0, 22.1,
                                                      14.0 ps         16.6 ps
clock insertion delay at SS       at most 350 ps      254.5 ps        243.6 ps
SLVT share                        at most 32%         27.1%           24.1% (RVT
                                                                      32.9%)
stage slack spread                at most 150 ps      133.9 ps        128.3 ps
broadcast register loads          at most 24          20              18
hold buffers                      recorded            2,968           2,606
static IR drop, each rail         at most 2%          0.41%           0.42%
outline, pins, SRAM places        those of 1.1        -               unchanged
placed cells                      about 50,000        60,000          57,948
DRC, LVS, router markers          none                0, pass, 0      0, pass, 0
bench, coverage, mutants          those of 1.1        16 of 16,       16 of 16,
                                                      100%, 29 of 30  100%, 29 of 30
project scripts                   pass                all pass        all pass
================================  ==================  ==============  ==================

The record of run 35 gives the revision's figures beside 1.1's, the power
breakdown of both, the hold buffers by class and the stage slack table,
and its picture ``runs/35-lp-final.png`` shows the final layout. ``make
handoff-lp`` builds the revision's views into ``build/lp/handoff``.
Power, timing and drop through the SRAMs rest on the SRAM's typical-only
view and are estimates. The revision's final DEF of this release is
3649ac49, and it rebuilds from the tag ``v1.3``.

6 Release 1.4
=============

Release 1.4 (commit 663712e, tagged ``v1.4``, run 40) gives the revision a
base of spare cells and proves it with a change of function made in metal
alone. From this release on, the revision's layout is the spare base.
Release 1.3's layout rebuilds from its tag, and releases 1.0, 1.1 and the
grade keep their final DEFs. The integration notes, section 13, say what
the top must know about both levels.

6.1 Spare base
--------------

The revision's layout holds 49 spare groups (686 cells, 85.05 um2),
placed after global placement on an 8 by 5 grid and beside the control
and recursion registers, so that every register lies within 22.2 um of a
group (run 38, final DEF f0ac6184). Each group has two scan flops, two
each of NAND2, NOR2 and inverters, an AOI21, an OAI21, an XOR2, a buffer
and an HB delay cell, tied through its own tie cell. The flops of the
group beside ``u_ring`` run on ``ring_clk`` at the head of their chains.

The table gives the spare base's targets against run 38, beside release
1.3.

================================  ==================  ==============  ==================
Target                            Limit               1.3 (run 35)    Measured (run 38)
================================  ==================  ==============  ==================
power on the workload, TT         at most 60.0 mW     57.88 mW        58.62 mW (spares
                                                                      0.14 mW)
cell area                         at most 8,600 um2   8,311.1 um2     8,426.4 um2
                                                                      (spares 85.05)
core clock at SS, 0.63 V, 100 C   889 ps, +20 kept    +38.5 ps        +48.9 ps
hold at FF, both modes            +5 kept             +7.7 ps         +6.6 ps
``clk`` mean arrival in the       within 10 ps of     209.5, 126.0    207.8, 125.9 ps
models, SS and FF                 204.2, 125.4 ps     ps
port skew, SS, TT and FF          at most 44.4 ps     33.0, 22.1,     33.5, 22.5,
                                                      16.6 ps         16.5 ps
spare groups, reach               every register      -               49 groups,
                                  within 25 um                        22.2 um
stage slack spread                at most 150 ps      128.3 ps        149.2 ps
static IR drop, each rail         at most 2%          0.42%           0.39%
placed cells                      about 50,000        57,948          58,832
================================  ==================  ==============  ==================

Power rose 0.73 mW over release 1.3, not the 0.1 to 0.2 mW that the plan
budgeted, because the spares shifted the placement and repair came out
differently. The stage spread keeps 0.8 ps. The records of runs 37 and 38
give each base and its figures, and ``runs/37-lp-spares.png`` shows the
spare groups on the signed-off base.

6.2 ECO 2
---------

ECO 2, the level ``parakou_jc_eco2``, adds bit 51 of the capture word,
ramp cut short (specification, section 7.4), on the spare base. It uses
four spare gates and one spare flop, reroutes 13 nets on M2 and M3, and
adds, removes, moves or resizes no cell (run 39).

The table gives ECO 2's own targets against run 39.

================================  ==================  ==================
Target                            Limit               Measured (run 39)
================================  ==================  ==================
cells added, removed, moved,      0                   0, 0, 0, 0
resized
nets rerouted                     at most 15          13
new paths, setup SS and hold FF   +20, +5 kept        +425.2, +35.1 ps
layers left alone                 M1 and V4 to M9     V4 to M9; M1 by
                                                      the mask check
================================  ==================  ==================

The sign-off command's frozen check counts the M1 pad of every pin via
that ECO 2 adds or moves to another net as a change of M1 (13 of them),
although no M1 wire changes. That item stays open in ``signoff/pending``
with a reason that starts with ``tool:``, so ``parakou_jc_eco2`` ends
SIGNOFF OPEN and is not signed off. The project's M1 mask check (``make
eco2-m1-mask``) stands in. All 31 M1 shapes that the ECO's routing adds or
removes lie inside the M1 pins of their cells, so the M1 mask is the
base's. The record of run 39 gives the mapping and the routing, and
``runs/39-eco2-routes.png`` shows the rerouted nets.

6.3 Release run
---------------

Run 40 rebuilt all five levels from a clean checkout to the final DEFs of
the earlier runs and ran each level's whole sign-off and the project's
scripts. The table gives each level's verdict and final DEF.

===================  ============================  =======  =========
Level                Layout                        Verdict  Final DEF
===================  ============================  =======  =========
``parakou_jc``       release 1.0 (run 13)          PASS     5c5665d7
``parakou_jc_eco1``  ECO 1 on 1.0 (run 15)         PASS     b23f074d
``parakou_jc_1g26``  1.26 GHz grade (run 30)       PASS     30dbee5d
``parakou_jc_lp``    spare base (run 38)           PASS     f0ac6184
``parakou_jc_eco2``  ECO 2 on the base (run 39)    OPEN     6294f9af
===================  ============================  =======  =========

Every project script passed on all five layouts. The ``record`` checks of
the spare base and of ECO 2 compared with the rows of runs 38 and 39 and
passed 20 of 20 items each. The run was made in two passes. The first ran
three lanes side by side and was stopped after the 1.0 sign-off run was
killed for lack of memory, and the second, with two lanes of six jobs
each, kept the first pass's layouts and rebuilt only ECO 2. The killed 1.0
run was not repeated on its own.

7 Release 1.5
=============

Release 1.5 (commit 2ddbab1, tagged ``v1.5``, run 43) adds the compact
derivative ``parakou_jc_compact`` for a top whose slice row must be
shorter. It is the release 1.4 function, the 1.1 sources with the ECO 1
and ECO 2 patches on a copy, synthesized and laid out afresh with the
revision's settings and spare groups in a die of 164.052 x 109.350 um,
84.7% of the 1.0 die area, with the spare base's ports in the same order
along every edge. Releases 1.0 to 1.4 keep their layouts and final DEFs.
The integration notes, section 14, say what the top must know.

7.1 Compact derivative
----------------------

The derivative fills its core to 64% at the start of placement by design,
where releases 1.0 to 1.4 keep the 54% of the requirements' outline, so
the two figures belong to different outlines. The north centre pin block
is the spare base's moved 147 tracks west, the lane 0 and lane 3 pin rows
follow the narrower columns, and the side pins keep their heights. The
table gives the derivative's targets against run 42, beside the spare
base.

================================  ==================  ==============  ==================
Target                            Limit               spare base      Measured (run 42)
                                                      (run 38)
================================  ==================  ==============  ==================
die                               164.052 x 109.350   178.20 x        164.052 x 109.350
                                  um, 17,939.0 to     118.80 um       um, 17,939.1 um2
                                  17,939.2 um2
start utilization                 about 64% by        53.88%          64.08%
                                  design
ports and pin order               as the spare base   -               0 changes
power on the workload, TT         at most 60.0 mW     58.62 mW        58.64 mW
cell area                         at most 8,600 um2   8,426.4 um2     8,480.4 um2
core clock at SS, 0.63 V, 100 C   889 ps, +20 kept    +48.9 ps        +54.8 ps
hold at FF, both modes            +5 kept             +6.6 ps         +8.0 ps
stage slack spread                at most 150 ps      149.2 ps        103.8 ps
SLVT share                        at most 32%         26.2%           28.9%
clock insertion at SS             at most 350 ps      246.8 ps        238.8 ps
port skew, SS, TT and FF          at most 44.4 ps     33.5, 22.5,     33.7, 24.7,
                                                      16.5 ps         22.3 ps
spare groups, reach               every register      49 groups,      49 groups,
                                  within 25 um        22.2 um         20.5 um
static IR drop, each rail         at most 2%          0.39%           0.31%
global route, tightest area       at most 92%         76%             85%
placed cells                      about 50,000        58,832          59,438
================================  ==================  ==============  ==================

The spread falls to 103.8 ps because the inner sample stages were
repaired and lifted 8 ps higher and the port stages came down with the
shorter wires. Run 41 set the global route's acceptance figure from the
spare base's own route, and run 42 gives the derivative's layouts. The
``clk`` arrival of the derivative's models is its own (199.9 ps at SS and
121.0 ps at FF), since the top balances a row of compact slices to them.

7.2 Release run
---------------

Run 43 rebuilt all six levels from an empty build folder to the final
DEFs of the earlier runs and ran each level's whole sign-off and the
project's scripts. The table gives each level's verdict and final DEF.

=======================  ==============================  =======  =========
Level                    Layout                          Verdict  Final DEF
=======================  ==============================  =======  =========
``parakou_jc``           release 1.0 (run 13)            PASS     5c5665d7
``parakou_jc_eco1``      ECO 1 on 1.0 (run 15)           PASS     b23f074d
``parakou_jc_1g26``      1.26 GHz grade (run 30)         PASS     30dbee5d
``parakou_jc_lp``        spare base (run 38)             PASS     f0ac6184
``parakou_jc_eco2``      ECO 2 on the base (run 39)      OPEN     6294f9af
``parakou_jc_compact``   compact derivative (run 42)     PASS     6b58ac7b
=======================  ==============================  =======  =========

Every project script passed on all six layouts, and the ``record`` check
of every level passed 20 of 20 items. ``parakou_jc_eco2`` stays open on
the frozen check's M1 item as at release 1.4. A first attempt of the run
stopped when the revision's lane reached its sign-off before ECO 1's
final layout existed, and ``make signoff`` now lays out 1.0 and ECO 1
before its lanes start.

Release 1.6 lays the derivative out again with ECO 3 (section 8). The
derivative's layout of release 1.5 (final DEF 6b58ac7b) rebuilds from the
tag ``v1.5``.

8 Release 1.6
=============

Release 1.6 (commit 77c7b40, tagged ``v1.6``, run 45) brings ECO 3 into
the compact derivative. A capture now reports the decision delay, block
length code, freeze and slice index of the configuration in force in the
cycle in which the core takes it, which is the new configuration from the
cycle after a commit (interface description, section 4.2). The snapshot
register takes the four fields from the next configuration instead of the
active copy, as every other unit in that cycle does. The change is ``eco3/rtl.patch``,
applied after the ECO 2 patches, and the run ``commit_capture`` of the
testbench patch ``eco3/tb.patch`` fails on the 1.4 RTL and passes with the
patch (verification summary, section 9).

The derivative is synthesized and laid out afresh from the patched copy
with the settings of release 1.5. Its floorplan, pins and spare grid are
those of run 42, and the synthesized netlist is new, so placement, tree
and routing differ. Releases 1.0 to 1.4 keep their layouts, final DEFs
and function, so a capture taken in the cycle after a commit still gives
the old fields at those levels.

8.1 Compact derivative with ECO 3
---------------------------------

The table gives the derivative's targets against run 44, beside its
layout of release 1.5.

================================  ==================  ==============  ==================
Target                            Limit               release 1.5     Measured (run 44)
                                                      (run 42)
================================  ==================  ==============  ==================
ports and pin order               as the spare base   0 changes       0 changes
start utilization                 about 64% by        64.08%          63.57%
                                  design
power on the workload, TT         at most 60.0 mW     58.64 mW        58.35 mW
cell area                         at most 8,600 um2   8,480.4 um2     8,396.1 um2
core clock at SS, 0.63 V, 100 C   889 ps, +20 kept    +54.8 ps        +55.1 ps
hold at FF, both modes            +5 kept             +8.0 ps         +7.3 ps
stage slack spread                at most 150 ps      103.8 ps        133.9 ps
SLVT share                        at most 32%         28.9%           21.2%
clock insertion at SS             at most 350 ps      238.8 ps        241.4 ps
port skew, SS, TT and FF          at most 44.4 ps     33.7, 24.7,     39.5, 28.5,
                                                      22.3 ps         22.6 ps
spare groups, reach               every register      49 groups,      49 groups,
                                  within 25 um        20.5 um         20.4 um
static IR drop, each rail         at most 2%          0.29%, 0.31%    0.31%, 0.33%
global route, tightest area       at most 92%         85%             75%
placed cells                      about 50,000        59,438          58,172
================================  ==================  ==============  ==================

Synthesis mapped the patched copy to 51,958 cells where release 1.5 had
52,959, with the same 8,965 registers, so the layout starts from a
different netlist. The stage spread rises to 133.9 ps because the output
stage keeps 240.7 ps while S7 is the lowest inner stage at 106.8 ps, and
port skew at SS rises to 39.5 ps, 4.9 ps inside its window. The ``clk``
arrival of the models is 208.4 ps at SS and 125.7 ps at FF (integration
notes, section 14.3).

The record of run 44 gives the layout, its global route and the stage
slack table, and its picture ``runs/44-compact-final.png`` shows the final
layout.

8.2 Release run
---------------

Run 45 rebuilt all six levels from an empty build folder to the final
DEFs of the earlier runs and ran each level's whole sign-off and the
project's scripts. The table gives each level's verdict and final DEF.

=======================  ==============================  =======  =========
Level                    Layout                          Verdict  Final DEF
=======================  ==============================  =======  =========
``parakou_jc``           release 1.0 (run 13)            PASS     5c5665d7
``parakou_jc_eco1``      ECO 1 on 1.0 (run 15)           PASS     b23f074d
``parakou_jc_1g26``      1.26 GHz grade (run 30)         PASS     30dbee5d
``parakou_jc_lp``        spare base (run 38)             PASS     f0ac6184
``parakou_jc_eco2``      ECO 2 on the base (run 39)      OPEN     6294f9af
``parakou_jc_compact``   compact with ECO 3 (run 44)     PASS     e04d2445
=======================  ==============================  =======  =========

Every project script passed on all six layouts, and the ``record`` check
of every level passed 20 of 20 items. ``parakou_jc_eco2`` stays open on
the frozen check's M1 item as at release 1.4.

