.. ----------------------------------------------------------------------------
.. 29-paired-runs.rst  Sign-off of three levels with paired runs
.. ----------------------------------------------------------------------------

=========================================================
Run 29: make signoff of three levels with paired runs
=========================================================

Run 28 added ``reset_capture`` to every level and ``capture_update`` to
release 1.1 and the grade. Both levels then named fourteen bench runs,
and the sign-off command admits twelve, so their design checks failed on
that item alone and the head of the branch was SIGNOFF OPEN at two
levels::

   OPEN  design       13 of 14 items passed
           fail bench/runs: 14 runs (at most 12) [open: tool: ...]

The pending rows had called this a fault of the command. The limit of
twelve runs is a rule that the command states for every bench, so the
rows were removed and the bench was brought within it. Commit 703884d lets
one run of the testbench play several run files in turn (verification
summary, section 1). Commit 522344c makes the project's bench runs play
each file of a pair alone and adds the paired cases to ``make
test-bench-runs``. Commit 0f7c4d3 pairs the runs at release 1.1 and the
grade and empties the pending list. The RTL, the patches, the
constraints, the flow and the run files are those of release 1.2.1, and
``eco/tb.patch`` still applies with fuzz 0.

This run signed off all three levels, but it is not the release run. Its
testbench looked for a file's watchdog deadline every 100 ns, so the
watchdog could fire up to 100 ns later than in a run of its own, and a
run file shorter than its header read zeros for its missing rows.
Commit 334514b made the watchdog exact and a short file fail, and run 30
is the release run of release 1.2.2.

The table gives each level's runs.

=======  ====  =====  =================================================
Level    Runs  Files  Pairs
=======  ====  =====  =================================================
1.0      12    12     none
1.1      12    14     ``reset_core+reset_capture``,
                      ``capture_update+status``
grade    12    14     the same, read from ``grade/cases``
=======  ====  =====  =================================================

The first pair holds the two runs that reset the core in mid traffic.
The second holds the two runs of the status bits, with ``status`` last
so that its status summary and its check of a take in the cycle of each
event close the run. The runs that print figures and ``handshakes``,
which has a ring phase of its own, stay single.

A fresh clone of commit 0f7c4d3, placed beside the folder of the locked
limits so that the lock check applies, with an empty build folder and an
environment that named only the search path, a temporary home and the
kit folders, ran ``make signoff``. It took 107.3 minutes and ended with
exit code 0. The summaries were

::

   parakou_jc                  parakou_jc_eco1             parakou_jc_1g26
   flow           455 s  pass  flow           148 s  pass  flow           699 s  pass
   signoff-run   1508 s  pass  signoff-run   1352 s  pass  signoff-run   1501 s  pass
   stage-slack      9 s  pass  stage-slack      6 s  pass  stage-slack      7 s  pass
   broadcast-loads  8 s  pass  broadcast-loads  7 s  pass  broadcast-loads  8 s  pass
   vt-share        10 s  pass  vt-share         9 s  pass  vt-share         7 s  pass
   check-floorplan  7 s  pass  check-floorplan 19 s  pass  check-floorplan 48 s  pass
   scan-shift     103 s  pass  scan-shift     177 s  pass  scan-shift      92 s  pass
   reset-xcheck    12 s  pass  reset-xcheck    11 s  pass  reset-xcheck     8 s  pass
   bench-runs      12 s  pass  bench-runs      17 s  pass  bench-runs      14 s  pass
   clock-tree      12 s  pass  clock-tree       6 s  pass  clock-tree      10 s  pass
   handoff         40 s  pass  handoff         42 s  pass  handoff         34 s  pass
   test-handoff    15 s  pass  test-handoff    13 s  pass  test-handoff    12 s  pass

and the sign-off verdicts

::

   SIGNOFF PASS parakou_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_1g26: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 Rebuilt layouts
=================

The final DEFs have the checksums of releases 1.2 and 1.2.1: 5c5665d7 for
1.0, b23f074d for ECO 1 and 30dbee5d for the grade. The testbench and run
files are no input of any layout stage, so no stage moved, and the
grade's ``record`` check passed all 20 figures against run 25's row. The
layout figures are those of run 27: at the grade setup +5.2 ps at SS, hold
+6.6 ps at FF, 68.30 mW on the workload. The hand-off views are written
one corner a session and from constraints without ``set_driving_cell``,
so the fast view carries no slow delays.

2 Function
==========

Before this run, the function checks of each level ran on commit
0f7c4d3 with ``signoff run CONFIG -j 5 --only
lock,design,bench,coverage,mutants,gatesim`` on the netlists of run 27's
layouts, and passed at every level with the figures of the table. This
run repeated them. The table compares run 28 with this run.

=============  ====  ================  ========  ================  ======
Level          Runs  Bench             Gatesim   Coverage          Mutants
=============  ====  ================  ========  ================  ======
1.0, run 28    12    16 of 16, 3.05 s  24 of 24  379/379, 127/127  29/30,
                                                                   20/20
1.0, run 29    12    16 of 16, 3.00 s  24 of 24  379/379, 127/127  29/30,
                                                                   20/20
1.1, run 28    14    18 of 18, 4.79 s  28 of 28  387/387, 129/129  29/30,
                                                                   20/20
1.1, run 29    12    16 of 16, 4.91 s  24 of 24  387/387, 129/129  29/30,
                                                                   20/20
grade, run 28  14    18 of 18, 5.61 s  28 of 28  387/387, 129/129  29/30,
                                                                   20/20
grade, run 29  12    16 of 16, 5.10 s  24 of 24  387/387, 129/129  29/30,
                                                                   20/20
=============  ====  ================  ========  ================  ======

The design check passed 14 of 14 items at every level (``bench/runs: 12
runs (at most 12)``). Coverage gives lines and branches, mutants the
general and control draws, and the bench time is the simulation time of
all runs, which varies with the machine's load. The draw of mutants and
each verdict equal run 28's at every level. Only the run that caught some
of them changed, since a caught mutant names the first run that failed.
The survivor is still the SRAM chip enable stuck at 1 at SRAM 2, which
the project's pin watch catches. The longest runs are now the pairs:
``capture_update+status`` takes 42,482 cycles at 1.1 and 48,470 at the
grade (``bench_max_cycles``), each file within the testbench's 65,536
rows. The project's bench runs played every file alone, and passed 20,
22 and 22 runs. The 77 model tests passed, and ``tests/gen_cases.py
--grade 1g26`` wrote the grade's fourteen files again byte for byte from
the paired design file.

``make test-bench-runs`` showed that a pair cannot pass on its first
file. ``latency+lanes`` passed unaltered, failed with ``BENCH FAIL lanes:
bad header`` after ``FILE 1/2 latency passed`` with the header of
``lanes`` raised past the capacity, and failed with ``MISMATCH cycle 425:
smp_out_valid`` and ``BENCH FAIL lanes`` with one expected output of
``lanes`` inverted. Each case was seen to miss once on a scratch input
that left its alteration out.

3 Not checked
=============

At gate level the second file of each pair starts from the state that
the first file left, not from the random and all-ones starts that a run
of its own gets. In a run of several files the project's watches add
their counts over the files. Both are listed in the verification
summary, section 4. The ``status`` run still runs from the default ring
phase alone, and SRAM timing, power and drop rest on the SRAM's
typical-only view. CI was not part of this run. It ran afterwards as
``.ci/run`` on a clean clone of commit 2728a50, with an empty home, and
passed all 21 steps in 574 s, ``make test-bench-runs`` with its three
paired cases among them.
