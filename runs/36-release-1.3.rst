.. ----------------------------------------------------------------------------
.. 36-release-1.3.rst  Release run of release 1.3, four levels
.. ----------------------------------------------------------------------------

================================================
Run 36: release 1.3, make signoff of four levels
================================================

Run 36 is ``make signoff`` on a clean clone of commit ffd8efd in a folder
where the sign-off command's lock check applies, with ``build`` a link to
an empty folder. It rebuilt release 1.0, ECO 1 on it, the 1.26 GHz grade
and the low-power revision from the committed files, ran each level's
whole sign-off and the project's scripts on its final layout, and took
138 minutes (exit 0). The summary was

::

   level            flow  signoff-run  scripts and hand-off  result
   parakou_jc       461 s   1116 s     155 s                12 of 12 pass
   parakou_jc_eco1  108 s   1116 s     191 s                12 of 12 pass
   parakou_jc_1g26  529 s   1487 s     272 s                12 of 12 pass
   parakou_jc_lp    570 s   1421 s     223 s                12 of 12 pass

and the sign-off verdicts

::

   SIGNOFF PASS parakou_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_1g26: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 Rebuilt layouts
=================

The four final DEFs came out with the checksums of the earlier runs:
5c5665d7 for release 1.0, b23f074d for ECO 1, 30dbee5d for the grade
(runs 13, 15 and 30) and 3649ac49 for the revision (run 35), so the layout
scripts changed for the revision leave the older levels as they were, and
the revision repeats exactly at 8 threads. The revision's ``record`` check
compared its figures with run 35's row of ``signoff.csv`` and passed 20
of 20 items.

2 CI
====

CI (``.ci/run``) ran on another clean clone of the same commit, with an
empty home, at the lowest priority beside this run. All 25 steps passed
in 1,090 s, the revision's placement, its proof against the 1.1 RTL, its
early sign-off and its floorplan check among them:

::

   lp-ci-flow                 31 s  pass
   ci-lp-equivalence         107 s  pass
   ci-lp-early               206 s  pass
   ci-lp-floorplan             8 s  pass
   total                    1090 s

3 Not checked
=============

The power breakdown is not a step of ``make signoff``; it was run by hand
on runs 31 and 35. SRAM timing, power and drop rest on the SRAM's
typical-only view. The gaps of the verification summary, sections 4, 5.4
and 6.4, hold.
