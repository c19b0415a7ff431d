.. ----------------------------------------------------------------------------
.. design_review.rst  Findings against the plan and their disposition
.. ----------------------------------------------------------------------------

=======================
Parakou-JC plan review
=======================

1 Scope
=======

The plan was read by reviewers who had only the requirements and the plan,
each working concrete cases through it. Every finding below was shown with
a failing case. The plan was then fixed, and the specification carries the
fix. A second reading of the plan later added the cases of section 3, the
review of the ECO 1 plan (status bits of release 1.1) those of section 4,
the review of the 1.26 GHz grade those of section 5, the review of the
low-power revision those of section 6, the review of the spare base and
ECO 2 of release 1.4 those of section 7, and the review of the compact
derivative of release 1.5 those of section 8.

2 First review
==============

The table gives each finding, its severity, the disposition and the test
or run that covers it.

====  ==========================================  ========  ============================================  ==========================================
ID    Failing case                                Severity  Fix or reason for none                        Covered by
====  ==========================================  ========  ============================================  ==========================================
R1    slope of symbol 0 taken from lane 3 of the  high      both slopes from the same cycle's stored      bench run ``lanes`` (each lane moves the
      previous cycle, 109 chip samples away;                word; every stored lane read (specification   partial sum; known offset on both symbols)
      lanes 0 and 2 stored but never read                   6.1)                                          and every run's bit-exact partial sums
R2    kit's SRAM model ORs a write into the old   high      own behavioral model of ``fakeram_256x64``    bench run ``delay`` (D = 480, over 1,500
      word; D = 200 reads 0x87 for 0x82                     named as the macro's model                    cycles, two wraps) on RTL and netlists
R3    configuration, freeze and reset release     high      synchronous resets; double-buffered           bench runs ``ring`` and ``blocks``
      reach the 28 slices in different cycles               configuration moved by ``csum_in_commit``;
                                                            new block length at the next block start
R4    plain register stages give a slack spread   high      stages sized by logic depth; the empty        per-stage slack table on routed timing at
      of about 630 ps                                       output stage removed, 9 stages; inner         SS with sign-off's parasitics (release
                                                            stages lifted by the ECO's Vt swaps           run 13: 133.8 ps)
R5    clock gates hide the synchronous reset      medium    every gate enable in front of a reset         four-state reset simulation; bench run
      from the integrator and configuration                 register includes the reset                   ``reset_core``
R6    ring handshakes have no outcome while the   medium    reset state synchronized into the ring;       bench run ``ring`` (core reset during a
      core is in reset                                      refusal, stale word with status bit, armed    capture and an update, access right after)
                                                            requests, 6-cycle withdrawal
R7    integrator winds up while the estimate is   medium    integrator holds only while its own           bench run ``extremes``; model test
      saturated                                             increment points further out (see S1)         ``test_saturated_estimate_recovers_without_windup``
R8    combined-sum latency cannot be measured at  medium    fixed depth of 8 from the lane phase          bench run ``latency`` (FIGURE
      the port                                              registers to the output; RTL assertion        sum_latency_cycles) and the assertion in
                                                            at the register                               ``jc_phase``
R9    sizing rule could push the phase width to   medium    rule kept; widths 6 to 10 compared at first   first synthesis run record
      10 bits and the SLVT share past 32%                   synthesis, no logic added to reach a size
====  ==========================================  ========  ============================================  ==========================================

3 Second review
===============

The second reading found four cases, all worked from the plan without a
run. Each was checked against the specification and the model.

====  ==========================================  ========  ============================================  ==========================================
ID    Failing case                                Severity  Fix or reason for none                        Covered by
====  ==========================================  ========  ============================================  ==========================================
S1    the plan's anti-windup rule locks the       high      hold only when the integral increment has     model test ``test_saturated_estimate_recovers_without_windup``; bench run
      estimate at +2 when the error reverses                the sign of the limit; increments back        ``extremes``
      with small sums (estimate update still                toward the range always taken
      outward, so the integrator never falls)
S2    one-sided slope of symbol 0 has a bias      high      symbol 1 uses x0 - 5 x1 + 3 x2 + x3, whose    model test ``test_gain_error_terms_cancel_between_symbols``; bench run
      under an equalizer gain error (lanes 1, 0,            bias is exactly the negative of symbol 0's;   ``lanes``
      -1, 0 give -0.1 for both signs)                       all four lanes still read
