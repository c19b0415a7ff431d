.. ----------------------------------------------------------------------------
.. 40-release-1.4.rst  Release run of release 1.4, five levels
.. ----------------------------------------------------------------------------

================================================
Run 40: release 1.4, make signoff of five levels
================================================

Run 40 is ``make signoff`` on a clean clone of the project in a folder
where the sign-off command's lock check applies, with ``build`` a link to
an empty folder. It rebuilt release 1.0, ECO 1 on it, the 1.26 GHz grade,
the spare base of the revision and ECO 2 on that base from the committed
files, and ran each level's whole sign-off and the project's scripts on
its final layout.

1 Two passes
============

The first pass, on commit 686a9bc, ran the levels in three lanes side by
side. All five layouts were built, but three whole sign-off runs at 12 and
8 jobs, with CI beside them, took the machine's 47 GB, and the kernel
killed the 1.0 run during its crossings check. That pass was stopped.
Commit 663712e runs two lanes (1.0, ECO 1 and the grade, and beside them
the revision and ECO 2) with six sign-off jobs each, and the second pass
ran it in the same clone, after ``git pull``. Its content stamps found
every layout input unchanged, so it kept the layouts of the first pass
and rebuilt only ECO 2, which the first pass had not reached. It took
5,744 s, and its memory peaked at 35 GB. The summary was

::

   level            flow    signoff-run  scripts and hand-off
   parakou_jc         2 s   1728 s       161 s, 10 of 10 pass
   parakou_jc_eco1   47 s   1677 s       153 s, 10 of 10 pass
   parakou_jc_1g26    2 s   1719 s       255 s, 10 of 10 pass
   parakou_jc_lp      1 s   1701 s       222 s, 10 of 10 pass
   parakou_jc_eco2  200 s   1632 s       283 s, 10 of 10 pass

and the sign-off verdicts

::

   SIGNOFF PASS parakou_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_1g26: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN parakou_jc_eco2 (not signed off): 29 passed; open: frozen;
         not applicable: antenna, rebuilt, levels, faults

ECO 2's ``signoff-run`` step counts as failed, since only PASS is signed
off, so ``make signoff`` ended with exit 2. The open item is the frozen
check's M1 item, on the pending list with a reason that starts with
``tool:``, and the M1 mask check, run in that level's floorplan step,
passed with its bad inputs.

2 Rebuilt layouts
=================

The five final DEFs came out with the checksums of the earlier runs:
5c5665d7 for release 1.0, b23f074d for ECO 1, 30dbee5d for the grade,
f0ac6184 for the spare base (run 38) and 6294f9af for ECO 2 (run 39). The
``record`` checks of the spare base and of ECO 2 compared with the rows of
runs 38 and 39 and passed 20 of 20 items each.

3 CI
====

CI (``.ci/run``) ran on another clean clone, of commit 7cade75, with an
empty home and at a lower priority beside the grade's part of this run.
All 31 steps passed in 1,369 s, among them ECO 2's function checks (466 s,
side by side with the other levels'), its bench runs and bad inputs, the
spare mapping's refusals and the revision's placement with its spares.
The total is over the 20-minute aim, and it was measured on a loaded
machine.

4 Not checked
=============

The first pass's killed 1.0 run was not repeated on its own. The layouts
that the second pass signed off are those that the first pass built from
the same flow files.
