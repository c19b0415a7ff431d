.. ----------------------------------------------------------------------------
.. 16-1.1-at-793.rst  Release 1.1 layout timed at 793 ps
.. ----------------------------------------------------------------------------

========================================
Run 16: the release 1.1 layout at 793 ps
========================================

Run 16 timed the final layout of release 1.1 (the database of run 15, DEF
checksum b23f074d) at the 793 ps clock of the 1.26 GHz grade, to give the
grade its starting budget. Nothing was rebuilt. The parasitics are the
SS and FF extraction of the sign-off run of ``parakou_jc_eco1`` in run 15,
and both modes were timed at both corners with scan_en held low in
``func``, as sign-off holds it. The command was

::

   make endpoint-classes BUILD=build/eco1 STAGE=finish \
       SPEF_DIR=build/signoff/parakou_jc_eco1/parasitics LEVEL_SETTINGS=...

once with the 1.1 functional constraints with every 889 replaced by 793,
and once with ``constraints/func_1g26.sdc`` of commit 5ca9a53, which
times ``scan_in[6]`` and ``scan_in[7]`` against ``ring_clk``.
``make stage-slack`` gave the stage table on the same parasitics.

1 Failing endpoints
===================

The table lists every endpoint below zero, by class. No hold check and no
path of the shift mode failed, and no sample stage failed.

=============================  =========  ===========  =========================
Class                          Endpoints  Worst (ps)   Path
=============================  =========  ===========  =========================
crossing, scan input to ring   1          -7.9         ``scan_in[7]`` to
                                                       ``u_ring.shift_q[54]/SI``
recursion, estimate update     39         -6.0         ``u2_prop_shift_copy_q``
                                                       to ``estimate_q``,
                                                       ``estimate_copy_q``
=============================  =========  ===========  =========================

The crossing is fault G1 of the grade's review. The input delay of 400 ps
counts from the mean ``clk`` arrival at the registers (256.5 ps at SS), so
of the 793 ps crossing bound 114 ps remain for the port buffer and the two
hold buffers in front of the ring flop, which take 122 ps. Timed against ``ring_clk``, the
clock of the flop that takes it, the path leaves the list, and the second
timing gave the 39 recursion endpoints alone. The recursion class is the
estimate update of U3 (specification, section 7.1): a 32-bit three-input
sum with saturation behind the U2 shift copies, all SLVT already. The
plan's budget, built from the stage table and the port margins, had left
it out.

2 Stage table
=============

The stage table at 793 ps dropped by 96 ps from run 15's at every stage,
as the plan predicted, and still meets the spread.

::

   stage    slack ps endpoints    above ps
   in          137.8       129       122.1
   S2          110.4       660        94.7
   S3           29.0       996        13.3
   S4           20.0      1140         4.3
   S5           30.5       836        14.8
   S6           29.2       916        13.5
   S7           23.3       612         7.6
   S8           15.7       708         0.0
   S9           20.1       132         4.4
   out         149.6       129       133.9
   STAGE SLACK PASS

3 Budget for the grade
======================

The grade starts from these figures. The port stages keep 138 and 150 ps,
so the inner stages may sit anywhere from 0 to about 135 ps. Every inner
stage and the estimate update must gain some 20 to 30 ps over the 1.1
netlist to leave a margin for routing, and the scan input into the ring
needs its own clock. The SLVT share of 1.1 is 27.1%, which leaves about
2,900 cells below the 32% cap.

A first attempt of the check went wrong and is recorded because it cost
a rebuild: the target then named the stage database as a prerequisite, so
``make`` rebuilt the 1.0 flow into ``build/eco1`` before timing it. The
ECO 1 build was restored from the run 15 folder and the target now reads
the stage as it stands.
