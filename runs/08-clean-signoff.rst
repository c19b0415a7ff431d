.. ----------------------------------------------------------------------------
.. 08-clean-signoff.rst  make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=======================================
Run 08: make signoff, clean checkout
=======================================

A fresh clone of commit 129241c ran ``make signoff`` with 12 threads and
an environment that named only the search path and the kit folders. It
rebuilt every stage to GDS in 296 s, ran the sign-off command in 22
minutes, then the project's scripts and the hand-off views. The summary
was

::

   flow                296 s  pass
   signoff-run        1320 s  pass
   stage-slack          10 s  FAIL
   broadcast-loads      12 s  pass
   vt-share              6 s  pass
   check-floorplan       6 s  pass
   scan-shift           76 s  pass
   reset-xcheck         14 s  pass
   clock-tree           11 s  pass
   handoff              43 s  pass
   signoff: 9 passed, 1 failed

and the sign-off verdict ``SIGNOFF PASS parakou_jc: 29 passed``. The
``record`` check passed all 20 of its items, so the figures lie within 2%
of run 07's, and the stage table came out identical to run 07's to the
tenth of a picosecond (spread 162.2 ps). The flow repeats exactly at a
fixed thread count. The one failure is the open stage spread.