S3    ramp by own sample index jumps by 3 steps   medium    slice index in the configuration; lane *s*    model test ``test_ramp_is_continuous_across_slices``
      at every slice boundary (0.023 sample for             of slice *k* uses the fraction                (28 model slices); bench run ``latency``
      a 0.5-sample update)                                  (112 *c* + 4 *k* + *s* + 1) / (112 *L*)       (slice index 27)
S4    core reset during an update leaves slices   medium    pending copy cleared by the core reset;       bench run ``ring``; model test
      with different pending gains, then one                capture word reports whether the pending      ``test_pending_copy_cleared_by_core_reset``
      commit splits the recursion                           copy was written; master repeats the update
====  ==========================================  ========  ============================================  ==========================================

4 ECO 1 review
==============

The ECO 1 plan was read with only the requirements, the specification and
the plan, before the ECO was built. The reading worked each case cycle by
cycle and showed nine faults. The table gives them with their disposition.

====  ==========================================  ========  ============================================  ==========================================
ID    Failing case                                Severity  Fix or reason for none                        Covered by
====  ==========================================  ========  ============================================  ==========================================
E1    core reset after the ring side has seen     medium    no change to the 1.0 snapshot reset, which    interface description, section 5; the
      the acknowledge: the answer still loads,              the ECO may not touch; the ordering table     ring master's rule in the specification,
      from a snapshot that the reset may clear              now gives the outcome by phase, and the       section 8; bench run ``reset_capture``
      at the load edge; the 1.0 table said the              master discards a capture answer whose        at every level (reset after the answer
      request is withdrawn                                  handshake overlapped a core reset             loads, before the handshake is free);
                                                                                                          model test
                                                                                                          ``test_core_reset_after_the_answer_loads``;
                                                                                                          a reset that clears the snapshot before
                                                                                                          the load edge is not simulated, since its
                                                                                                          answer is open
E2    a frozen sum at the limit would set the     medium    none needed: ``u3_valid_q`` carries only      bench run ``status`` (commit with freeze
      bits if the event valid ignored freeze                sums accepted with freeze clear, since the    on a sum at the limit)
                                                            sum's own freeze stops it at U2; the plan
                                                            now says so
E3    snapshot bits 49 and 50 may not exist in    medium    none needed: they exist in 1.0, kept by the   frozen check of ``parakou_jc_eco1``; cone
      1.0, so the ECO would change ring                     register policy with tie cells on their       report of the ECO
      registers and add a crossing                          data pins; the plan now says so
E4    both sticky flops join the same chain and   low       each new flop goes to a different chain of    floorplan check and scan shift on the ECO
      break the one-flop balance                            the fewest flops                              layout
E5    the frozen table omits the swept tie cells  low       tie cells listed as exceptions with their     frozen check of ``parakou_jc_eco1``
      and the rerouted clock-leaf wires                     reason; rerouted wires are counted in the
                                                            rerouted-net goal
E6    taps on 1.0 nets can push a 1.0 path past   medium    the plan records such a miss and copies the   sign-off timing of ``parakou_jc_eco1`` and
      a limit with no remedy allowed                        cone deeper before touching a 1.0 cell        the stage slack table
E7    the ECO's own goals are missing             medium    bounds derived from the cone report before    goals of ``parakou_jc_eco1`` (ECO plan,
                                                            the sign-off run                              section 5.1)
E8    a capture taken in cycle *t* + 3 reports    low       the snapshot takes the events of its own      bench run ``status``; model tests of the
      *E*' without its status, and the next                 cycle, so that estimate and status agree;     status bits
      capture reports an update made before the             a take clears both bits (specification,
      previous one                                          section 7.4)
E9    the specification names the stale word of   low       reference corrected to the interface          none (text)
      a section that does not define it                     description, section 4.2
====  ==========================================  ========  ============================================  ==========================================

