.. ----------------------------------------------------------------------------
.. 26-release-1.2.rst  Release 1.2, make signoff of three levels
.. ----------------------------------------------------------------------------

=====================================================
Run 26: release 1.2, make signoff of three levels
=====================================================

A fresh clone of commit b35410e, placed beside the folder of the locked
limits so that the lock check applies, with an empty build folder and an
environment that named only the search path, a temporary home and the kit
folders, ran ``make signoff``. It rebuilt release 1.0 to GDS at 12
threads, signed it off and ran the project's scripts on it, built ECO 1 on
that database and did the same for ``parakou_jc_eco1``, then built the
1.26 GHz grade from its patched copy at its pinned 8 threads and did the
same for ``parakou_jc_1g26``, 94 minutes in all. The summaries were

::

   parakou_jc                  parakou_jc_eco1             parakou_jc_1g26
   flow           475 s  pass  flow           137 s  pass  flow           529 s  pass
   signoff-run   1168 s  pass  signoff-run   1168 s  pass  signoff-run   1462 s  FAIL
   stage-slack     10 s  pass  stage-slack      5 s  pass  stage-slack      9 s  pass
   broadcast-loads 11 s  pass  broadcast-loads  6 s  pass  broadcast-loads  9 s  pass
   vt-share        11 s  pass  vt-share         6 s  pass  vt-share         9 s  pass
   check-floorplan  7 s  pass  check-floorplan 18 s  pass  check-floorplan 54 s  pass
   scan-shift      79 s  pass  scan-shift      89 s  pass  scan-shift     122 s  pass
   reset-xcheck    12 s  pass  reset-xcheck    10 s  pass  reset-xcheck    11 s  pass
   bench-runs       9 s  pass  bench-runs      11 s  pass  bench-runs      12 s  pass
   clock-tree      11 s  pass  clock-tree       6 s  pass  clock-tree       9 s  pass
   handoff         41 s  pass  handoff         36 s  pass  handoff         44 s  pass
   test-handoff    14 s  pass  test-handoff    10 s  pass  test-handoff    18 s  pass

and the sign-off verdicts

::

   SIGNOFF PASS parakou_jc: 29 passed
   SIGNOFF PASS parakou_jc_eco1: 30 passed
   SIGNOFF OPEN parakou_jc_1g26 (not signed off): 26 passed; open: bench,
   coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels,
   faults

``make signoff`` ended with an error because the grade's sign-off step
does not accept an OPEN verdict.

1 Rebuilt layouts
=================

The 1.0 final DEF has checksum 5c5665d7, that of runs 12, 13 and 15, and
the ECO 1 final DEF b23f074d, that of run 15, so the changes of the flow
scripts for the grade (constraint names from variables, the ring chain and
launch-flop settings, which 1.0 does not set) left both releases exactly
as they were. The grade's final DEF, checksum 30dbee5d, equals that of the
working build of runs 23 to 25, and its ``record`` check passed against
run 25's figures.

2 The grade
===========

Every check of the grade that does not run the ``status`` run passed,
among them slack (+5.2 ps setup at SS, +6.6 ps hold at FF), clocks,
electrical, sdc, constrained, exceptions, crossings, the frozen outline
and pins of 1.1, DRC, LVS, IR drop, power, equivalence, the goals and the
record. The four open checks fail on that run alone and stand on their
pending rows. The stage table on the run's SS parasitics read

::

   stage    slack ps endpoints    above ps
   in          171.3       129       126.3
   S2          177.3       660       132.3
   S3           45.0       996         0.0
   S4           46.4      1140         1.4
   S5           45.5       836         0.5
   S6           46.2       916         1.2
   S7           45.5       612         0.5
   S8           48.1       708         3.1
   S9           45.2       132         0.2
   out         153.7       129       108.7
   STAGE SLACK PASS

The broadcast count found at most 20 loads, the SLVT share was 25.7%, all
115 ``ring_clk`` flops stood in chain 7, the scan shift passed through all
16 chains, and the bench runs ended OPEN with 19 runs passing and the
listed ``status`` run failing. The clock tree put ``clk`` between 163.8
and 235.2 ps at SS (255.4 ps at the latest with the derate), and both
timing models passed the budget check at 793 ps.

3 CI
====

``.ci/run`` on a clean clone of commit fe89070, with an empty home,
passed its 21 steps in 928 s at 8 threads. The grade's steps took 49 s
(function sign-off), 90 s (flow through global placement), 10 s (bench
runs), 33 s (equivalence), 141 s (early sign-off) and 5 s (floorplan
check).
