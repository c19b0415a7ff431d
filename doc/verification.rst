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
for the pin watch of section 3. A ring operation can be a script of ring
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
``reset_capture``   core resets that arrive after the ring side has loaded
                    a capture's answer and before the handshake is free
                    (design review E1), in scripts swept over a ring
                    period, held past the script and of one and six
                    cycles, each with inputs, a combined sum and a ring
                    shift in the first cycle out of reset, the cleared
                    state captured and the update repeated before the next
                    commit
==================  ========================================================

Each script of ``reset_capture`` captures at edge 0 and again at edges 1
to 5, while that capture is busy, with a shift at every edge, so that the
answer loads at edge 3 in place of that edge's shift. The core reset
clears the core at least 2 cycles after the latest ring edge that can load
the answer and 2 cycles before the earliest edge at which the handshake is
free, at every ring phase. The answer is therefore the snapshot taken
before the reset, which a core reset leaves in the shift register, and it
is compared in every bit. Each script meets the ring edge up to 2 cycles
earlier than the one before, so at any ring phase one reset clears the
core within about 4 cycles of the load, while the core may still hold its
acknowledge. The generator refuses a script whose ``ring_out`` would not
tell the planned answer edge from one edge early or late, from a shift
kept at that edge or from a withdrawn request. The run has 7 scripts,
15,761 cycles and 31 ring operations at 889 ps.

The sign-off bench check gives 1.9 s of simulation for the eleven runs
(``signoff run --only design,bench`` on commit e0b6b01). The sign-off
command also runs them on the synthesized and final netlists from random
and all-ones starts. Of its 50 mutants the runs catch 49 (``--only
mutants`` on commit a9a824b). The one survivor, the SRAM chip enable stuck
at 1 at SRAM 2, changes only the macro pin while the core is in reset, and
the sign-off bench may not look inside the design. The pin watch of
section 3 catches it.

The release run of release 1.0 (run 13, ``make signoff`` on commit
50ced18) repeated all of this. The bench took 2.3 s of simulation,
coverage was 100% of lines and branches, the runs caught 29 of the 30
general mutants and all 20 control mutants, and the gate-level runs
passed on the synthesized and final netlists. With ``reset_capture`` as
the twelfth run, the function checks of run 28 (commit 4ed6f05) gave
3.05 s of simulation, 24 of 24 gate-level items and the same coverage and
mutant figures. Run 30 (commit 58f0826), with the testbench that plays
several files, gave 3.01 s and the same item counts and figures.

The testbench holds 65,536 rows of a run file, counting the header, one
row per ring operation and one per cycle. The table gives the longest run
of each level.

===================  ======  ==============  ======  ==========  ======  ========
Level                Period  Longest run     Cycles  Ring ops    Rows    Capacity
===================  ======  ==============  ======  ==========  ======  ========
``parakou_jc``       889 ps  ``handshakes``  25,598  59          25,658  39%
``parakou_jc_eco1``  889 ps  ``status``      30,273  49          30,323  46%
``parakou_jc_1g26``  793 ps  ``status``      34,816  49          34,866  53%
===================  ======  ==============  ======  ==========  ======  ========

The ``status`` run is longest because the ring sets its length. Its ring
operations and their waits take 2,621 ring cycles, which is 33,052 core
cycles at 793 ps (12.61 core cycles a ring cycle), and 1,764 core cycles
come before and after them. A run of the same operations therefore needs
about 1,814 + 2,621 *r* rows at a ratio of *r* core cycles a ring cycle.
The estimate is high, since at 889 ps (*r* = 11.25) it gives 31,300 rows
and the run takes 30,323. It stays within 65,536 rows up to *r* = 24.3, a
core period of 411 ps with the 10 ns ring clock. The earlier capacity of
32,768 rows held it only up to *r* = 11.8 (847 ps), which is why the
grade's ``status`` run had no file in release 1.2.

A run file whose header counts more rows than the capacity fails on its
header (``BENCH FAIL NAME: bad header``) before the first cycle, and the
simulator warns that the file holds more words than the array.
``make test-bench-runs`` shows both sides of the bound on the ``latency``
run. Padded to 65,537 rows it fails on its header. Padded to exactly
65,536 rows, with the padded rows' expected outputs inverted, it passes
the header and fails first at its first padded row (cycle 970), on
commit 4cf2940.

A run can play several run files in turn, named with ``+`` between them
(``+test=reset_core+reset_capture``). A later name without a folder is
read from the folder of the first, so the grade writes
``+test=../../grade/cases/reset_core+reset_capture``. Each file is loaded
and checked as a run of its own: its header and the row capacity, every
output in every cycle, ``ring_out`` at every ring edge, the SRAM pin and
clone watches in the project's bench runs, its end checks, and a watchdog
that fires at the file's own deadline, counted from its load. The rows
are filled with ones before a file is read, which no cycle row holds, so
a file that ends before its header's count fails. A failure in any file ends the run with ``BENCH FAIL`` and that
file's name, and the run prints ``BENCH PASS`` only after its last file
has passed. A ``FILE`` line marks the start and the pass of each file, and
the cycle figure of a run of several files is the sum of their cycles.

Between two files the testbench lets both clocks finish their period and
stop low, returns every input to its level at time zero (``rst_n`` and
``ring_rst_n`` asserted, every valid, command and data input at 0) and
clears its own state: the cycle count, the expected ring word, the
latency and throughput counters and the ring script counts. After 20 ns
it loads the next file and starts both clocks at the offsets from the
load that a run of its own has, so the ring phase against ``clk`` is that
of the file alone. The next file then applies its own 12 rows of core
reset, and the testbench its four ring reset cycles, as at the start of
every run. Outputs are compared from the file's cycle 10, after the core
registers have cleared, and ``ring_out`` from the first ring reset.