The reading also worked these cases through without a fault: captures
taken from *t* + 2 to *t* + 5 and later around one update, back-to-back
sums at the limit with takes around them, sums that leave and re-enter the
limit, a limit reached by saturation without hold, a hold that leaves the
limit, an integral increment of zero, zero gains at the limit, a core reset
in each cycle of an update and before a take, a capture refused while the
core is in reset or just after *T0*, an update in *T0*, ring resets of one
to three cycles around a capture, a capture while one is busy, the reset of
``u3_hold_q`` (masked by the valid flag), and the plan's handshake and
floorplan figures.

5 Review of the 1.26 GHz grade
==============================

The plan of the grade (25 slices at 793 ps, release 1.1's function) was
read once before any work on the grade, with only the requirements, the
plan and the released project's records, against the timing budgets and
the function. It showed two faults. The table gives them with their
disposition, the slice index clamp in a row of its own as part of the fix
of G2.

========  ========================================  ========  ==========================================  ==========================================
ID        Failing case                              Severity  Fix or reason for none                      Covered by
========  ========================================  ========  ==========================================  ==========================================
G1        the worst setup path of release 1.1 at    medium    the grade's stitch puts every ``ring_clk``  run 16 (the 1.1 layout at 793 ps: -7.9 ps
          SS runs from ``scan_in[7]`` to the ring             flop at the head of chain 7, and its        from ``clk``, off the list from
          shift register (+88.2 ps, run 15);                  functional constraints time ``scan_in[7]``  ``ring_clk``); the grade's floorplan check
          its 400 ps ``func`` input delay counts              against ``ring_clk``, the clock of those    (ring flops in chain 7 alone); the grade's
          from ``clk``, so the path is held to the            flops, with the reason written beside it;   sign-off ``slack``, ``sdc`` and
          one-period crossing bound and reads                 run 18 had shown that a free stitch moves   ``constrained`` checks
          -7.8 ps at 793 ps on the same layout                the ring flops between chains
G2        a path of 25 slices, 16-cycle block:      medium    the grade counts 4 *N* = 100 chip samples   model tests
          the ramp counts chip sample 112 *c* +               a cycle with *F* = 10485 (4/25 over         ``test_grade_ramp_steps_evenly_across_cycle_boundary``
          4 *k* + *s*, so the lane phases jump                2\ :sup:`16`) and a per-cycle step of       and ``test_constants_of_28_slices_jump_at_every_cycle_boundary``;
          13 *u* from lane 3 of slice 24 to lane              100 *u*, as a patch on the 1.1 copy; the    the grade's bench runs from run files
          0 of slice 0 in the next cycle, and the             model takes the slice count, 28 by          that the model writes for 25 slices
          model had the same indexing, so the                 default (specification, section 7.2)        (all fourteen since release 1.2.2)
          bench would pass
G2 index  a slice index of 25 to 31 on a path of    medium    the grade's patch clamps the index at 24    model tests
          25 is clamped to 27 by the 1.1 ring, so             as the shadow copy takes it, and 24 is      ``test_grade_slice_index_clamped_at_24``
          that slice ramps as chip samples past               read back (interface description,           and ``test_grade_slice_index_above_24_ramps_as_slice_24``;
          the end of the path and reads back 25               section 4.1)                                bench runs ``ring`` (27 and 31 written,
          to 27                                                                                           24 read back) and ``latency`` (27
                                                                                                          written, ramp of slice 24)
========  ========================================  ========  ==========================================  ==========================================

6 Review of the low-power revision
==================================

The plan of the low-power revision (the 1.1 function laid out afresh at
889 ps for less power and area) was read once before any work on it, with
only the requirements, the plan, the proposed limits and the released
project's records, against the budgets. It showed five faults, and the
plan and the limits were changed for each. The table gives them with the
test or run that covers each fix.

====  ========================================  ========  ==========================================  ==========================================
ID    Failing case                              Severity  Fix or reason for none                      Covered by
====  ========================================  ========  ==========================================  ==========================================
P1    ``out`` keeps +245.6 ps (run 15), which   high      every stage from S2 to S9 keeps at least    the stage slack table of the revision's
      sizing does not move, so S8 repaired to             the larger port stage's slack less 150 ps;  sign-off layout (``make stage-slack``,
      +20 ps gives a spread of 225.6 ps                   repair sees S2 to S9 with 75 ps more        run 35: ``in`` 231.8, ``out`` 227.6,
      against 150                                         margin and the ECO lifts them to 95 ps,     S6 103.5 ps tightest, spread 128.3 ps);
                                                          the rest to +30 ps; ``out`` came out below  the power breakdown of runs 31 and 35
                                                          ``in`` with the output registers at the
                                                          mean, so they were not clocked later
