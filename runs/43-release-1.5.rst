.. ----------------------------------------------------------------------------
.. 43-release-1.5.rst  Release run of release 1.5, six levels
.. ----------------------------------------------------------------------------

===============================================
Run 43: release 1.5, make signoff of six levels
===============================================

Run 43 is ``make signoff`` on a clean clone of commit 2ddbab1 in a folder
where the sign-off command's lock check applies, with ``build`` a link to
an empty folder. It rebuilt release 1.0, ECO 1 on it, the 1.26 GHz grade,
the spare base of the revision, ECO 2 on that base and the compact
derivative from the committed files, and ran each level's whole sign-off
and the project's scripts on its final layout.

1 First attempt
===============

A first attempt on commit 3c8a24b, also from an empty folder, was stopped
after 56 minutes. The revision's lane reached its sign-off before the
other lane had built ECO 1, whose final DEF the revision's frozen check
and floorplan check read, so both failed on the missing file:

::

   SIGNOFF FAIL parakou_jc_lp (not signed off): 29 passed; failed: frozen
   frozen.start: there is no file build/eco1/final/parakou_jc.def

Run 40 had not shown the fault, since its first pass had built every
layout before the second pass signed them off. Commit 2ddbab1 lays out
release 1.0 and ECO 1 before the lanes start. The first attempt had
already rebuilt the 1.0 and spare base DEFs (5c5665d7 and f0ac6184) and
signed off 1.0 (SIGNOFF PASS).

2 Verdicts
==========

The run took 9,013 s (2 h 30 min) and its memory peaked at 29.6 GB.
Release 1.0 and ECO 1 were laid out first, in about nine minutes, and the
two lanes then ran side by side with six sign-off jobs each. The summary
was

::

   level               flow    signoff-run  scripts and hand-off
   parakou_jc           14 s   1972 s       217 s, 10 of 10 pass
   parakou_jc_eco1      39 s   1830 s       303 s, 10 of 10 pass
   parakou_jc_1g26     816 s   2071 s       331 s, 10 of 10 pass
   parakou_jc_lp       635 s   1947 s       262 s, 10 of 10 pass
   parakou_jc_eco2     195 s   2134 s       352 s, 10 of 10 pass
   parakou_jc_compact  564 s   2070 s       233 s, 10 of 10 pass

where the flow times of 1.0 and ECO 1 count only what was left after the
first step. The sign-off verdicts were

::

   SIGNOFF PASS parakou_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_1g26: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN parakou_jc_eco2 (not signed off): 29 passed; open: frozen;
         not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2's ``signoff-run`` step counts as failed, since only PASS is signed
off, so ``make signoff`` ended with exit 2. The open item is the frozen
check's M1 item, on the pending list with a reason that starts with
``tool:``. With this release's sign-off command (1.6d) it still counts
13 changes, the M1 pads of the new and re-netted pin vias, and the M1 mask
check, run in that level's floorplan step, passed with its bad inputs.

3 Rebuilt layouts
=================

The six final DEFs came out with the checksums of the earlier runs:
5c5665d7 for release 1.0, b23f074d for ECO 1, 30dbee5d for the grade,
f0ac6184 for the spare base, 6294f9af for ECO 2 and 6b58ac7b for the
compact derivative (run 42). The ``record`` check of every level compared
with its rows of ``signoff.csv`` and passed 20 of 20 items, the compact
derivative's against the rows that run 42 wrote. Release 1.3's layout of
the revision (3649ac49) is not a level of ``make signoff`` and was rebuilt
apart (section 5).

4 CI
====

CI (``.ci/run``) ran on another clean clone of commit 2ddbab1 with an
empty home, right after the release run, with nothing else running on
the machine (load 0.80 at the start). All 35 steps passed in 639 s,
within the 20-minute aim. The longest were the four function sign-offs
side by side (356 to 375 s) and the four early sign-offs (241 to 264 s)
on the placements of 1.0, the grade, the revision and the compact
derivative. The compact derivative's steps are its flow through global
placement with its spares and chains (55 s), the proof of its stitched
placement against the patched RTL (82 s), its early sign-off (241 s) and
its floorplan check (11 s), which holds the pin order against the
revision's placement in CI, since CI builds no final layout of the spare
base. At release 1.4, CI took 1,369 s on a loaded machine.

5 Release 1.3's layout
======================

After the release run, ``make lp-gds`` on a clean clone of the tag
``v1.3`` (commit ffd8efd) with an empty build folder rebuilt release 1.3's
layout of the revision in 530 s, to the final DEF 3649ac49 of run 35.

6 Not checked
=============

The killed first attempt's 1.0 sign-off, which had passed, was not kept,
since the second attempt ran every level again from an empty folder. The
congestion report of run 41 is not part of ``make signoff`` or CI, so the
compact layout's global route was judged in run 42 and not repeated here.
Release 1.3's layout was rebuilt to its DEF alone, without a sign-off
run.
