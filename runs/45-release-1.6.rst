.. ----------------------------------------------------------------------------
.. 45-release-1.6.rst  Release run of release 1.6, six levels
.. ----------------------------------------------------------------------------

===============================================
Run 45: release 1.6, make signoff of six levels
===============================================

Run 45 is ``make signoff`` on a clean clone of commit 77c7b40 (tag
``v1.6``) in a folder where the sign-off command's lock check applies,
with ``build`` a link to an empty folder. It rebuilt release 1.0, ECO 1
on it, the 1.26 GHz grade, the spare base of the revision, ECO 2 on that
base and the compact derivative with ECO 3 from the committed files, and
ran each level's whole sign-off and the project's scripts on its final
layout.

1 Verdicts
==========

The run took 4,332 s (1 h 12 min), and its largest single process held
10.1 GB. Release 1.0 and ECO 1 were laid out first, and the two lanes then
ran side by side with six sign-off jobs each. The summary was

::

   level               flow    signoff-run  scripts and hand-off
   parakou_jc            7 s   1046 s       114 s, 10 of 10 pass
   parakou_jc_eco1      26 s   1005 s       105 s, 10 of 10 pass
   parakou_jc_1g26     271 s    922 s       154 s, 10 of 10 pass
   parakou_jc_lp       264 s    993 s       135 s, 10 of 10 pass
   parakou_jc_eco2     106 s   1075 s       167 s, 10 of 10 pass
   parakou_jc_compact  267 s    931 s        97 s, 10 of 10 pass

where the flow times of 1.0 and ECO 1 count only what was left after the
first step. The sign-off verdicts were

::

   SIGNOFF PASS parakou_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_1g26: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN parakou_jc_eco2 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS parakou_jc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` exited 2, because ECO 2's sign-off step counts OPEN as
not signed off. The ``record`` check of every level passed 20 of 20
items. ECO 2's frozen check still fails on the M1 pads of its pin vias,
the pending row with a reason that starts with ``tool:``:

::

   fail layer/M1: 13 changes: _008939_ (VIA12 new at 96.525 61.911), ...

2 Final layouts
===============

Every level rebuilt to the final DEF of its signed-off run:

=======================  =========  ===========================
Level                    Final DEF  Run that made it
=======================  =========  ===========================
``parakou_jc``           5c5665d7   13
``parakou_jc_eco1``      b23f074d   15
``parakou_jc_1g26``      30dbee5d   30
``parakou_jc_lp``        f0ac6184   38
``parakou_jc_eco2``      6294f9af   39
``parakou_jc_compact``   e04d2445   44
=======================  =========  ===========================

The derivative's layout of release 1.5 was rebuilt from the tag ``v1.5``
into an empty folder with ``make compact-gds`` and gave its final DEF
6b58ac7b again. It was not signed off again.

3 Unchecked
===========

Release 1.3's layout of the revision was not rebuilt in this run. The
congestion report is in neither ``make signoff`` nor CI, and was run on
the derivative in run 44 only.
