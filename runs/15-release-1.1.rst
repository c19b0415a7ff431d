.. ----------------------------------------------------------------------------
.. 15-release-1.1.rst  Release 1.1, make signoff of both levels
.. ----------------------------------------------------------------------------

=====================================================
Run 15: release 1.1, make signoff of both levels
=====================================================

A fresh clone of commit 0d621df, placed beside the folder of the locked
limits so that the lock check applies, with an empty build folder and an
environment that named only the search path, a temporary home and the kit
folders, ran ``make signoff`` with 12 threads. It rebuilt release 1.0 to
GDS, signed it off and ran the project's scripts on it, then built ECO 1 on
that database and did the same for ``parakou_jc_eco1``, 51 minutes in all.
The summaries were

::

   parakou_jc                          parakou_jc_eco1
   flow                500 s  pass     flow                108 s  pass
   signoff-run        1092 s  pass     signoff-run        1043 s  pass
   stage-slack           6 s  pass     stage-slack           5 s  pass
   broadcast-loads       7 s  pass     broadcast-loads       5 s  pass
   vt-share              7 s  pass     vt-share              5 s  pass
   check-floorplan       5 s  pass     check-floorplan      12 s  pass
   scan-shift           72 s  pass     scan-shift           60 s  pass
   reset-xcheck          9 s  pass     reset-xcheck          7 s  pass
   bench-runs            9 s  pass     bench-runs           10 s  pass
   clock-tree            9 s  pass     clock-tree            6 s  pass
   handoff              36 s  pass     handoff              36 s  pass
   test-handoff         12 s  pass     test-handoff         10 s  pass

and the sign-off verdicts

::

   SIGNOFF PASS parakou_jc: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

The lock check passed at both levels. The 1.0 final DEF has the checksum
of runs 12 and 13, so ``make`` still rebuilds the 1.0 database exactly, and
its ``record`` check passed 20 of 20 items. The ECO's flow step, which
includes the cone script's bad-input test, rebuilt the ECO layout in 108 s
to the same DEF as the working build of commit 0d621df. Its ``record``
check passed 20 of 20 items against run 14's figures, and its frozen check
and goals gave

::

   cells_moved 0 (at most 0)
   cells_resized 0 (at most 0)
   cells_removed 2 (at most 2)
   cells_added 31 (at most 40)
   nets_rerouted 83 (at most 100)

1 Figures of both releases
==========================

=============================  =================  =================
Figure                         1.0                1.1
=============================  =================  =================
setup slack at SS              +87.7 ps           +88.2 ps
hold slack at FF               +6.7 ps            +6.1 ps
hold slack at SS               +21.3 ps           +21.2 ps
placed cells                   59,971             60,000
cell area                      8,861.6 um2        8,865.4 um2
power on the workload          61.76 mW           61.77 mW
static IR drop                 0.41%              0.41%
wire length                    224,149 um         224,570 um
clock insertion at SS          159.2 to 254.4 ps  159.3 to 254.5 ps
clock skew, port skew          39.1, 18.6 ps      39.3, 18.7 ps
stage slack spread             133.8 ps           133.9 ps
broadcast loads, most          20                 20
SLVT share                     27.1%              27.1%
scan chains                    559 to 560 flops   559 to 560 flops
coverage, lines and branches   100%, 100%         100%, 100%
mutants caught                 29 of 30, 20 of 20 29 of 30, 20 of 20
DRC, router markers            0, 0               0, 0
=============================  =================  =================

The worst hold path at FF of 1.1 is a new scan link inside one clock leaf,
``u_config.hold_seen_q`` to ``u_delay_line.sel_prev_q[1]``, at +6.1 ps.
The worst setup path is 1.0's, ``scan_in[7]`` to
``u_ring.shift_q[54]``, 0.5 ps better than in 1.0; its cause was not
traced.

2 Stage slack table of 1.1
==========================

``make stage-slack STAGE=finish`` on the ECO layout with the ECO sign-off
run's SS parasitics read

::

   stage    slack ps endpoints    above ps
   in          233.8       129       122.1
   S2          206.4       660        94.7
   S3          125.0       996        13.3
   S4          116.0      1140         4.3
   S5          126.5       836        14.8
   S6          125.2       916        13.5
   S7          119.3       612         7.6
   S8          111.7       708         0.0
   S9          116.1       132         4.4
   out         245.6       129       133.9
   STAGE SLACK PASS

and the broadcast count ended with

::

   u_phase.u5_unit_copy_q[1][22]$_DFF_P_                               20
   registers 2466, over 24 loads 0
   BROADCAST LOADS PASS

3 Hand-off views
================

Both levels built and read back their views, and both timing models of
each passed the budget check (824 ports at SS and FF). Every port margin
of the 1.1 models lies within 0.2 ps of 1.0's, and the ``clk`` mean
arrival at SS is 204.2 ps in both.

4 What was seen
===============

At the ECO level make printed ten warnings that the ECO's rules for
``build/eco1`` override the 1.0 stage rules, because that level runs the
1.0 steps with ``build/eco1`` as the build folder. The ECO's rules are the
ones meant, and the layout files are never remade at that level, so no
result changed, but the overlap of the two rule sets is a weakness of the
make structure. Nothing failed and nothing was left unchecked beyond the
checks that the verdicts call not applicable.