Only the design's own state carries from one file to the next: the words
in the SRAMs and the registers without a reset. A file played alone
starts them at zero in the sign-off bench and at random or all ones in
the gate-level runs, so the second file of a pair starts from one more
such state, a state that the slice reaches in operation. The pairing
therefore hides no fault of either file from the sign-off bench. Every
check of both files runs in full, a failure in either fails the run, the
first file starts exactly as it would alone, and the second differs from
a run of its own only in state that its reset rows clear or that no
checked output may depend on. At gate level the second file loses the
random starts of a run of its own (section 4). The runs that print figures (``workload``, ``latency``) and
``handshakes``, which runs from its own ring phase, stay single, because
the throughput and latency counters also see the cycles before the reset
has acted.

The table gives the runs that sign-off plays as pairs. Release 1.0 keeps
its twelve runs single, and release 1.1 and the grade name twelve runs
with these two pairs.

================================  ===========================================
Run                               Reason
================================  ===========================================
``reset_core+reset_capture``      the two runs that reset the core in mid
                                  traffic, the second after a capture's
                                  answer has loaded
``capture_update+status``         the two runs of the status bits of release
                                  1.1, ``status`` last so that its status
                                  summary and its check of a take in the
                                  cycle of each event stand at the end
================================  ===========================================

The project's bench runs (section 3) still play every file alone, each
from its own start, with the watches and ring phases of section 3.
``make test-bench-runs`` plays ``latency+lanes`` five times. Unaltered,
it passes both files. With ``lanes`` altered, each run fails after
``latency`` has passed:

* with its row count raised past the capacity, on ``bad header``
* with one expected ``smp_out_valid`` inverted, on a mismatch at that
  row's cycle counted within ``lanes``
* with its last row removed, on the row count
* with a ring operation planned past every cycle, on the watchdog at
  cycle 7,088, the cycle that the deadline of ``lanes`` alone gives at
  889 ps

So a pair cannot pass on its first file alone.

2 Release 1.1
=============

2.1 Testbench and run files
---------------------------

Release 1.1 adds the two status bits of the capture word (specification,
section 7.4). Its testbench is ``tb/parakou_jc_tb.sv`` with
``eco/tb.patch``, which ``make eco1-src`` applies to a copy in
``build/eco1/src``. The patched testbench reads a run file from
``eco/cases`` where one exists and from ``tests/cases`` otherwise.
``tests/gen_cases.py --release 1.1`` writes into ``eco/cases`` only the
runs whose content differs from release 1.0, and the runs ``status`` and
``capture_update``, which release 1.0 does not have. The model keeps release 1.0 as its default, and
the run files of 1.0 regenerate byte for byte.

The table gives the runs that have a file of release 1.1. The other ten
runs use the files of release 1.0.

==================  ==========================================================
Run                 Content under release 1.1
==================  ==========================================================
``reset_ring``      as in 1.0; the loop reaches a limit before its captures,
                    so the captured words carry status bits
``ring``            as in 1.0; the word captured with an update carries status
                    bits
``status``          each bit set by a loop driven into both limits, the hold
                    alone, bits held across updates back in range, reported
                    once and cleared by the answered capture, a commit with
                    freeze on a sum at the limit and frozen sums after it, a
                    ring reset that loses an answer with its bits, a core reset
                    with a withdrawn capture, a core reset with a capture
                    refused at once and a limit sum accepted in the cycle in
                    which ``rst_n`` falls, and the update that meets the
                    snapshot (section 2.2)
``capture_update``  six captures given with an update, each answer shifted
                    out whole after the wait and compared in every bit, with
                    bits 50 and 49 at 00, 01 (estimate limit alone), 00
                    (reported once), 11 (kept across an update without a
                    capture), 01 and 10 (hold alone); 12,209 cycles and 15
                    ring operations
==================  ==========================================================

2.2 Status operations
---------------------

The core takes a capture in one of several core cycles, depending on where
the crossing resolves (specification, section 9.3). An ordinary capture of
the ``status`` run falls where no combined sum arrives, so that every take
cycle gives the same word. The cases in which an update meets the snapshot
are status operations instead. A combined sum arrives in every cycle of the
window in which the capture can be taken, each giving another estimate, so
the captured estimate tells which class of cycles took the capture. The run
file gives each class as a range of the estimate, the status bits that the
capture reports and the bits that it leaves to the next status operation,
which the testbench adds to the bits that operation reports.

In each of 15 status operations the sum in cycle *t* drives *E*' to the
upper limit, and the sum in *t* + 1 takes the integrator hold while *E*'
falls back into range. The operations are 867 cycles apart, so the ring
edge that samples the capture falls 0.86 cycles earlier against the sums
from one operation to the next, and the fifteen takes cover a whole ring
period from any ring phase. A capture taken in *t* + 3 must report the
estimate limit with *E*' at the limit, and one taken in *t* + 4 both bits.
Because the take moves earlier from one operation to the next, the
operation before such a take leaves no bit that could hide a missing one.
The run fails unless some capture was taken in the cycle of an event of
each bit, and it prints how many were.

2.3 Model tests
---------------

The table gives the model tests of the status bits
(``tests/model/test_model_status.py``). Each drives the release 1.1 model
cycle by cycle and takes captures in chosen cycles.

====================================================  ===========================================
Test                                                  Check
====================================================  ===========================================
``test_release_10_has_no_status_bits``                release 1.0 driven into a limit reports no
                                                      bit
``test_limit_set_by_loop_driven_into_each_limit``     equal sums into each limit; the event shows
                                                      in *t* + 3 with *E*'
