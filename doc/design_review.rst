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
fix. A second reading of the plan later added the cases of section 3.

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
