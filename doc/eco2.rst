.. ----------------------------------------------------------------------------
.. eco2.rst  ECO 2, ramp cut short, function and checks
.. ----------------------------------------------------------------------------

=====================================
Parakou-JC ECO 2: ramp cut short
=====================================

1 Design
========

Release 1.4 adds bit 51 to the capture word, ramp cut short, so that the
ring master sees a combined sum that arrived while the ramp of the sum
before still had steps to go. Such a sum makes the lanes jump by what
remained of the old ramp, and without the bit it shows only as lost loop
performance. The specification's section 7.4 gives the bit's behaviour,
and the interface description's sections 4.2 and 5 give the word and the
ordering cases.

The change is made in metal on the spare base of the low-power revision,
as the level ``parakou_jc_eco2``. The RTL and testbench changes are
patches in ``eco2/``, applied after those of ECO 1, so that ``rtl/``,
``eco/`` and the run files of releases 1.0 and 1.1 stay as they are. ``make
eco2-src`` applies them to a copy under ``build/eco2/src``, which holds the
run files of ``tests/cases``, ``eco/cases`` and ``eco2/cases``.

2 Logic change
==============

The patch adds one register and changes the data input of one. The table
lists them with their clock and the registers that their next state depends
on.

==============================  ======  ================  ===================================
Register                        Change  Clock             Next state from
==============================  ======  ================  ===================================
``u_config.ramp_seen_q``        new     ``clk``           itself, ``u_phase.ramp_start_q``,
                                                          ``ramp_run_q``, ``ramp_finish_q``,
                                                          capture take, core reset
``u_config.snapshot_q[51]``     input   snapshot gate     ``ramp_seen_q``, the same three
                                                          ramp registers, core reset
==============================  ======  ================  ===================================

The event is ``ramp_start_q & ramp_run_q & ~ramp_finish_q`` in ``u_phase``.
``ramp_start_q`` is high in cycle *t* + 6 for a sum accepted in cycle *t*
with freeze clear, ``ramp_run_q`` from ramp cycle 0 to the ramp's last
cycle, and ``ramp_finish_q`` in that last cycle alone. The event therefore
falls in cycle *t* + 6, while the sum's *E*' and its limit and hold events
are visible from cycle *t* + 3, which is why bit 51 can trail the estimate
by up to three cycles.

3 Verification
==============

3.1 Model and run files
-----------------------

The model gives bit 51 as release 1.4 and keeps releases 1.0 and 1.1 as
they were. Every run file of 1.0, 1.1 and the grade regenerates byte for
byte from it. ``tests/gen_cases.py --release 1.4`` writes into
``eco2/cases`` only the runs whose content differs from release 1.1, and
the new run ``ramp_cut``. The patched testbench reads a run file from
``eco2/cases``, then ``eco/cases``, then ``tests/cases``, and ``make
eco2-cases`` checks that the committed files are those that the generator
writes.

The table gives the runs that have a file of release 1.4. The other runs
use the files of release 1.1.

===================  =========================================================
Run                  Content under release 1.4
===================  =========================================================
``ramp_cut``         bit 51 in every case of section 3.3; 55,477 cycles and 82
                     ring operations
``status``           every sum of a status window but the first cuts a ramp,
                     so the sums start four cycles earlier and bit 51 is set
                     before each window; ordinary captures after sums back to
                     back report it
``capture_update``   as in 1.1; captures after sums back to back report bit 51
``reset_capture``    as in 1.1; the loop's first sum after a core reset falls
                     within the ramp of the sum given at *T0*, so one answer
                     reports bit 51
===================  =========================================================

3.2 Testbench
-------------

``eco2/tb.patch`` applies on top of ``eco/tb.patch``. Plain and scripted
captures compare the whole answer, bit 51 included, as before. A status
operation gives each class of take cycles four more bits in the unused low
half of its expected word (op bits 400 up, four a class): bit 51 reported,
bit 51 left to the next status operation, a first event in the take cycle,
and an event in the next cycle. The testbench compares bits 49 to 51 of the
answer with those reported by the class and left by the status operation
before.

A file whose header sets flag bit 2 fails unless some status capture was
taken in the cycle before a first ramp cut (*t* + 5) and some in its cycle
(*t* + 6). The rule of release 1.1 that some status capture must fall in
the cycle of an estimate limit and of an integrator hold now applies to a
bit only where a class of the file offers such a take, since the status
operations of ``ramp_cut`` raise neither. The counters and the bits left
over start afresh with every file of a run, since each file begins with a
core reset.

3.3 The ramp_cut run
--------------------

The table gives the parts of the run and the bit 51 that the captures after
each expect. The generator checks each expected bit against the plan before
it writes the file.

==================================================  ========================
Part                                                Captures
==================================================  ========================
one sum per block at 16 cycles, the loop closed,    0, 0
the sum 12 and then 20 cycles after its block
block lengthened from 16 to 32 cycles, sums 12      0
cycles after their block
block shortened to 16 and lengthened to 32 again,   0, then 1 and 0
sums 20 cycles after their block (exactly one
event, checked by the generator)
early sums 5, 1 and 15 cycles after the sum         1, 0, then 1
before
a sum, the commit of freeze with a sum 5 cycles     0, 0
later and six frozen sums back to back, then the
commit that releases freeze
capture given with an update, after an early sum    1, 0
core reset of 4 cycles while a ramp runs with the   0
bit set
early sum accepted 3 cycles before the core is in   0
reset, its event due in the reset
capture withdrawn in a core reset, and a capture    1, 1
refused at once with an early sum in the cycle
``rst_n`` falls, each followed by an early sum
after the reset
ring reset that loses an answer with the bit set    0
==================================================  ========================