``test_hold_set_at_each_limit``                       the sum that reaches a limit sets the limit
                                                      bit, the next one the hold as well
``test_hold_without_limit``                           a hold whose *E*' falls back into range
``test_estimate_already_at_limit_sets_again``         a zero sum at the limit sets the limit bit
``test_bits_held_across_updates_and_reported_once``   bits kept across updates back in range,
                                                      reported once, cleared by the take
``test_frozen_sum_sets_no_bit``                       a commit with freeze on a sum at the limit,
                                                      frozen sums pushing further out
``test_core_reset_clears_bits``                       bits cleared by a core reset, and an update
                                                      accepted as ``rst_n`` falls dropped
``test_capture_not_taken_leaves_bits``                the stale word carries no bit, and the bits
                                                      wait for the next answered capture
``test_update_meets_snapshot``                        takes in *t* + 1 to *t* + 7 around one update
``test_back_to_back_sums_at_limit``                   sums in *t* and *t* + 1 at the limit, takes in
                                                      *t* + 2 to *t* + 6
``test_back_to_back_sums_into_and_out_of_limit``      a limit left by the next sum stays reported
``test_every_limit_reported_by_exactly_one_capture``  20,000 random cycles; each update at the
                                                      limit, read from the estimate alone, is
                                                      reported by the first take from *t* + 3 on
``test_capture_with_update_reports_status_bits``      bits kept across an update, reported by a
                                                      capture given with an update at the same
                                                      ring edge, shifted out whole, cleared by
                                                      the take
====================================================  ===========================================

The ring tests (``tests/model/test_model_ring.py``) hold
``test_core_reset_after_the_answer_loads``, which places a core reset
after the ring side has seen a capture's acknowledge. It checks one
request, the answer at edge 3 in place of the shift, busy at edges 1 to
5, the answer equal to the snapshot from before the reset and shifted out
bit 0 first, and the core cleared as after power-up. Both new tests were
seen to fail once in a scratch copy of the model: the ring side keeping
the shift at the answer edge, a core reset keeping the pending-written
flag, an update clearing the status bits, and a take leaving them.

2.4 Results
-----------

On commit c127632 the sign-off check of release 1.1 (``signoff run
signoff/parakou_jc_eco1.toml --only lock,design,bench,coverage,mutants``)
passed every item. The bench check gives 3.3 s of simulation for the twelve
runs. Coverage was 100% of lines (387 of 387) and of branches (129 of 129).
The runs caught 29 of the 30 general mutants and all 20 control mutants,
one control mutant having been proved equivalent and replaced. The survivor
is the SRAM chip enable stuck at 1 at SRAM 2, as in release 1.0. A second
draw (``--seed 2``, on commit 1db5fa7, before the last change of the
``status`` run) also caught 29 of 30 and 20 of 20, with the same fault at
SRAM 3 as its survivor. On the same commit the sign-off bench of release 1.0
(``signoff run signoff/parakou_jc.toml --only design,bench``) and the 66
model tests passed.

The ``status`` run has 30,273 cycles, 13 ordinary captures and 16 status
operations. From the default ring phase (3.27 ns) one capture was taken in
*t* + 3 and one in *t* + 4. The sign-off build of the testbench was also run
by hand from 17 ring phases over one ring period (0 to 9.375 ns), and the
run passed from each, with at least one take in *t* + 3 and one in *t* + 4.

The full sign-off of ``parakou_jc_eco1`` (run 14) repeated the bench,
coverage and mutant figures and ran the twelve runs at gate level on the
patched synthesis netlist and on the ECO layout's netlist, from three
random starts and from all ones, and every run passed. ``make
eco1-bench-runs`` runs the same script as ``make bench-runs`` on the
patched copy, with the pin and clone watches and the handshake run from
eight ring phases, and passed all 20 runs on commit 8cce530; CI runs it
too. Neither mutant draw placed a mutant in the status logic, so nine
mutants of that logic were written by hand after the tests, in a scratch
copy that the project does not keep, and the ``status`` run caught all
nine.

Run 28 (commit 4ed6f05) added ``reset_capture`` and ``capture_update``.
All fourteen runs passed the sign-off bench (4.79 s of simulation) and
the gate-level runs on both netlists (28 of 28 items), with coverage and
mutant figures as above, and ``make eco1-bench-runs`` passed 22 runs. The
sign-off design check then failed on the run count, since it admits
twelve runs. From run 29 (commit 0f7c4d3) release 1.1 plays the fourteen
files in twelve runs, with the two pairs of section 1, and its design
check passes. In the release run (run 30, commit 58f0826) the sign-off
bench took 4.79 s of simulation, the gate-level runs passed 24 of
24 items, and the coverage and mutant figures are those above, from the
same draw of mutants.

3 Own checks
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
in the ring RTL. Every one fails its run, and so do the four pairs of
section 1 whose second file was altered. On a netlist the clone watch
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

4 Known gaps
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
* A capture is refused or withdrawn only around a core reset, which clears
  the status bits itself, and the configuration that could set them again
  arrives only after the ring sees the core out of reset. The ``status``
  run therefore shows that such a capture carries no bit and that bits set
  after it reach the next answered capture, but no run can show it leaving
  bits that were set.
* The ``capture_update`` run compares every bit of six answers to
  captures given with an update, on release 1.1 and the grade. The answer
  of such a capture in the ``ring`` run is still overwritten after its
  bit 0.
