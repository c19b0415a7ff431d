.. ----------------------------------------------------------------------------
.. 27-release-1.2.1.rst  Release 1.2.1, the grade signed off
.. ----------------------------------------------------------------------------

==========================================================
Run 27: release 1.2.1, make signoff of three levels
==========================================================

Release 1.2 left the 1.26 GHz grade at SIGNOFF OPEN on one cause. Its
``status`` run needs 34,866 rows at 793 ps, and the testbench held 32,768,
so the model wrote no file and the grade's bench, gate-level, coverage and
mutant checks failed on that run (run 26). Commit f0fef86 raised the
testbench's capacity to 65,536 rows and changed nothing else in it.
Commit 2c59a29 raised the generator's limit to match, 8bc9d7f added the
grade's ``status`` file at 34,816 cycles, and 74688fb emptied the pending
list. The design, the grade's patch, the constraints and the flow are
those of release 1.2.

A fresh clone of commit 74688fb, placed beside the folder of the locked
limits so that the lock check applies, with an empty build folder and an
environment that named only the search path, a temporary home and the kit
folders, ran ``make signoff``. It took 94.6 minutes and ended with exit
code 0. The summaries were

::

   parakou_jc                  parakou_jc_eco1             parakou_jc_1g26
   flow           540 s  pass  flow           120 s  pass  flow           569 s  pass
   signoff-run   1170 s  pass  signoff-run   1188 s  pass  signoff-run   1466 s  pass
   stage-slack      7 s  pass  stage-slack      4 s  pass  stage-slack      8 s  pass
   broadcast-loads  8 s  pass  broadcast-loads  5 s  pass  broadcast-loads 12 s  pass
   vt-share         8 s  pass  vt-share         5 s  pass  vt-share         9 s  pass
   check-floorplan  6 s  pass  check-floorplan 19 s  pass  check-floorplan 61 s  pass
   scan-shift      69 s  pass  scan-shift      72 s  pass  scan-shift      80 s  pass
   reset-xcheck    13 s  pass  reset-xcheck     9 s  pass  reset-xcheck     9 s  pass
   bench-runs      10 s  pass  bench-runs      13 s  pass  bench-runs      11 s  pass
   clock-tree      11 s  pass  clock-tree       8 s  pass  clock-tree       8 s  pass
   handoff         43 s  pass  handoff         32 s  pass  handoff         40 s  pass
   test-handoff    13 s  pass  test-handoff    11 s  pass  test-handoff    18 s  pass

and the sign-off verdicts

::

   SIGNOFF PASS parakou_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_1g26: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 Rebuilt layouts
=================

The final DEFs have the checksums of release 1.2: 5c5665d7 for 1.0,
b23f074d for ECO 1 and 30dbee5d for the grade. The testbench and run files
are no input of any layout stage, so no stage moved. The grade's
``record`` check passed all 20 figures against run 25's row, so no figure
was recorded again. The picture beside this record
(``runs/27-grade-final.png``, made by ``make 1g26-picture``) shows the
signal wires of the grade's final DEF on M2 to M7.

2 Function of the grade
=======================

The table compares the grade's function checks in run 26 and in this run.

==========================  ============================  ============================
Check                       Run 26 (commit b35410e)       Run 27 (commit 74688fb)
==========================  ============================  ============================
bench                       15 of 16 items, ``status``    16 of 16 items, 12 runs in
                            without a run file            2.81 s of simulation
gatesim                     22 of 24 items                24 of 24 items
coverage                    not judged                    387 of 387 lines, 129 of 129
                                                          branches
mutants                     not judged                    29 of 30 (96.7%), 20 of 20
bench runs (project)        OPEN, 19 of 20, ``status``    PASS, 20 runs
                            listed
pending rows of the grade   6                             0
==========================  ============================  ============================

The surviving mutant is the SRAM chip enable stuck at 1 at SRAM 2,
``u_delay_line.sram_ce_q`` at pin ``ce_in`` of ``u_delay_line.u_sram2``,
the survivor of releases 1.0 and 1.1. It changes the macro pin only while
the core is in reset, where no port shows it, and the project's SRAM pin
watch in the bench runs catches it. The longest run is the grade's
``status`` run at 34,816 cycles (``bench_max_cycles``). The 1.0 and 1.1
levels gave their figures of runs 13 and 15: coverage 379 of 379 and 387
of 387 lines, 127 of 127 and 129 of 129 branches, 29 of 30 and 20 of 20
mutants at each.

3 Layout figures of the grade
=============================

Every figure of the grade's layout is that of run 26: setup +5.2 ps on
``u_phase.u2_prop_shift_copy_q[3][0]`` to ``u_phase.estimate_copy_q[9]``
at SS, hold +6.6 ps at FF and +22.7 ps at SS, 68.30 mW on the workload,
0.48% of static drop, 57,863 placed cells, 0 DRC, LVS passing. The stage
table on the run's SS parasitics read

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

The SLVT share was 25.7%, no broadcast register drove more than 20 loads,
the clock tree put ``clk`` between 163.8 and 235.2 ps at SS (255.4 ps at
the latest with the derate), the scan shift passed through all 16 chains
and both timing models passed the budget check at 793 ps (824 ports at two
corners).

4 Not checked
=============

The sign-off and bench runs take the ``status`` run from its default ring
phase alone. SRAM timing, power and drop rest on the SRAM's typical-only
view and are estimates. CI was not part of this run. Design review E1 and
the shift-out of a capture answered with an update were still unsimulated
at this commit.
