.. ----------------------------------------------------------------------------
.. 39-eco2-signoff.rst  ECO 2 in metal on the spare base
.. ----------------------------------------------------------------------------

=========================================
Run 39: ECO 2 in metal on the spare base
=========================================

Run 39 made ECO 2 on the signed-off spare base of run 38 (final DEF
f0ac6184) and ran the level's whole sign-off with ``--record`` (``make
signoff-eco2`` on commit 9307469, 8 jobs), which wrote the level's row of
``signoff.csv`` (commit fa0d195):

::

   OPEN  frozen       17 of 18 items passed
         fail layer/M1: 13 changes: _008939_ (VIA12 new at 96.525 61.911), ...
   PASS  goals        13 of 13 items passed
   SIGNOFF OPEN parakou_jc_eco2 (not signed off): 28 passed; open: frozen;
         not applicable: antenna, rebuilt, levels, faults, record

1 Mapping
=========

The patched 1.1 sources were synthesized with the revision's script and
settings. ``u_config.snapshot_q[51]`` is a kept SDFHx1 in the base with its
data input on a tie cell of its own, as planned. ``scripts/spare_map.py``
traced the cones of the new register ``u_config.ramp_seen_q`` and of
snapshot bit 51 back to eight register sources, found the 15 functions of
them that the base's nets already carry, and mapped the rest exactly onto
free spares with the fewest cells, each on the spare of least wire. The
table gives the spares used.

=========================  =======================  ===============
Cell of the patch          Spare                    Master
=========================  =======================  ===============
gate 1                     ``spare_g43_nor2_0``     NOR2x1
gate 2                     ``spare_g43_nand2_1``    NAND2x1
gate 3 (sticky bit)        ``spare_g43_aoi21_0``    AOI21x1
gate 4 (snapshot bit 51)   ``spare_g42_aoi21_0``    AOI21x1
``u_config.ramp_seen_q``   ``spare_g43_flop_1``     SDFHx1
=========================  =======================  ===============

Group 43 stands beside ``u_phase`` and group 42 beside ``u_ring``, whose
gates serve any clock. The spare flop keeps its clock leaf and chain place,
and only its data input moves. The old tie cell of snapshot bit 51 stays
with nothing to drive.

2 Routing
=========

The spares took their nets in the base's database. The 13 touched nets
(four new, six that gain a spare input and three that lose one) were then
routed in a scratch session in which every other net was held as special
wiring, and only their wiring went back into the base's DEF. They routed
on M2 and M3 alone, and four of them lost base wiring on M4. No cell was
added, removed, moved or resized, and the goals held all four counts at 0
and the nets rerouted at 13 against a bound of 15.

3 M1
====

The frozen check counts on M1 the pad of every VIA12 that is new or has
changed net, 13 of them, although the ECO draws no M1 wire. ``make
eco2-m1-mask`` reads both final DEFs and finds 31 M1 shapes added or
removed by the routing, every one inside the M1 pin of the cell under it,
so the M1 mask is that of the base. The item stands in the pending list
with a reason that starts with ``tool:``. A trial run with ``layers`` from
V4 up and without M1 passed the frozen check, which shows that V4 to M9
are unchanged.

4 Figures
=========

The table gives ECO 2's figures beside the spare base.

=======================================  ==============  ==============
Figure                                   run 38          run 39
=======================================  ==============  ==============
power on the workload, TT, mW            58.62           58.62
cell area, um2                           8,426.4         8,426.4
setup at SS, ps                          +48.9           +48.9
hold at FF, both modes, ps               +6.6            +6.6
timed endpoints                          37,588          37,592
synthesized cells                        52,286          52,955
wire length, um                          224,469         224,620
=======================================  ==============  ==============

With the run's parasitics (``make eco2-new-paths``), the new paths keep
+425.2 ps (the spare flop) and +606.2 ps (snapshot bit 51) of setup at SS
and +38.1 and +35.1 ps of hold at FF, so no spare delay cell was needed.
The synthesized cell count is that of the patched RTL, which the
``equiv`` check compares with the final netlist.

5 Not checked in this run
=========================

The spare base in ``build/lp`` was rebuilt by another make call with the
settings of release 1.0 while this run went on. Its final DEF had been
copied back before the frozen check, which found no cell moved. The ECO layout itself was made at 00:09 on the
signed-off base, and the frozen check compared it with that base. The
summary's flow line of this run was removed by a second make call of the
same level and written again by hand. The release run (run 40) repeats
the whole level from a clean checkout.