P2    58.7 mW needs 3.07 mW from 61.77, more    high      the goal is built from each lever's yield   the ``goals`` check of ``parakou_jc_lp``
      than the named levers give                          and locked at 60.0 mW; the 1.1 layout's     (run 35: 57.88 mW); run 31 (the 1.1
                                                          breakdown was measured first                breakdown) and run 35 (the revision's)
P3    S1 captures ``smp_in_data`` and drives    medium    S1 stays at the mean arrival and keeps its  ``output_hold`` items of sign-off at FF
      the edge outputs; clocked early, the                input hold buffers; only input registers    in ``func`` (run 35: +42.1 ps); the hold
      edge outputs' hold goes to about -11 ps             that drive no output are clocked early      buffer table by class (run 35: 219 on
                                                                                                      ``smp_in_data``)
P4    a lead sized for FF hold is 38 to 44 ps   medium    the lead is set at SS, one tree level of    the ``clocks`` check's port skew items
      at SS, which leaves the 44.4 ps window              about 30 ps, and a branch that leaves       at SS, TT and FF (run 35: 33.0, 22.1,
      no room for the spread                              40 ps or slows its feed is taken back       16.6 ps); the hold buffer table
P5    the die-area goal alone admits a 180.00   medium    a ``[frozen]`` table keeps ports, pins,     the ``frozen`` check; the floorplan
      x 117.61 um die, SRAM places are free,              pin order and outline of the 1.1 final      check against the 1.1 final DEF and its
      and nothing holds the ``clk`` mean                  DEF; the floorplan check holds the SRAM     bad-input test; the model step of ``make
      arrival that the top balances to                    places; the models' ``clk`` mean arrival    handoff-lp`` with the 1.1 arrivals (run
                                                          stays within 10 ps of 204.2 and 125.4 ps    35: +5.3 and +0.6 ps)
====  ========================================  ========  ==========================================  ==========================================

7 Review of the spare base and ECO 2
====================================

The plan of release 1.4 (spare cells in the low-power revision's base and
ECO 2, bit 51 of the capture word, made in metal on it) was read once
before any work on it, with only the requirements, the plan and the
released project's records, for faults in operation, at resets and mode
changes, and against the budgets. It showed four faults, and the plan was
changed for each. The same reading put a spare group at about 1.75 um2,
so that 48 groups take about 84 um2. The table gives the faults with the
test or run that covers each fix.

====  ========================================  ========  ==========================================  ==========================================
ID    Failing case                              Severity  Fix or reason for none                      Covered by
====  ========================================  ========  ==========================================  ==========================================
M1    a commit lengthens the block from 16 to   medium    the lanes do jump, so the bit stands as     the model tests of bit 51; bench run
      32 cycles with the combined sum 20                  defined; the specification (section 7.4)    ``ramp_cut``: one sum per block at 16
      cycles after its block: two old blocks'             states that a lengthening commit can set    cycles (never set), a lengthening with
      sums land in one new block, the first               it, that the ring master reads the first    the sum 12 cycles late (not set) and 20
      ramp is cut, and bit 51 is set with one             answer after a length commit so, and that   cycles late (set exactly once)
      sum per block                                       the bit shows early sums only
M2    ``ramp_start_q`` is high in *t* + 6, not  medium    the event is cycle *t* + 6; the first       bench run ``ramp_cut``: 15 status
      in ramp cycle 0 (*t* + 7), and a capture            answered capture taken in *t* + 6 or later  captures over a ring period with takes
      in *t* + 3 to *t* + 5 carries the new               reports it, and the specification states    in *t* + 5 (clear) and *t* + 6 (set);
      estimate without its bit 51                         that bit 51 can trail the estimate by up    the bad RTL whose snapshot misses its
                                                          to three cycles                             own cycle's event fails only there
                                                                                                      (``make test-eco2-bench-runs``)