* ``reset_capture`` simulates a core reset after the ring side has seen a
  capture's acknowledge (design review E1) only where the core clears
  after the ring edge that loads the answer. A reset that clears the
  snapshot before or at that edge gives an answer whose content the
  specification leaves open, and the testbench compares ``ring_out`` at
  every edge of a script and bit 0 of every answer, so no run can place
  the reset there without depending on that content. A ring side that
  drops an acknowledged answer once it sees the core in reset therefore
  passes every run. A scratch copy of the RTL with that change passed
  them all, while five other changes of the ring and status logic each
  failed ``reset_capture`` or ``capture_update``.
* The second file of a pair (``reset_capture`` and ``status`` at release
  1.1 and the grade) starts its gate-level runs from the state that the
  first file left, not from the three random starts and all ones that a
  run of its own gets. The project's bench runs play both files alone
  from an unknown start in four states, on the RTL only, and release 1.0
  plays ``reset_capture`` alone at gate level.
* In a run of several files the watches of section 3 add their counts
  over the files, so a watch that stopped comparing in a later file would
  still report a nonzero count. The project's bench runs play every file
  alone, so only ``make test-bench-runs`` runs the watches over a pair.
* The status operations spread their takes over a ring period by the
  testbench's 0.889 ns and 10 ns clocks. At other periods the run can meet
  no take in *t* + 3 or *t* + 4, and it then fails.
* Neither sign-off draw of mutants holds a mutant in the status logic of
  release 1.1.

5 1.26 GHz grade
================

5.1 Run files
-------------

The grade runs the testbench of release 1.1, unchanged, on the release 1.1
copy with the grade's patch on top. ``tests/gen_cases.py --grade 1g26``
writes its run files into ``grade/cases`` with release 1.1's function, a
path of 25 slices and the core period of the grade's design file (793 ps).
Every run gets a file, because the design file names each run as
``+test=../../grade/cases/NAME``, which the testbench resolves to the
grade's folder alone, and the second file of a pair is read from the same
folder. The runs are those of release 1.1, with these
differences:

* the model ramps over 100 chip samples a cycle and clamps the slice index
  at 24, so the slice indices above 24 that the runs write (26 in
  ``reset_ring``, 27 in ``latency`` and ``ring``, 31 in ``ring``) are
  clamped
* the top in the closed-loop runs adds 25 partial sums instead of 28
* a ring cycle is 12.61 core cycles instead of 11.25, which sets every ring
  deadline and capture window
* the status operations are 1,035 cycles apart instead of 867, so that each
  meets the ring edge 0.95 cycles earlier than the one before and fifteen
  of them still sweep a whole ring period

The table gives the length of each run at 793 ps.

==================  =========  ====================================
Run                 Cycles     File
==================  =========  ====================================
``workload``        2,600      written
``latency``         1,078      written
``reset_core``      5,035      written
``reset_ring``      5,554      written
``ring``            9,495      written
``blocks``          4,226      written
``delay``           6,664      written
``extremes``        5,799      written
``freeze_invalid``  3,505      written
``lanes``           839        written
``handshakes``      28,602     written
``status``          34,816     written, 34,866 rows with its 49 ring
                               operations
``reset_capture``   20,149     written, 8 scripts, 35 ring operations
``capture_update``  13,654     written, 15 ring operations
==================  =========  ====================================

Release 1.2 had no file for the ``status`` run, because the testbench then
held 32,768 rows (section 1). The run files of releases 1.0 and 1.1
regenerate byte for byte with the slice count as a model option, and so
do the grade's other files with the generator's new row limit.

5.2 Model tests
---------------

The table gives the model tests of the grade
(``tests/model/test_model_grade.py``). Each was seen to fail once on a bad
input in a scratch copy of the model and tests: the constants of 28
slices at any count, a ramp factor one above the floor, the slice count
check removed, the constants of 25 slices at any count, a ramp held one
cycle past its length, the comparison with release 1.1 configured with
slice index 27, and the generator's old row limit of 32,768.

=====================================================================  ==========================================
Test                                                                   Check
=====================================================================  ==========================================
``test_ramp_constants_follow_the_slice_count``                         9362 and 112 at 28 slices, 10485 and 100
                                                                       at 25, each factor the floor below 2^20
``test_slice_count_refused_where_the_ramp_reaches_a_whole_step``       counts of 0, 16, 32 and 33 refused
``test_grade_ramp_steps_evenly_across_cycle_boundary``                 25 model slices through one ramp of each
                                                                       sign: lane 3 of slice 24 to lane 0 of
                                                                       slice 0 in the next cycle steps *u*, a
                                                                       lane moves 100 *u* a cycle, the ramp ends
                                                                       at *E*'
``test_constants_of_28_slices_jump_at_every_cycle_boundary``           the same path with the constants of 28
                                                                       slices steps 13 *u* at every boundary
``test_grade_ramp_stays_between_old_and_new_estimate``                 every ramp value between *E* and *E*' for
                                                                       the largest updates at all four lengths
``test_grade_slice_index_clamped_at_24``                               indices 0 to 31 read back clamped at 24
``test_grade_slice_index_above_24_ramps_as_slice_24``                  indices 25 and 31 ramp as index 24
``test_grade_keeps_recursion_configuration_and_timing_of_release_11``  3,000 random cycles against release 1.1:
                                                                       same estimate, integrator, status, capture
                                                                       word, valid flags, block and SRAM timing
``test_grade_status_run_written_within_testbench_capacity``            the ``status`` run written at 34,866 rows
                                                                       and refused at a capacity one row short
=====================================================================  ==========================================

5.3 Results
-----------

The table gives the sign-off runs of the grade (``signoff run
signoff/parakou_jc_1g26.toml --only`` with the checks named) on commit
58f0826 (run 30), with ``build/1g26/src`` made by ``make 1g26-src`` and
the netlists of the grade's layout whose final DEF has checksum 30dbee5d.
Release 1.2.1 (commit 74688fb, run 27) gave the same figures with twelve
single runs.

