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
10 ns with an unrelated phase, set by ``+ring_phase_ns``. Each row of a run
file also carries the SRAM chip and write enables that the model expects,
for the pin watch of section 2. A ring operation can be a script of ring
edges, each with the ``ring_out`` that the model's ring side expects after
it, so that a reset or a second command can be placed at any edge of a
handshake. The table gives the runs.

==================  ========================================================
Run                 Content
==================  ========================================================
``workload``        sustained traffic with the loop closed; FIGURE
                    samples_per_cycle and the power activity
``latency``         the three latencies port to port; the sum latency by
                    design review R8, slice index 27 and lane 3
``reset_core``      core resets of 6 and 1 cycles in mid-traffic, inputs
                    valid in the first cycle out of reset, ring contents
                    kept, one-cycle resets 4 to 7 cycles after the end of a
                    block with a nonzero partial sum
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
``handshakes``      a capture 1 to 7 ring edges after another, a ring reset
                    0 to 5 edges into a capture and into an update with
                    resets of 1 to 3 cycles, a command in the first ring
                    cycles after each reset, the pending copy shown by a
                    commit and a capture; ``ring_out`` checked at every
                    edge; sign-off runs it from ring phase 5.61 ns
==================  ========================================================

The sign-off bench check gives 1.9 s of simulation for the eleven runs
(``signoff run --only design,bench`` on commit e0b6b01). The sign-off
command also runs them on the synthesized and final netlists from random
and all-ones starts. Of its 50 mutants the runs catch 49 (``--only
mutants`` on commit a9a824b). The one survivor, the SRAM chip enable stuck
at 1 at SRAM 2, changes only the macro pin while the core is in reset, and
the sign-off bench may not look inside the design. The pin watch of
section 2 catches it.

The release run of release 1.0 (run 13, ``make signoff`` on commit
50ced18) repeated all of this. The bench took 2.3 s of simulation,
coverage was 100% of lines and branches, the runs caught 29 of the 30
general mutants and all 20 control mutants, and the gate-level runs
passed on the synthesized and final netlists.

2 Own checks
============

The scan shift simulation, the four-state reset simulation, the clock tree
figures, the stage slack table, the broadcast load count, the SLVT share,
the floorplan check and the bench runs are the project's own scripts under
``scripts/``. Each has a bad input under ``tests/cases/`` on which it is
seen to fail, and ``make check`` runs those cases.

The bench runs (``make bench-runs``) repeat every run of section 1 on the
RTL in the four-state simulator, with two watches bound into the design,
which the sign-off bench may not carry. The table gives them.

=====================  =====================================================
Watch                  Check
=====================  =====================================================
``jc_sram_watch``      ``ce_in`` of every SRAM in every checked cycle, and
                       ``we_in`` while enabled, against the run file
``jc_phase_clones``    every copy of the phase and estimate broadcast in
                       ``jc_phase`` equal to its original in every cycle
                       after the group first loads: the 16 lane phase copies
                       of each lane, the estimate copy, and the copies of
                       the sum, gain shifts, ramp length, ramp step, start
                       and finish
=====================  =====================================================

Each watch reports how many cycles it compared, and a run fails when a
watch did not report or never compared the lane phase copies. The
handshake run is then repeated from eight ring phases spread over one
``clk`` period (0 to 0.778 ns). In each of the nine handshake runs the
first edges of the 24 scripts fell in all four quarters of the ``clk``
period (``make bench-runs`` on commit a9a824b). The bad inputs
(``tests/cases/bench_runs``) are the SRAM enable stuck at 1 at one SRAM,
the lost reset of the detector's output-shift selection, one broken lane
phase copy, a clone watch that never compares, a model whose capture busy
window ignores the acknowledge (a wrong expected set) and the same fault
in the ring RTL. Every one fails its run. On a netlist the clone watch
finds no ``jc_phase``, and the equivalence check covers the copies there:
the sign-off ``equiv`` check and the project's own proof of the placed
netlist in CI.

The four-state reset simulation follows the power-up sequence of the
integration notes, section 4.3, and releases ``rst_n`` at the first ``clk``
edge that it allows. It passes on the RTL and on the final netlist of run
13. Its bad inputs are an estimate gate without its reset and a release of
the core before the first ring edge, which leaves the pending copy marked
as written. The same early release passes from eight random two-state
starts, which supports the integration notes' reason that the rule is
needed only for the four-state check.

The hand-off views have two checks of their own: the read-back of every
view, and the check of both timing models against the port table and its
budgets (integration notes, section 9.2). Their bad inputs are a model
with a renamed pin and doctored copies of the slow model. They need the
routed layout, which CI does not build, so ``make signoff`` runs them as
``test-handoff`` after the views.

3 Known gaps
============

The list gives what the checks above leave out or could not decide.

* The SRAM chip enable stuck at 1 stays a survivor of the sign-off draw,
  because it changes only a macro pin in reset cycles and the sign-off
  bench may not watch a pin inside the design. The project's pin watch
  catches it, on the RTL only.
* The pin watch and the clone watch run on the RTL. The netlists are
  covered by the sign-off bench runs for the ports and by the
  equivalence check for the copies.
* The handshake run checks ring resets and repeated captures with the core
  out of reset. A core reset during a handshake is covered by the ``ring``
  run from one ring phase.
* A core released before the first ring edge at power-up is not checked in
  four states, because the integration notes exclude it.
* ``scan_out`` is not checked by the testbench, because it is tied low in
  the RTL and driven by the chains in the netlists. The scan shift
  simulation covers it on the netlists.
* The sign-off ``rtl`` check proves 26,385 of 28,863 compare points
  (runs 12 and 13) and rests on 20,000 random cycles for the coefficient
  registers of S3.
* Timing through the SRAMs rests on a typical-only view and is an
  estimate.