M3    spare flops on ``clk`` cannot serve a     medium    the group beside ``u_ring`` has its flops   the floorplan check of the spare base
      fix in the ring domain: moving a clock              on the ``ring_clk`` tree, stitched with     (ring spares on ``ring_clk`` and ahead of
      pin to ``ring_clk`` changes the tree's              the ``ring_clk`` flops at the head of       the lockup latch in the chain list); the
      sinks, and the spare sits behind the                their chain, ahead of its lockup latch      scan shift through all 16 chains (runs
      lockup latch in its chain                                                                       38 and 40)
M4    ``parakou_jc_eco2.toml`` with only its    medium    the file repeats the modes, macro, scan,    ``signoff validate``; the whole sign-off
      ``[frozen]`` table and goals on the                 latch, crossing and power entries of        runs of ``parakou_jc_eco2`` (runs 39 and
      locked limits fails the structure,                  ``parakou_jc_lp.toml`` with ECO 2's own     40)
      crossing and equivalence checks                     design file and files
====  ========================================  ========  ==========================================  ==========================================

8 Review of the compact derivative
==================================

The plan of release 1.5 (the release 1.4 function laid out afresh in 84.7%
of the 1.0 die area, with the same ports in the same order along each
edge) was read once before any work on it, with only the requirements,
the plan, the proposed limits and the released project's records, against
the budgets and the geometry. It showed four faults, and the plan and the
derivative's limits were changed for each. The same reading recomputed
the outline (3,038 sites by 405 rows, 17,939.1 um2), the core, the fill
figures, the side pin slots, the SRAM places and row pieces, the tap and
spare reach and the static drop, and found them sound. The table gives the
faults with the test or run that covers each fix.

====  ========================================  ========  ==========================================  ==========================================
ID    Failing case                              Severity  Fix or reason for none                      Covered by
====  ========================================  ========  ==========================================  ==========================================
C1    with the 1.0 pin formulas on the compact  high      the north centre block, from the lane 1     the ``frozen`` check's ``ports`` and
      die, the lane 2 output row lands on 18              row to the lane 2 row with both centre      ``pin_order`` items against the spare
      pins of the combiner group, and 105                 groups and ``clk``, is the base's block     base's final DEF; the floorplan
      north pins change their order against               moved 147 tracks west (``clk`` 0.018 um     script's order comparison before it
      the base                                            from the middle); the lane 0 and lane 3     places a pin; the floorplan check's
                                                          rows follow their columns, and the          order against the base
                                                          floorplan script compares the order along   (``--order-from``), seen to fail on two
                                                          every edge with the base's before it        swapped pins (``make
                                                          places                                      test-compact-check-floorplan``)
C2    the same start content fills 64.1% of     medium    the derivative's purpose is the smaller     the floorplan check's start utilization
      the compact core, and 54% would allow               outline, so its start utilization is        line, 64.08% against 64% by design,
      at most 9,308 um2, which the netlist                about 64% by design; releases 1.0 to 1.4    beside the 54% of the other levels
      cannot meet                                         keep the 54% outline, and the documents
                                                          show both figures side by side
C3    a goal of at most 17,994.6 um2 admits a   low       the die-area goal is a bracket of 17,939.0  the ``goals`` check of
      162.0 x 108.0 um die, and the floorplan             to 17,939.2 um2; the floorplan check holds  ``parakou_jc_compact``; the floorplan
      check froze the 1.0 outline names for               the derivative's die and core exactly       check with ``--outline``, seen to fail
      every level                                         (``--outline``), and the other levels to    on a die of another size and on another
                                                          their own outlines                          die in the settings
C4    the routing estimate started from run     low       the baseline is the spare base's own        run 41 (the spare base's global route:
      05's tightest cell of 87% (release 1.0,             global route, with M1 to M4 scaled by the   overflow by layer, tightest cells and
      56,176 cells), not from the spare base,             area outside the SRAMs and keep-outs; the   congestion picture, and the acceptance
      and scaled M1 to M4 by 15% instead of               acceptance figure for the derivative's      figure); the same report on each compact
      the 18.7% that the SRAMs leave                      global route is set from it; run 41         layout at global route (run 42)
                                                          compounds the rise to 13.3% on M2 to M4
                                                          and 8.6% above
====  ========================================  ========  ==========================================  ==========================================