=========================  ====================================================
Checks                     Result
=========================  ====================================================
lock, design, bench        PASS. ``bench`` passed 16 of 16 items, the twelve
                           runs among them, which play the fourteen run
                           files. FIGURE samples_per_cycle 8.000, latencies
                           9, 7 and 7 cycles at 0.793 ns
coverage                   PASS. 100% of lines (387 of 387) and branches (129
                           of 129)
mutants                    PASS. 29 of 30 general mutants (96.7%) and 20 of 20
                           control mutants caught. The survivor is the SRAM
                           chip enable stuck at 1 at SRAM 2, as in releases
                           1.0 and 1.1
gatesim                    PASS. 24 of 24 items, the twelve runs on the
                           synthesized and on the final netlist
=========================  ====================================================

The ``status`` run took 34,816 cycles. From the default ring phase
(3.27 ns) two of its 16 status captures were taken in the cycle of each
event. Release 1.2 had no such figures, since that run had no file. A
scratch copy of the testbench that held 40,000 rows then gave the same
coverage and mutant figures, and on that copy each hunk of the grade's
patch was reverted alone in the RTL, then all three, and the sign-off
bench was run on each. The table gives the runs that failed.

========================  ==================================================
RTL                       Failing runs
========================  ==================================================
ramp factor 9362          10 of 12, every run with a ramp
per-cycle step 112 *u*    10 of 12, every run with a ramp
slice index clamp 27      ``latency``, ``reset_ring``, ``ring``
release 1.1 (all three)   9 of 12 (``latency`` passes, because lane 3 of
                          the last slice, the lane that it makes sensitive,
                          reaches nearly (*c* + 1) / *L* of the update in
                          every cycle *c* under both time lines)
========================  ==================================================

The ``delay`` and ``lanes`` runs start no ramp, so they pass on every
variant. The mutant draw of the scratch run placed no mutant in the three
lines of the patch.

The project's bench runs with the pin and clone watches (section 3) run on
the grade's copy as ``make 1g26-bench-runs``, with the handshake run from
eight ring phases over the 793 ps period. All 20 runs passed on commit
8bc9d7f, where release 1.2 had ended OPEN with ``status`` listed, and all
22, each file alone, in run 30 on commit 58f0826. A pending row over a
run that passes fails them, and ``make test-bench-runs`` shows it. The 77
model tests pass.

The four-state reset check passed on the grade's RTL and final netlist,
and the scan shift passed through all 16 chains of the final netlist (run
24).

5.4 Known gaps
--------------

The list gives what the grade's checks leave out.

* The sign-off runs and the bench runs take the ``status`` run from the
  default ring phase alone. Release 1.2 ran it from ten ring phases, on
  the scratch copy of section 5.3 only.
* The table of reverted hunks in section 5.3 rests on that scratch copy,
  not on the testbench of this release.
* The gaps of section 4 hold for the grade too, the second files of its
  two pairs included.

6 Low-power revision
====================

6.1 Function
------------

The revision ``parakou_jc_lp`` has no RTL, testbench or run file of its
own. Its sign-off configuration names the design file of release 1.1
(``eco/parakou_jc_eco1.json``), so its ``design``, ``bench``,
``coverage`` and ``mutants`` checks run on the same patched copy as 1.1's,
and CI runs them once, for 1.1. Its ``gatesim``, ``equiv`` and ``rtl``
checks run on the revision's own synthesized and final netlists, and CI
proves its stitched placement equal to the 1.1 RTL (``ci-lp-equivalence``).
The project's bench runs play the 1.1 copy again in the revision's folder
(``make lp-bench-runs``).

6.2 Results
-----------

The table gives the function checks of the revision's whole sign-off run
on its final layout (run 35, final DEF checksum 3649ac49). They equal run
30's figures for release 1.1.

=========================  ====================================================
Checks                     Result
=========================  ====================================================
bench                      PASS, 16 of 16 items; 8 samples a cycle, latencies
                           9, 7 and 7 cycles
coverage                   PASS, 100% of lines and branches
mutants                    PASS, 29 of 30 general mutants (96.7%) and 20 of
                           20 control mutants; the survivor is the SRAM 2
                           chip enable stuck at 1, as in release 1.1
gatesim                    PASS, 24 of 24 items on the synthesized and the
                           final netlist
equiv, rtl                 PASS; the final netlist against the synthesized
                           one, and the synthesized one against the 1.1 RTL
=========================  ====================================================

6.3 Own checks
--------------

Every project script of section 3 runs on the revision's layout in ``make
signoff``. Three changed with it. The hold buffer count takes the kit's
HB delay cells as buffers, since the revision's hold repair uses them, and
its test netlist holds one. The read-back of the hand-off views allows one
warning of the kit's libraries, the FF view's extra arc of the RVT XOR2 and
XNOR2 cells (integration notes, section 12.2), and its bad-input test
shows a like warning on another library failing the check. The budget
check of the models takes reference ``clk`` arrivals, 1.1's 204.2 ps at SS
and 125.4 ps at FF within 10 ps, and its bad inputs add clocks files moved
11 ps either way, which fail, and one moved 9.5 ps, which passes. The
power breakdown (``scripts/power_breakdown.py``) fails when its groups
miss sign-off's power by 0.01 mW, when an instance of the power table is
missing from the netlist, and on a cut or malformed table
(``make test-power-breakdown``).

6.4 Known gaps
--------------

The list gives what the revision's checks leave out.

