.. ----------------------------------------------------------------------------
.. eco1.rst  ECO 1, status bits of release 1.1
.. ----------------------------------------------------------------------------

=====================================
Parakou-JC ECO 1: status bits
=====================================

1 Design
========

Release 1.1 adds two sticky status bits to the capture word, estimate
limit (bit 49) and integrator hold (bit 50), so that the controller sees a
loop that ran into a limit between two captures. The specification's
section 7.4 gives their behaviour, and the interface description's
sections 4.2 and 5 give the word and the ordering cases.

The change is made as an ECO on the signed-off release 1.0 database
(commit 50ced18, tag v1.0, run 13). The RTL, testbench and scripts of 1.0
stay as they are, so that ``make`` still rebuilds the 1.0 database to the
same final DEF. The RTL and testbench changes are patches in ``eco/``,
which make applies to a copy under ``build/eco1/src``. The layout change is
a script on the routed 1.0 database, not a new synthesis and layout.

2 Logic change
==============

The patch adds three registers and changes the data input of two. The
table lists them with their clock and the registers that their next state
depends on.

==============================  ======  ================  ===================================
Register                        Change  Clock             Next state from
==============================  ======  ================  ===================================
``u_phase.u3_hold_q``           new     ``u3_clk`` gate   anti-windup hold of the update
                                                          (``estimate_copy_q``,
                                                          ``u2_integ_q``, integral shift)
``u_config.limit_seen_q``       new     ``clk``           itself, ``u3_valid_q``,
                                                          ``estimate_copy_q``, capture take,
                                                          core reset
``u_config.hold_seen_q``        new     ``clk``           itself, ``u3_valid_q``,
                                                          ``u3_hold_q``, capture take, core
                                                          reset
``u_config.snapshot_q[49]``     input   snapshot gate     ``limit_seen_q``, core reset
``u_config.snapshot_q[50]``     input   snapshot gate     ``hold_seen_q``, core reset
==============================  ======  ================  ===================================

``u3_hold_q`` loads with the estimate at edge *t* + 3, under the same
clock gate. ``u3_valid_q`` is high in cycle *t* + 3 only for a sum that
was accepted with freeze clear, because the freeze that the sum carries
(after its own commit) already stops it at U2, so a frozen sum raises no
event. The events of cycle *t* + 3 go straight into a snapshot loaded at
edge *t* + 4 and into the sticky registers otherwise. The limit compare
reads ``estimate_copy_q``, the copy that already feeds the anti-windup
compares, so that the broadcast estimate gains no load.

In 1.0, synthesis kept ``snapshot_q[49]`` and ``snapshot_q[50]`` as flops
(registers are kept by policy) with their data inputs on tie cells, so the
ECO moves their data pins and no ring register changes. Every other
register keeps its next-state function, and the equivalence check of
sign-off proves the final layout against the patched RTL's netlist.

3 Build
=======

3.1 Logic
---------

1. The patched RTL is synthesized with the 1.0 synthesis script and
   settings.
2. The fan-in cone of each register of section 2 is traced back in that
   netlist to register outputs and ports. Register names match between the
   netlist and the 1.0 database.
3. The combinational nets of both designs are simulated from the same
   random register and port values, with word-wide patterns (zero, all
   ones, the two limits) mixed in so that equality compares toggle. A cone
   net whose response equals that of a 1.0 net, and is neither almost
   always 0 nor almost always 1, is taken from that net and is not
   copied. The rest of the cone is copied into the database as new cells
   and nets.
4. The new registers are created as the scan flop of the 1.0 scan swap,
   and the changed registers' data pins are moved to the new nets. Cells
   whose outputs drive nothing are then removed, repeatedly.

3.2 Layout
----------

1. Each new cell starts at the mean position of the pins that it connects
   to, and is legalized with every 1.0 cell set ``LOCKED``. Filler cells
   are removed first where new cells land and put back at the end.
2. Each new flop joins a chain that holds the fewest flops at that point,
   a different one for each, so that the 16 chains stay within one flop of
   each other. It goes between two consecutive flops of such a chain that
   hang on one clock-tree leaf behind its own clock gate (``u3_hold_q``)
   or on the free ``clk`` (the two sticky registers), the nearest such
   pair within 25 um, and hangs on that leaf. Neither of its scan links
   then crosses a branch of the tree. Without such a pair it takes the
   leaf of the nearest flop of its clock and follows a flop of that leaf.
   It takes over the link into the next flop, with any hold buffer on it.
   No clock-tree cell is added or moved.
3. The chain list of the ECO layout is written for the scan shift and
   floorplan checks.
4. Only nets whose pins changed are rerouted: their wires are removed,
   and global and detailed routing run incrementally.
5. Timing is checked on the sign-off command's own extraction of the ECO
   layout at SS and FF. A hold miss on a new path gets a delay cell on that
   path. No 1.0 cell is resized, moved or rebuffered. The 1.0 nets that
   the cones read gain one load each, and the two clock leaves and the
   scan links that the new flops join are rerouted. If a 1.0 path or net
   then misses a limit, the miss is recorded with its path, and the cone
   that loads it is copied deeper (a new gate in place of the tap) before
   any 1.0 cell is touched.
6. Fill, supplies, the final DEF, netlist and GDS are made as in the 1.0
   finish stage.

4 Frozen table
==============

The sign-off configuration ``parakou_jc_eco1`` compares the final layout
with the 1.0 final DEF. It keeps the ports, pin shapes and pin order, the
outline, the placement of the 1.0 cells and the clock tree. The exceptions
are the three new flops, which are new sinks of existing leaves, and the
two tie cells that held snapshot bits 49 and 50 at zero, which the sweep
removes. The check does not compare filler cells, so the fillers that give
way to new cells need no entry. The wires of rerouted nets, clock leaves
included, are counted in the rerouted-net figure.

5 Targets
=========

Every limit of the slice holds as for 1.0, in both modes at both corners,
with the die-area goal and the project's own scripts (stage slack spread at
most 150 ps, broadcast loads at most 24, SLVT at most 32%, floorplan, scan
shift through all 16 chains, four-state reset, clock insertion within
350 ps). The ECO adds goals of its own on the figures of the frozen check.

5.1 ECO bounds
--------------

The bounds were set from the cone report of the patched synthesis (28
copied cells, 32 cone inputs, 3 new flops, 2 data pins moved, 2 cells
swept) before the sign-off run of the ECO layout. The table derives them.

================  =====  =================================================
Figure            Bound  Derivation
================  =====  =================================================
cells moved       0      no 1.0 cell may move
cells resized     0      no 1.0 cell is resized
cells removed     2      the two tie cells that the sweep finds
cells added       40     28 copied cells and 3 flops, with room for three
                         delay cells on each new flop's paths
nets rerouted     100    31 new nets (28 cells, 3 flops), 32 cone inputs,
                         2 clock leaves, 2 scan-enable nets and 3 scan
                         links give 70; a third more is left for the
                         neighbours that the router moves
================  =====  =================================================

6 Verification
==============

The model gives the status bits for release 1.1 and zero for 1.0. The
patched testbench adds the bench run ``status``, and the runs whose capture
words change under 1.1 read run files generated for 1.1. Bench, coverage
and mutants run on the patched RTL in CI, and equivalence, gate simulation
and every layout check in the full sign-off of ``parakou_jc_eco1``.
