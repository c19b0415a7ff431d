.. ----------------------------------------------------------------------------
.. 28-new-runs.rst  Function checks with reset_capture and capture_update
.. ----------------------------------------------------------------------------

=====================================================================
Run 28: function checks with ``reset_capture`` and ``capture_update``
=====================================================================

Two open verification items of release 1.1 got runs of their own after
release 1.2.1. ``reset_capture`` places a core reset after the ring side
has seen a capture's acknowledge (design review E1) and is a run of every
level. ``capture_update`` shifts out whole the answers of captures given
with an update, so that bits 49 and 50 are compared through the ring, and
is a run of release 1.1 and the grade. The model writes both (commits
9afd14e and ea95a5f), the locked run files are unchanged, and every other
run file regenerates byte for byte. The design is that of release 1.2.1.

Each level's function checks ran on commit 4ed6f05 with ``signoff run
CONFIG -j 4 --only lock,design,bench,coverage,mutants,gatesim``, the
netlists of the three layouts of run 27 (final DEFs 5c5665d7, b23f074d
and 30dbee5d) and their patched copies made by ``make eco1-src`` and
``make 1g26-src``. The verdict lines were

::

   SIGNOFF PARTIAL parakou_jc (not signed off): 6 passed; not run: size, ...
   SIGNOFF PARTIAL parakou_jc_eco1 (not signed off): 5 passed; open: design; not run: size, ...
   SIGNOFF PARTIAL parakou_jc_1g26 (not signed off): 5 passed; open: design; not run: size, ...

PARTIAL means only that the layout checks were not asked for. The design
checks of 1.1 and the grade failed on one item,

::

   OPEN  design       13 of 14 items passed
           fail bench/runs: 14 runs (at most 12) [open: tool: ...]

because the sign-off command admits twelve bench runs and both levels now
name fourteen, their twelve locked runs and the two new ones. The pending
list carries both rows with a reason that starts with ``tool:``. Release
1.0 had eleven runs, so ``reset_capture`` is its twelfth.

1 Results
=========

The table compares the function checks of run 27 and this run.

============  ================  ================  ================  ================  ================
Level         Runs              Bench             Gatesim           Coverage          Mutants
============  ================  ================  ================  ================  ================
1.0, run 27   11                15 of 15, 2.33 s  22 of 22          379/379, 127/127  29/30, 20/20
1.0, run 28   12                16 of 16, 3.05 s  24 of 24          379/379, 127/127  29/30, 20/20
1.1, run 27   12                16 of 16, 3.13 s  24 of 24          387/387, 129/129  29/30, 20/20
1.1, run 28   14                18 of 18, 4.79 s  28 of 28          387/387, 129/129  29/30, 20/20
grade, 27     12                16 of 16, 2.81 s  24 of 24          387/387, 129/129  29/30, 20/20
grade, 28     14                18 of 18, 5.61 s  28 of 28          387/387, 129/129  29/30, 20/20
============  ================  ================  ================  ================  ================

Coverage gives lines and branches, mutants the general and control draws,
and the bench time is the simulation time of all runs. The survivor is
the SRAM 2 chip enable stuck at 1 at every level, as before. The new runs
add no line or branch, because every line was covered already. The
project's bench runs with the pin and clone watches passed 20 runs at 1.0
(``make bench-runs``), 22 at 1.1 (``make eco1-bench-runs``) and 22 at the
grade (``make 1g26-bench-runs``), the handshake run from eight ring phases
included. Before the runs landed, with the same run files,
``reset_capture`` at 1.0 and the grade and ``capture_update`` at 1.1 and
the grade also passed from eight ring phases between 0 and 8.75 ns, run
by hand.

2 What the new runs catch
=========================

On scratch copies of the RTL that the project does not keep, five changes
of the ring and status logic each failed a new run: the capture's busy
window ignoring the acknowledge, a core reset that clears the ring's shift
register, a core reset that keeps the pending-written flag, the two status
bits swapped in the snapshot, and an update without a capture that clears
the status bits. The last one fails ``capture_update`` alone. A ring side
that drops an acknowledged answer once it sees the core in reset passed
every run, since no run can reset the core before the answer loads
without depending on content that the specification leaves open
(verification summary, section 4).

3 Not checked
=============

The layout checks were not rerun, since neither the design nor the
constraints changed. The new runs were run from eight ring phases by hand
only, and in sign-off from the default phase.

4 CI
====

``.ci/run`` on a clean clone of commit 173ea39, beside the folder of the
locked limits and with an empty home, passed its 21 steps in 915 s at 8
threads. The three function sign-offs now run side by side at five
threads each and took 293 s (1.0), 288 s (1.1) and 286 s (grade), the
last with the grade's coverage and mutants, which release 1.2 could not
run. The function sign-offs of 1.1 and the grade ended OPEN on the design
check's run count, as listed, and ``test-bench-runs`` showed the run file
one row over the capacity failing on its header.