* The gaps of section 4 hold for the revision too, since its sources are
  those of release 1.1.
* The power figures rest on a simulation without cell delays, so glitch
  power is left out, and on the SRAM's typical-only view, so the SRAM's
  20.7 mW are an estimate. The breakdown cannot split a register's clock
  pin power from the rest of its internal power.
* Only 119 of the 522 input registers that drive no output are clocked
  early. The others sit where a branch would slow the rest of a gated
  branch or leaf (run 32), and their inputs keep their hold buffers.
* Register pairs that need hold buffers between them were not moved onto
  one leaf. With HB delay cells the whole class draws about 0.1 mW.

7 Release 1.4
=============

7.1 Function
------------

ECO 2 adds bit 51 of the capture word, ramp cut short. The model gives it
as release 1.4, and the run files, the testbench patch, the bench list and
the checks of the change are described in the ECO 2 description, sections
3 and 4. The testbench patch compares bits 49 to 51 in every answer,
status captures included, and the run ``ramp_cut`` holds every case of the
change, among them the captures in *t* + 5 and *t* + 6 of an early sum and
the lengthening of the block from 16 to 32 cycles. The spare base of the
revision keeps the 1.1 function, so its function checks are those of
section 6.

7.2 Results
-----------

The table gives the function checks of ECO 2 with the run that made each
figure.

=========================  ====================================================
Checks                     Result
=========================  ====================================================
bench                      PASS, 12 runs (16 files) in 5.30 s of simulation
                           (``make eco2-function`` on commit e5f6d75)
coverage                   PASS, 389 of 389 lines and 129 of 129 branches
mutants                    PASS, 29 of 30 general mutants and 20 of 20 control
                           mutants; the survivor is the SRAM 2 chip enable
                           stuck at 1, as in release 1.1; the draw held no
                           mutant of bit 51, and eleven written by hand were
                           all caught by ``ramp_cut``
bench runs                 PASS, 23 of 23 with the SRAM pin watch and the clone
                           check (``make eco2-bench-runs``)
pair bad inputs            PASS, the pair ``blocks+ramp_cut`` fails on its
                           second file for three bad run files and two bad
                           RTL changes (``make test-eco2-bench-runs``)
gatesim, equiv, rtl        PASS, 24 of 24 gate-level items on the synthesized
                           and the final netlist; the final netlist proved
                           equal to the patched synthesis and to the patched
                           RTL (runs 39 and 40)
=========================  ====================================================

7.3 Own checks
--------------

The floorplan check also holds the spares of the base: the group count,
the cells of each group by type, the tie net of each group, the largest
distance from a register to a group, and the ``ring_clk`` group's flops on
``ring_clk`` ahead of the lockup latch of their chain. On ECO 2's layout it
takes a spare that the ECO connects as used, and its bad inputs are a
layout without spares and one spare inverter put to use in the base. The
M1 mask check (``scripts/m1_mask.py``) finds every M1 shape that ECO 2's
routing adds or removes and fails unless each lies inside a cell's M1 pin.
Its bad inputs are a pin via moved off its pin, an M1 wire and a moved
cell. The spare mapping refuses a register list that does not match the
two netlists, a gate budget that the cones exceed, and a patch with two
inputs of a spare swapped (``make test-eco2-map``).

7.4 Known gaps
--------------

The list gives what the checks of release 1.4 leave out.

* The gaps of sections 4 and 6.4 hold for both levels.
* The gate-level runs of ``ramp_cut`` start from the state that ``blocks``
  leaves, as for every pair.
* ``ramp_cut`` and ``status`` run from the default ring phase in the
  sign-off bench. They were run by hand from 17 ring phases over one ring
  period, and all 34 runs passed.
* The spare cells are proved only as the equivalence checks see them, as
  cells with tied inputs and open outputs. A spare gate's function is
  exercised only where ECO 2 uses it.

8 Release 1.5
=============

8.1 Function
------------

The compact derivative ``parakou_jc_compact`` has no RTL, testbench or run
file of its own. Its design file names ECO 3's patched copy and testbench,
with the run files of ``eco3/cases`` beside those of release 1.4, so its
``design``, ``bench``, ``coverage`` and ``mutants`` checks judge the
sources of release 1.6 (section 9), which ``make eco3-function`` runs. Its
``gatesim``, ``equiv`` and ``rtl`` checks run on its own synthesized and
final netlists, and CI proves its stitched placement equal to the patched
RTL. The project's bench runs play ECO 3's copy in the derivative's folder
(``make compact-bench-runs``).

8.2 Results
-----------

The table gives the function checks of the derivative's whole sign-off
run on its final layout (run 42), which judged ECO 2's sources.

=========================  ====================================================
Checks                     Result
=========================  ====================================================
bench                      PASS, 16 of 16 items; 8 samples a cycle, latencies
                           9, 7 and 7 cycles
coverage                   PASS, 100% of lines and branches
mutants                    PASS, 29 of 30 general mutants (96.7%) and 20 of
                           20 control mutants; the survivor is the SRAM 2
                           chip enable stuck at 1
gatesim, equiv, rtl        PASS, 24 of 24 gate-level items on the synthesized
                           and the final netlist; both proved equal
bench runs                 PASS, with the SRAM pin watch and the clone check
                           (``make compact-bench-runs``)
=========================  ====================================================

8.3 Own checks
--------------

