.. ----------------------------------------------------------------------------
.. 30-release-1.2.2.rst  Release 1.2.2, twelve sign-off runs a level
.. ----------------------------------------------------------------------------

=========================================================
Run 30: release 1.2.2, make signoff of three levels
=========================================================

Run 29 signed off all three levels with release 1.1 and the grade
brought within the sign-off command's twelve bench runs, by pairs of run
files that one run plays in turn. Its testbench looked for a file's
watchdog deadline only every 100 ns, and a run file shorter than its
header read zeros for its missing rows. Commit 334514b makes the watchdog
wait for the deadline of the file being played, exactly as a run of its
own did, and fills the rows with ones before a file is read, so that a
short file fails on its row count. Commit 58f0826 adds both faults to
``make test-bench-runs``. Nothing else changed since run 29: the RTL, the
patches, the constraints, the flow, the run files and the pairings are
those of run 29, and ``eco/tb.patch`` still applies with fuzz 0.

The table gives each level's runs.

=======  ====  =====  =================================================
Level    Runs  Files  Pairs
=======  ====  =====  =================================================
1.0      12    12     none
1.1      12    14     ``reset_core+reset_capture``,
                      ``capture_update+status``
grade    12    14     the same, read from ``grade/cases``
=======  ====  =====  =================================================

A fresh clone of commit 58f0826, placed beside the folder of the locked
limits so that the lock check applies, with an empty build folder and an
environment that named only the search path, a temporary home and the
kit folders, ran ``make signoff``. It took 83.7 minutes and ended with
exit code 0. The summaries were

::

   parakou_jc                  parakou_jc_eco1             parakou_jc_1g26
   flow           365 s  pass  flow           107 s  pass  flow           543 s  pass
   signoff-run    930 s  pass  signoff-run   1065 s  pass  signoff-run   1431 s  pass
   stage-slack      7 s  pass  stage-slack      4 s  pass  stage-slack      9 s  pass
   broadcast-loads  7 s  pass  broadcast-loads  4 s  pass  broadcast-loads 10 s  pass
   vt-share         7 s  pass  vt-share         5 s  pass  vt-share        10 s  pass
   check-floorplan  5 s  pass  check-floorplan 21 s  pass  check-floorplan 70 s  pass
   scan-shift      55 s  pass  scan-shift      60 s  pass  scan-shift      82 s  pass
   reset-xcheck     8 s  pass  reset-xcheck     6 s  pass  reset-xcheck    10 s  pass
   bench-runs      11 s  pass  bench-runs      13 s  pass  bench-runs      17 s  pass
   clock-tree       7 s  pass  clock-tree       5 s  pass  clock-tree      11 s  pass
   handoff         33 s  pass  handoff         34 s  pass  handoff         39 s  pass
   test-handoff    10 s  pass  test-handoff     9 s  pass  test-handoff    13 s  pass

and the sign-off verdicts

::

   SIGNOFF PASS parakou_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_1g26: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 Rebuilt layouts
=================

The final DEFs kept the checksums of releases 1.2 and 1.2.1: 5c5665d7 for
1.0, b23f074d for ECO 1 and 30dbee5d for the grade. The grade's
``record`` check passed all 20 figures against run 25's row, and its
layout figures are those of run 27: setup +5.2 ps at SS, hold +6.6 ps at
FF, 68.30 mW on the workload.

2 Function
==========

Before this run the function checks of each level ran on commit 58f0826
(``signoff run CONFIG -j 5 --only
lock,design,bench,coverage,mutants,gatesim``, on the netlists of run 27's
layouts) and passed. The table gives this run's figures against run 28,
the last run in which release 1.1 and the grade named fourteen runs.

=============  ====  ================  ========  ================  ======
Level          Runs  Bench             Gatesim   Coverage          Mutants
=============  ====  ================  ========  ================  ======
1.0, run 28    12    16 of 16, 3.05 s  24 of 24  379/379, 127/127  29/30,
                                                                   20/20
1.0, run 30    12    16 of 16, 3.01 s  24 of 24  379/379, 127/127  29/30,
                                                                   20/20
1.1, run 28    14    18 of 18, 4.79 s  28 of 28  387/387, 129/129  29/30,
                                                                   20/20
1.1, run 30    12    16 of 16, 4.79 s  24 of 24  387/387, 129/129  29/30,
                                                                   20/20
grade, run 28  14    18 of 18, 5.61 s  28 of 28  387/387, 129/129  29/30,
                                                                   20/20
grade, run 30  12    16 of 16, 5.49 s  24 of 24  387/387, 129/129  29/30,
                                                                   20/20
=============  ====  ================  ========  ================  ======

The design check passed 14 of 14 items at every level, with ``bench/runs:
12 runs (at most 12)``. The bench time is the simulation time of all
runs, well inside the 40 s that the command allows. The draw of 51
mutants and every verdict equal run 28's at each level, and the survivor
is still the SRAM chip enable stuck at 1 at SRAM 2, which the project's
pin watch catches. The longest runs are the pairs ending in ``status``:
42,482 cycles at 1.1 and 48,470 at the grade (``bench_max_cycles``), each
file within the testbench's 65,536 rows. The project's bench runs played
every file alone and passed 20, 22 and 22 runs. The 77 model tests
passed, and the run files of 1.0 (12), 1.1 (4) and the grade (14) were
written again into scratch folders and matched the committed files byte
for byte.

``make test-bench-runs`` played ``latency+lanes`` five times on the
four-state simulator. Unaltered it passed, and with ``lanes`` altered it
failed after ``FILE 1/2 latency passed`` on each fault: ``bad header``
past the capacity, ``MISMATCH cycle 425: smp_out_valid`` for an inverted
expected output, ``the file holds fewer rows than its header counts`` for
a removed last row, and ``watchdog at cycle 7088, core done 1, ring done
0`` for a ring operation planned past every cycle. The sign-off build of
the testbench gave the same watchdog cycle. Each case was seen to miss
once on a scratch input that left its alteration out.

3 Not checked
=============

At gate level the second file of each pair starts from the state that
the first file left, not from the random and all-ones starts that a run
of its own gets. In a run of several files the project's watches add
their counts over the files. Both are listed in the verification
summary, section 4. The ``status`` run still runs from the default ring
phase alone, and SRAM timing, power and drop rest on the SRAM's
typical-only view. CI was not part of this run. It ran afterwards as
``.ci/run`` on a clean clone of commit 12246d7, with an empty home, and
passed all 21 steps in 841 s, ``make test-bench-runs`` with its five
paired cases among them.
