.. ----------------------------------------------------------------------------
.. verification.rst  Testbench runs, checks and known gaps
.. ----------------------------------------------------------------------------

===========================
Parakou-JC verification
===========================

1 Testbench
===========

The self-checking testbench (``tb/parakou_jc_tb.sv``) drives the slice
from run files that ``tests/gen_cases.py`` writes with the reference model
(``model/jc_model.py``). It compares every output in every cycle, the
zeros of invalid cycles included, checks the edge outputs against the
samples it sent, and follows ``ring_out`` against its own copy of the ring
shift register, which is how captured words are checked. The ring runs at
10 ns with an unrelated phase. The table gives the runs.

==================  ========================================================
Run                 Content
==================  ========================================================
``workload``        sustained traffic with the loop closed; FIGURE
                    samples_per_cycle and the power activity
``latency``         the three latencies port to port; the sum latency by
                    design review R8, slice index 27 and lane 3
``reset_core``      core resets of 6 and 1 cycles in mid-traffic, inputs
                    valid in the first cycle out of reset, ring contents kept
``reset_ring``      ring resets in mid-traffic, a capture and a shift in the
                    first ring cycle after each, pending copy kept
``ring``            update without commit, commit, capture, update on the
                    last shift, repeated update while busy, update with
                    capture, slice index clamping, stale capture and refused
                    update during a core reset (R6)
``blocks``          all four block lengths, commits at a block start, its
                    last cycle and mid-block, back-to-back sums, sums during
                    a ramp
``delay``           D of 4, 5, 479 and 480 (2,500 cycles at 480), 511 and 0
                    clamped, readback
``extremes``        rounding ties, interpolator and partial-sum saturation,
                    estimate at both limits, the anti-windup recovery of R7
                    and S1
``freeze_invalid``  freeze, invalid samples, errors and sums, a commit without
                    a valid sum
``lanes``           both symbols under a known timing offset (R1, S2), one
                    change per lane
==================  ========================================================

All ten runs take 1.3 s of simulation (run 06). The sign-off command also
runs them on the synthesized and final netlists from random and all-ones
starts, and draws 50 mutants, of which the runs catch 48.

2 Own checks
============

The scan shift simulation, the four-state reset simulation, the clock tree
figures, the stage slack table, the broadcast load count, the SLVT share
and the floorplan check are the project's own scripts under
``scripts/``. Each has a bad input under ``tests/cases/`` on which it is
seen to fail, and ``make check`` runs those cases.

The hand-off views have two checks of their own: the read-back of every
view, and the check of both timing models against the port table and its
budgets (integration notes, section 9.2). Their bad inputs are a model
with a renamed pin and doctored copies of the slow model. They need the
routed layout, which CI does not build, so ``make signoff`` runs them as
``test-handoff`` after the views.

3 Known gaps
============

The list gives what the checks above leave out or could not decide.

* Two mutants of the default draw survive and have no answering test yet:
  the SRAM chip enable stuck at 1, which changes only idle SRAM cycles,
  and the detector's reset stuck at 0 in the selection of the output
  shift, which the runs never show at a port.
* ``scan_out`` is not checked by the testbench, because it is tied low in
  the RTL and driven by the chains in the netlists. The scan shift
  simulation covers it on the netlists.
* A ring reset during a handshake, and a capture given while a capture is
  still busy, are not tested. Their outcome depends on where the crossing
  resolves.
* The four-state reset simulation holds the core reset past the first ring
  edge. With a shorter reset, the request synchronizers, which have no
  reset, are still unknown and pessimism clocks the pending copy.
* The sign-off ``rtl`` check proves 26,407 of 28,864 compare points and
  rests on 20,000 random cycles for the coefficient registers of S3.
* Timing through the SRAMs rests on a typical-only view and is an
  estimate.