The floorplan check takes the derivative's outline (``--outline``) and
holds its die and core exactly to 164.052 x 109.350 and 160.812 x 107.190
um, lets the derivative's settings change the outline names to those
values and to nothing else, and reports its start utilization against its
own 64% beside the 54% of releases 1.0 to 1.4. Against the spare base's
final DEF (``--order-from``) it compares the set of ports and the order of
the pins along every edge. Its bad inputs add a die of another size,
another die in the settings and two north pins swapped, each of which
fails (``make test-compact-check-floorplan``). The congestion report
(``scripts/congestion.py``) judges each layout at global route against
the acceptance figure of run 41, and refuses a grid without routes or
without a layer, overflow on a layer, a tile or a router's area over its
limit, and a route with no router's area (``make test-compact-congestion``).

8.4 Known gaps
--------------

The gaps of sections 4, 6.4 and 7.4 hold for the derivative, since its
sources are ECO 2's with ECO 3's patches on top, and section 9.4 adds
those of ECO 3. The handshake runs use one ring phase in sign-off, as at
the other levels.

9 Release 1.6
=============

9.1 Function
------------

ECO 3 makes the capture word carry the decision delay, block length code,
freeze and slice index of the configuration in force in the cycle in which
the core takes the capture. After a commit in cycle *t*\ :sub:`c` that is
the new configuration from *t*\ :sub:`c` + 1 on (specification, sections
5.3 and 7.3, and interface description, section 4.2). The RTL and
testbench changes are patches in ``eco3/``, which ``make eco3-src``
applies after those of ECO 1 and ECO 2 to a copy in ``build/eco3/src``.
The compact derivative lays out that copy and is the only level that
carries ECO 3.

The model gives release 1.6 as release 1.4, since its active copy already
serves a commit to captures from the cycle after it.
``tests/gen_cases.py --release 1.6`` writes into ``eco3/cases`` only the
runs whose content differs from release 1.4, which is the new run
``commit_capture`` alone. The patched testbench reads a run file from
``eco3/cases`` first and then from the folders of release 1.4.