The captures in *t* + 5 and *t* + 6 of an early sum (design review M2) are
15 status operations. Each has a sum in cycle start + 8 and a sum in every
cycle from start + 9, the early sum *t*, to three cycles before the end of
its window, so that every take cycle from *t* + 2 on reads an estimate of
its own. The window then has five classes: up to *t* + 4 (bit 51 clear),
*t* + 5 (clear, with *E*' of *t* and two sums after it), *t* + 6 (set by
the event of its own cycle), the rest (set), and the last cycle (set,
nothing left). The operations are 1,722 cycles apart, so the ring edge
that samples the capture falls 0.97 cycles earlier against the sums from
one operation to the next, and the fifteen takes cover a whole ring period
from any ring phase. A status operation without sums follows each. It
reports the events that the sums leave after the window and clears the bit
for the next one, and a sum before it puts the estimate below the next
operation's classes.

3.4 Bench runs
--------------

The level's design file keeps twelve bench runs with three pairs:
``reset_core+reset_capture`` and ``capture_update+status`` as in release
1.1, and ``blocks+ramp_cut``. ``blocks`` has no capture and sets bit 51 in
no answer, so a failure of the pair on bit 51 can only come from its
second file.

4 Checks
========

The table gives the checks of ECO 2's function and what each runs.

===============================  ==============================================
Command                          Check
===============================  ==============================================
``make eco2-function``           sign-off lock, design, bench, coverage and
                                 mutants of ``parakou_jc_eco2`` on the patched
                                 copy
``make eco2-bench-runs``         every file of the bench list alone, then
                                 ``handshakes`` from eight ring phases, with
                                 the SRAM pin watch and the clone check bound
                                 in
``make eco2-cases``              ``eco2/cases`` written again byte for byte
``make test-eco2-tb-patch``      a testbench patch whose first context line no
                                 longer matches is refused
``make test-eco2-bench-runs``    the pair ``blocks+ramp_cut`` passes unaltered
                                 and fails on ``ramp_cut`` after ``blocks``
                                 passed, for three bad run files and two bad
                                 RTL changes
===============================  ==============================================

4.1 Results
-----------

On commit e5f6d75 the sign-off function checks of the level (``signoff
run signoff/parakou_jc_eco2.toml -j 4 --only
design,bench,coverage,mutants``, 310 s) passed every item. The design
check counts 12 runs, and the bench passed all twelve (16 files) in 5.30 s
of simulation, the longest being ``blocks+ramp_cut`` at 59,239 cycles.
Coverage was 100% of lines (389 of 389) and of branches (129 of 129). The
runs caught 29 of the 30 general mutants and all 20 control mutants, one
control mutant having been proved equivalent and replaced. The survivor is
the SRAM chip enable stuck at 1 at SRAM 2, as in releases 1.0 and 1.1,
which the project's SRAM pin watch catches. The draw placed no mutant in
the logic of bit 51.

Eleven mutants of that logic were therefore written by hand in a scratch
copy that the project does not keep, and ``ramp_cut`` alone caught all
eleven: each of the three terms of the event left out, the finish term not
inverted, the event stuck at 0, the take that does not clear the bit, a
bit that holds no event, the bit's reset left out, and snapshot bit 51
without the event of its own cycle, stuck at 0 or taking the hold bit. The
snapshot without the event of its cycle is caught only by the status
capture taken in *t* + 6.

On the same commit ``make eco2-bench-runs`` passed all 23 runs in 17 s.
The 91 model tests passed on commit 498a70d, those of releases 1.0, 1.1
and the grade among them. The run files of 1.0, 1.1 and the grade were written again
into a scratch folder and equal the committed ones byte for byte, and
``make eco2-cases`` wrote ``eco2/cases`` again byte for byte. On commit
dbaae94 ``make test-eco2-bench-runs`` passed in 9 s. The control pair
passed, the bad run files failed with a ring mismatch, with status
mismatches and with no take offered in *t* + 5 and *t* + 6, and the two
bad RTL changes with a ring mismatch and with one status mismatch in
*t* + 6, each after ``FILE 1/2 blocks passed``. ``make
test-eco2-tb-patch`` refused the stale patch, and ``signoff lock``
passed. ``make eco2-function`` repeated the sign-off figures above with
the lock check in 314 s at 4 threads.

The sign-off build of the testbench was also run by hand on ``ramp_cut``
and ``status`` from 17 ring phases over one ring period (0 to 9.375 ns).
All 34 runs passed, and every run of ``ramp_cut`` had at least one take in
*t* + 5 and one in *t* + 6.

4.2 Not checked
---------------

The gate-level runs of the sign-off (``gatesim``) need the synthesis and
ECO netlists of the level and were not run with these checks. In the
sign-off bench ``ramp_cut`` and ``status`` run from the default ring phase
alone, and the 17 phases above were run by hand. The second file of a pair
starts at gate level from the state that the first left, and the
project's watches add their counts over the files of a pair, as for
release 1.1 (verification summary, section 4).