In ``commit_capture`` the proportional gain is 1 with no shift and the
integral gain 0. A combined sum of 4096 arrives in every cycle from 12
cycles before each capture window to 3 cycles before its end, so that the
captured estimate names the cycle in which the core took the capture.
Each window holds one commit, 13 cycles after the op's planned start and
near the middle of the take cycles that the ring phases give. Every commit
changes the decision delay, the block length code and the slice index.
The table gives the two groups of the run, which has 43,949 cycles and 77
ring operations (44,027 rows, 67% of the testbench's capacity).

================  =========================  ===================================
Group             Commit ops                 Commit and what follows the op
================  =========================  ===================================
freeze set        15, 1,812 cycles apart     the commit also sets freeze, so
                                             its own sum is frozen and *E* is
                                             the same from *t*\ :sub:`c` + 2
                                             on; a commit without a capture
                                             releases freeze, and the next
                                             configuration is shifted in
freeze clear      15, 1,002 cycles apart     freeze stays clear; the op shifts
                                             in the next configuration, and an
                                             update without a shift sends it
================  =========================  ===================================

Each op meets the ring edge up to one cycle earlier than the one before
(0.98 cycles in the first group and 0.88 in the second), so that the
fifteen takes of a group cross a whole ring period and fall in
*t*\ :sub:`c`, *t*\ :sub:`c` + 1 and *t*\ :sub:`c` + 2 at any ring phase.

A commit op is a status op (section 2.2) whose window holds one commit.
The run file gives each class of take cycles its estimate range, bits 51
to 49 reported and left, and where its takes lie against the commit:
before it, in its cycle, in the cycle after, or later. The op holds the
upper half of the answer before and after the commit. The testbench
compares the whole answer, with the upper half that the class selects and
bits 49 to 51 as the class reports them, together with those left by the
status or commit op before. A file with commit ops fails unless some
capture was taken in the cycle after a commit, and the testbench prints
how many captures fell before the commit, in its cycle, in the cycle
after and later.

The generator refuses a commit op whose model words do not change their
fields in exactly the cycle after the commit. Bits that the status or
commit op of the next capture reports in every class are not left to it,
because they change nothing there. This keeps one class for the takes
after a frozen commit, whose estimate no longer moves while bit 51 events
go on for three more cycles.

The derivative's design file names twelve runs with four pairs: the three
of release 1.4 and ``delay+commit_capture``. ``delay`` commits new
decision delays and reads them back only in captures whose windows hold
no sum and so no commit, so a failure of the pair on a field after a
commit can only come from its second file.

The table gives the model tests of the change
(``tests/model/test_model_commit_capture.py``). Each was seen to fail once
in a scratch copy of the model, the first two on a snapshot whose fields
lag by one cycle and the third on a release 1.6 without bit 51.

==========================================================  =====================================
Test                                                        Check
==========================================================  =====================================
``test_capture_fields_change_in_the_cycle_after_a_commit``  every release, a commit in
                                                            *t*\ :sub:`c` among sums of 4096
                                                            from *t*\ :sub:`c` - 12 to
                                                            *t*\ :sub:`c` + 3: the old fields
                                                            up to *t*\ :sub:`c`, the new ones
                                                            from *t*\ :sub:`c` + 1, and an
                                                            estimate that names every cycle
``test_frozen_commit_shows_freeze_from_the_cycle_after``    freeze from *t*\ :sub:`c` + 1, the
                                                            estimate of *t*\ :sub:`c` + 1 apart
                                                            from that of later cycles
``test_release_16_keeps_release_14``                        3,000 random cycles with updates,
                                                            commits and captures: the same
                                                            outputs and capture words
==========================================================  =====================================

9.2 Results
-----------

The table gives the function checks of ECO 3 with the run that made each
figure, all on commit d399d40.

=========================  ====================================================
Checks                     Result
=========================  ====================================================
bench                      PASS, 16 of 16 items, the twelve runs (16 files) in
                           3.05 s of simulation, ``delay+commit_capture`` at
                           50,085 cycles (``make eco3-function`` at 4
                           threads, 132 s)
coverage                   PASS, 389 of 389 lines and 129 of 129 branches
mutants                    PASS, 29 of 30 general mutants and 20 of 20 control
                           mutants, one control mutant proved equivalent; the
                           survivor is the SRAM 2 chip enable stuck at 1, as
                           in releases 1.0 to 1.4; the draw held no mutant of
                           the changed lines, and five written by hand were
                           all caught by ``commit_capture``
bench runs                 PASS, 24 of 24 with the SRAM pin watch and the clone
                           check (``make compact-bench-runs``, 11 s)
pair bad inputs            PASS, the pair fails on its second file on the
                           release 1.4 RTL, on a lagging freeze bit and for
                           three bad run files (``make test-eco3-bench-runs``,
                           5.4 s)
gatesim, equiv, rtl        PASS, 24 of 24 gate-level items on the synthesized
                           and the final netlist, ``delay+commit_capture``
                           among them; both netlists proved equal (run 44 on
                           commit 0dff09a, the derivative's whole sign-off)
=========================  ====================================================

On the copy without ``eco3/rtl.patch``, the 1.4 RTL with ECO 3's
testbench, ``commit_capture`` fails from the default ring phase on the
three takes in the cycle after a commit and on nothing else, in Verilator
and in the four-state simulator alike:

.. code-block:: text

   MISMATCH cycle 20711: commit capture of ring operation 32: word c008b4aa00128000, expected c0094eb700128000 (class 2, in the cycle after the commit)
   MISMATCH cycle 30779: commit capture of ring operation 49: word c00890f8001de000, expected c0092305001de000 (class 2, in the cycle after the commit)
   MISMATCH cycle 43805: commit capture of ring operation 75: word c008e3a100441000, expected c00975ae00441000 (class 2, in the cycle after the commit)
   BENCH FAIL commit_capture: 3 mismatches

The sign-off build of the testbench was also run by hand on
``commit_capture`` from 17 ring phases over one ring period (0 to
9.375 ns). On the ECO 3 copy all 17 runs passed, with takes in
*t*\ :sub:`c` and *t*\ :sub:`c` + 1 in both groups and in
*t*\ :sub:`c` + 2 in the group without freeze at every phase. On the 1.4
RTL all 17 failed, with 2 to 4 mismatches each. From the default phase 15
of the 30 commit captures fell before the commit, 3 in its cycle, 3 in the
cycle after and 9 later.

Five mutants of the changed lines were written by hand in a scratch copy
that the project does not keep: the decision delay, the block length code,
the freeze bit and the slice index each taken from the active copy, and
all four fields taken from the pending copy. ``commit_capture`` caught each
from all 17 ring phases. The lagging freeze bit gives one or two
mismatches, since only the first group changes freeze.

The 94 model tests pass. The run files of releases 1.0, 1.1 and the grade
were written again into a scratch folder and equal the committed ones byte
for byte, and ``make eco2-cases`` and ``make eco3-cases`` wrote
``eco2/cases`` and ``eco3/cases`` again byte for byte.

9.3 Own checks
--------------

The table gives the checks of ECO 3 and what each runs.

===============================  ==============================================
Command                          Check
===============================  ==============================================
``make eco3-function``           sign-off lock, design, bench, coverage and
                                 mutants of ``parakou_jc_compact`` on the
                                 patched copy
``make compact-bench-runs``      every file of the bench list alone, then
                                 ``handshakes`` from eight ring phases, with
                                 the SRAM pin watch and the clone check bound
                                 in
``make eco3-cases``              ``eco3/cases`` written again byte for byte
``make test-eco3-tb-patch``      a testbench patch whose first context line no
                                 longer matches is refused
``make test-eco3-rtl-patch``     the same for the RTL patch
``make test-eco3-bench-runs``    the pair ``delay+commit_capture`` passes
                                 unaltered and fails on ``commit_capture``
                                 after ``delay`` passed, on the 1.4 RTL, on a
                                 snapshot freeze bit taken from the active
                                 copy, and for three bad run files: the fields
                                 after the commit wrong, the cycle after a
                                 commit expecting the fields before it, and no
                                 class in the cycle after a commit
===============================  ==============================================

9.4 Known gaps
--------------

The list gives what the checks of release 1.6 leave out.

* Levels 1.0 to 1.4 (``parakou_jc``, ``parakou_jc_eco1``,
  ``parakou_jc_1g26``, ``parakou_jc_lp`` and ``parakou_jc_eco2``) keep the
  one-cycle lag of the configuration fields after a commit: a capture that
  the core takes in the cycle after a commit reports the fields from before
  it. Their benches do not play ``commit_capture``.
* The gate-level runs of ``commit_capture`` start from the state that
  ``delay`` leaves, as for every pair (section 4).
* In the group that sets freeze the estimate is the same from
  *t*\ :sub:`c` + 2 on, so a take in *t*\ :sub:`c` + 2 cannot be told
  from a later one there. A commit that releases freeze is not checked in
  the cycle after it, because the estimate does not move before such a
  commit.
* The sign-off bench and the bench runs play ``commit_capture`` from the
  default ring phase. The 17 phases of section 9.2 were run by hand.
* The ops spread their takes over a ring period by the testbench's
  0.889 ns and 10 ns clocks. At other periods the run can meet no take in
  the cycle after a commit, and it then fails.
* Where the next status or commit op reports a bit in every class, the
  run does not check whether a commit op's take left that bit.
* CI runs every target of section 9.3 but ``make eco3-cases``, as it runs
  no generator check of the other releases either.
