.. ----------------------------------------------------------------------------
.. integration.rst  Notes for placing the slice in the DSP top
.. ----------------------------------------------------------------------------

=============================
Parakou-JC integration notes
=============================

1 Design
========

The DSP top holds 28 copies of ``parakou_jc`` in one row, west to east in
slice order, with the sample source to the south and the equalizer and the
combiner to the north. Each slice is a hard block with its own power grid,
clock trees and scan chains. Neighbors exchange edge samples through pins
that meet where the slices abut, so the row needs no wiring between them.
Section 9 lists the hand-off views and what their timing models leave
out.

Every measured figure names its run. The figures marked (run 12) come from
the layout and sign-off report of run 12 (commit 11efcf2), the first
layout with both the scan chains restitched after the clock tree and the
ECO stage. Those read from the hand-off views were written from that
layout by ``make handoff``. The release run of release 1.0 (run 13,
commit 50ced18) rebuilt this layout exactly from a clean checkout, so
every figure holds for the release views.

2 Placement and abutment
========================

2.1 Row
-------

The die is 178.20 x 118.80 um. All 28 slices stand in R0, die edge against
die edge, so the row is 28 x 178.20 = 4,989.6 um long. Slice index *k* of
the configuration (section 5) counts from 0 at the west end. A slice must
not be mirrored, because that would swap its east and west pins. The
abstract blocks M1 to M9 and the threshold-voltage layers over the whole
die, so the top routes nothing across a slice and reaches it only at its
edge pins and its supply straps.

2.2 Edge pins
-------------

The neighbor edge samples use M4 pins 24 nm wide and 84 nm deep, on the
west edge (x = 0) and the east edge (x = 178.20 um), in 192 slots between
3.084 and 39.756 um from the south edge. The floorplan writes the slots to
the pin order file, which the hand-off copies as
``parakou_jc_edge_pins.csv``. The table gives the rule, with *b* from 0 to
95 and heights at the pin centres.

============  ====================  =====================  ====================
Slot          Height um             West edge              East edge
============  ====================  =====================  ====================
2\ *b*        3.084 + 0.384 *b*     ``west_in_data[b]``    ``east_out_data[b]``
2\ *b* + 1    3.276 + 0.384 *b*     ``west_out_data[b]``   ``east_in_data[b]``
============  ====================  =====================  ====================

When slice *n* + 1 abuts slice *n*, the pins of each slot meet on the shared
edge, so ``east_out_data[b]`` of slice *n* drives ``west_in_data[b]`` of
slice *n* + 1 and ``west_out_data[b]`` of slice *n* + 1 drives
``east_in_data[b]`` of slice *n*. Section 9.3 gives the slack of these
paths.

2.3 Row ends
------------

The westmost slice has no west neighbor and the eastmost no east neighbor.
The top ties ``west_in_data`` of slice 0 and ``east_in_data`` of slice 27
low, with tie cells beside those pins on M4, and leaves ``west_out_data``
of slice 0 and ``east_out_data`` of slice 27 open. Slice 0 then takes
zeros for samples -3 to -1 of its window and slice 27 for samples 4 to 6,
so the outer lanes of the two end slices resample against zero.

2.4 North and south pins
------------------------

The north and south pins are on M5, 24 nm wide and 84 nm deep. The table
gives the span of each group along its edge in the abstract of run 12,
from the west edge.

================================================  =====  ================
Pins                                              Edge   x um
================================================  =====  ================
``smp_in_data``                                   south  20.508 to 157.692
``smp_in_valid``, ``ring_*``                      south  85.260 to 86.604
``scan_en``, ``scan_in``, ``scan_out``            south  86.796 to 92.940
``smp_out_data``                                  north  28.908 to 149.340
``err_in_data``, ``err_in_valid``                 north  73.260 to 88.620
``clk``                                           north  89.100
``rst_n``, ``csum_in_*``                          north  89.580 to 96.108
``psum_out_*``, ``smp_out_valid``                 north  96.300 to 101.100
================================================  =====  ================

3 Clocks
========

3.1 Core clock
--------------

``clk`` enters at the centre of the north edge. The top's spine delivers it
to the ``clk`` pins of all 28 slices at the same time. Every port budget
counts from the mean arrival of ``clk`` at the slice's registers, so the
top clocks its own registers that talk to the slices that much later than
the slice pins. This mean arrival is the latency the top balances to. The
model step of ``make handoff`` writes it for each corner, with the early
and late arrivals under the 5% OCV derate, to
``parakou_jc_ss_clocks.csv`` and ``parakou_jc_ff_clocks.csv``. The table
gives them for an ideal edge at the pin, with the earliest and latest clock
tree delay that the models carry (run 12).

======  ========  =========  ========  ===================  ==============
Corner  Mean ps   Early ps   Late ps   Model tree ps        Registers
======  ========  =========  ========  ===================  ==============
SS      204.2     185.7      222.7     125.5 to 236.5       8,840
FF      125.4     114.8      135.9     79.8 to 149.8        8,840
======  ========  =========  ========  ===================  ==============

The earliest tree delay is at an SRAM clock pin, which the tree clocks
ahead of the flops (specification, section 13). The models' tree delays
carry no derate. With the late derate the latest arrival at SS is 248.3 ps,
within the 350 ps cap (run 12). The tree delay grows with the transition of
the spine at the pin, at SS by 8.8 ps for a rising and 10.9 ps for a falling
edge of 40 ps (the models' tables, run 12).

The block's own sign-off drives ``clk`` through a BUFx4_ASAP7_75t_R, as the
constraints drive every input, so its figures read later than these by the
driver's delay and transition into the 12.2 fF of the ``clk`` pin. It gives
a mean arrival of 235.8 ps at SS, and 159.2 to 254.4 ps at the sinks with
the latest late arrival at 275.5 ps (run 12).

3.2 Ring clock
--------------

``ring_clk`` enters on the south edge at x = 85.452 um and runs at 100 MHz,
asynchronous to ``clk`` in ``func``. Its mean arrival at the ring's 121
registers is 243.7 ps at SS and 141.6 ps at FF from an ideal edge
(run 12). The ring passes from slice to slice, so the top balances
``ring_clk`` along the row as it does ``clk`` (section 9.3).

3.3 Modes
---------

In ``func`` the two clocks are asynchronous, and the top declares them so.
Every crossing between them lies inside the slice. In ``shift`` the tester
pulses both clocks in phase at 100 MHz, and the top delivers them to each
slice in phase. The block's sign-off timed ``shift`` with both clocks
driven by BUFx4_ASAP7_75t_R at their pins.

4 Resets
========

4.1 Core reset
--------------

``rst_n`` is active low and synchronous to ``clk``, with a 400 ps budget,
on the north edge. The core is in reset in cycle *n* exactly when ``rst_n``
was low in cycle *n* - 2. The block counters start from the release, so
``rst_n`` must rise in the same ``clk`` cycle at all 28 slices, or their
blocks stay misaligned. A core reset alone clears the datapath, the
detector, the recursion and the pending and active configuration, and
leaves the ring's shift register and shadow copy as they were. An input
with its valid flag high in the first cycle out of reset is accepted.
After any core reset the ring master repeats the configuration round of
section 5 before the top asserts the next commit.

4.2 Ring reset
--------------

``ring_rst_n`` is active low and synchronous to ``ring_clk``, with a 4 ns
budget, on the south edge. A ring register takes its reset value at the
ring edge that samples it low, and ring commands in that cycle are
ignored. A ring reset alone returns the shift register and the shadow copy
to the reset values of the update word and leaves the core's
configuration, estimate and traffic untouched.

4.3 Power-up sequence
---------------------

At power-up both clocks run and both resets are asserted together. The
top then holds them as follows:

* ``ring_rst_n`` low for at least 3 rising edges of ``ring_clk``
* ``rst_n`` low for at least 1 ``clk`` cycle, and until at least 1 rising
  edge of ``ring_clk`` has sampled ``ring_rst_n`` low

The second rule exists because the handshake synchronizers have no reset,
so that the first low that arms the core is a real sample of the ring's
request. Before the first ring edge the ring's request flops hold their
power-up values. Any steady value is harmless in the chip, since the core
takes a request only after it has seen it low, but a four-state simulation
carries the unknown request through the synchronizers into the pending
copy. The rule makes power-up checkable in four states and costs the top
nothing, because a reset at power-up lasts far longer than one ring cycle
(10 ns). The four-state reset check of the slice uses exactly this
sequence, with ``rst_n`` released at the first ``clk`` edge that the rule
allows. Resets after power-up need neither rule.

5 Configuration ring
====================

The top chains ``ring_out`` of each slice to ``ring_in`` of the next
and broadcasts ``ring_shift``, ``ring_update`` and
``ring_capture`` to all 28. Each slice holds a 64-bit shift register that
moves toward bit 0, so every word goes least significant bit first, and
the word of the slice at the far end of the chain goes first in both
directions. Each update word carries the slice's own index *k*
(interface description, section 4.1), which places its lanes on the
chip's common ramp. The table gives a configuration round in ring cycles
of 10 ns.

====  ===========================================  =====================
Step  Action                                       Wait after it
====  ===========================================  =====================
1     ``ring_shift`` high for 28 x 64 = 1,792      none
      cycles with the 28 update words
2     ``ring_update`` high for one cycle           8 ring cycles plus 4
                                                   core cycles
3     ``csum_in_commit`` with the next accepted    none
      ``csum_in_valid``, at every slice in the
      same core cycle
====  ===========================================  =====================

A round thus takes about 18.0 us. A readback raises ``ring_capture`` for one
cycle, waits 8 ring cycles and shifts the 28 capture words out over 1,792
cycles. Bit 63 of a capture word tells that the core answered, and bit 62
that the pending copy was written since the last core reset. The master
leaves 8 ring cycles between any two of ``ring_update`` and
``ring_capture``. While the ring side sees a core in reset, its update is
refused and its capture loads a word of zeros, so a readback after a core
reset also shows which slices were in reset.

6 Combiner
==========

Every slice ends its blocks in the same cycles, because all start at the
same release of ``rst_n`` and take new block lengths at the same commits.
Each sends one 24-bit partial sum per block, with ``psum_out_valid`` high
for one cycle 7 cycles after the block's last cycle, and drives
``psum_out_data`` to zero in every other cycle. The combiner adds the 28
partial sums and returns the 32-bit combined sum with ``csum_in_valid`` to
every slice in the same cycle. The table gives what a combined sum
accepted in cycle *t* does in each slice.

============================  ===============================================
Cycle                         Effect
============================  ===============================================
*t* + 1                       port register; a commit with it makes the
                              pending configuration active
*t* + 3                       integrator and estimate updated
*t* + 7                       lane phase registers start the ramp
*t* + 15                      first output sample resampled with the new ramp
============================  ===============================================

Sums may arrive in any cycles, back to back included, and a sum that
arrives before a ramp ends restarts the ramp from its end point. The
slices stay identical only while every slice receives the same combined
sums, valid flags and commits in the same cycles. The partial sum and the
combined sum each have a 485 ps budget, and section 9.2 gives the margin
left to the slice beyond it.

7 Scan
======

Full scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``. In the
run-12 netlist they hold 8,951 scan flops, 559 or 560 a chain. The 10
synchronizer flops are the only flops left out. Chains 6 and 7 start with
the 115 scan flops of the ring domain (8 and 107 of them) and pass to
``clk`` flops through a lockup latch each. The two latches are
DLLx1_ASAP7_75t_L, open while ``ring_clk`` is low, and ``scan_in[6]`` and
``scan_in[7]`` are taken on ``ring_clk``. Every scan flop returns the
inverse of its scan input, so a chain of odd length (559 in chains 0, 1, 3,
5, 7, 8, 10, 12 and 14) shifts out the complement of what went in. The
chains are stitched again by clock leaf once the clock tree is built, so
the lengths and the ring chains can change from one layout to the next.

For shift the tester holds ``scan_en`` high, pulses ``clk`` and
``ring_clk`` in phase at 100 MHz, and drives and samples the scan ports
within their 4 ns budgets. The clock gates pass the clock while
``scan_en`` is high, and the resets act through the functional inputs of
the flops, so neither matters during shift. A chain is loaded or unloaded
in 560 cycles. The constraints define ``func`` and ``shift`` only, and a
capture cycle with ``scan_en`` low is timed as ``func``. The synchronizer
flops hold unknown values after a shift.

8 Power
=======

The supply pins are the M9 straps, 1.6 um wide at an 8.64 um pitch, which
run north and south from 1.071 um to 118.400 um (``VDD``) or 117.729 um
(``VSS``). ``VSS`` has 21 straps at x = 1.82 + 8.64 *i* um and ``VDD`` 20
straps at x = 5.02 + 8.64 *i* um, measured to the west edge of each strap.
The die width is no multiple of the pitch, so the straps of neighboring
slices do not fall on one grid, and the top meets each slice's straps
where they are.

The slice draws 61.8 mW on the testbench's sustained workload at TT
(run 12). Its own static drop, with ideal supplies at every strap and 2 mW
counted for each SRAM, is 0.32% of the supply on ``VDD`` and 0.41% on
``VSS`` (2.26 and 2.84 mV, run 12). The drops of the two levels add, so
the top's grid must keep its own drop at the slice's straps within 1.68%
on ``VDD`` and 1.59% on ``VSS``. The slice's share grows with its
current.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` writes the views from the final database, reads each back
in a fresh session and checks the timing models against the
specification. The table lists the views in ``build/handoff``.

===================================  ==========================================
View                                 Content
===================================  ==========================================
``parakou_jc.gds``                   layout, with each SRAM as the abstract of
                                     its LEF
``parakou_jc.lef``                   abstract: pins, supply straps, obstruction
                                     over the die on M1 to M9
``parakou_jc.v``                     routed gate netlist without fillers
``parakou_jc_ss.spef``,              parasitics of the block's sign-off
``parakou_jc_ff.spef``               extraction
``parakou_jc_ss.lib``,               timing models at SS (0.63 V, 100 C) and FF
``parakou_jc_ff.lib``                (0.77 V, 0 C) in ``func``
``parakou_jc_ss_clocks.csv``,        mean, early and late clock arrival at the
``parakou_jc_ff_clocks.csv``         registers (section 3.1)
``parakou_jc_func.sdc``,             constraints of both modes
``parakou_jc_shift.sdc``
``parakou_jc_edge_pins.csv``         edge pin order (section 2.2)
===================================  ==========================================

Each timing model is written in a session of its own, which loads only
that corner's libraries and SPEF, because with both corners loaded the
fast model takes the slow clock-to-output. The session reads the ``func``
constraints without their ``set_driving_cell`` lines, since the model
writer would count the driver into every arc, and so it sees an ideal
clock edge at the pin. The logs of both sessions name only their own
corner's libraries (run 12).

9.2 Budget check
----------------

The check reads both models, the port table of the interface description
(section 2), the clock periods, uncertainties, port driver and load of the
sign-off limits, and the OCV derate of the ``func`` constraints. Every port
must be in the model with its width and direction, every arc must be
related to a clock that the table names for the port, and every input must
have a setup and a hold arc and every output a clock-to-output arc.
``scan_en``, held at 0 in ``func``, must carry no arc, and ``clk`` and
``ring_clk`` must be clock pins with tree delays and a minimum period
within their own.

Within the budget means that each of the conditions in the table holds at
both corners, in ps. *P*, *U*\ :sub:`s` and *U*\ :sub:`h` are the period
and the setup and hold uncertainty of the port's first clock (889, 27 and
10 for ``clk``, 10,000, 27 and 10 for ``ring_clk``), *B* the port's budget,
*L*\ :sub:`e` and *L*\ :sub:`l` the early and late mean arrival of the arc's
clock, *S* and *H* the model's setup and hold constraint, *C* its
clock-to-output delay at the 5 fF load, and *d* = 0.05 the OCV derate. *D*
and *t* are the delay and transition of a BUFx4_ASAP7_75t_R driving the
pin from an ideal edge, where *D* counts only the delay above the driver's
own at no load, as ``set_driving_cell`` does. Every table is read at an
ideal clock edge, and rise and fall are each taken at their worst.

==================  ==========================================================
Check               Condition
==================  ==========================================================
input setup         *P* - *U*\ :sub:`s` - *L*\ :sub:`l` - *B* - *D* -
                    *S*\ (*t*) ≥ 0
input hold          *L*\ :sub:`e` + *D* - *U*\ :sub:`h` - *H*\ (*t*) ≥ 0
output setup        *P* - *U*\ :sub:`s` - *B* + *L*\ :sub:`e` -
                    (1 + *d*) *C*\ :sub:`late` ≥ 0
output hold         (1 - *d*) *C*\ :sub:`early` - *L*\ :sub:`l` -
                    *U*\ :sub:`h` ≥ 0
insertion (SS)      (1 + *d*) x latest tree delay ≤ 350, mean arrival ≤ 350
==================  ==========================================================

The register outside stands at the mean arrival, launching late and
capturing early, as in the block's constraints. The models' setup and hold
constraints already hold the block's own derates, while their
clock-to-output and tree delays carry none, so the check derates those as
the top's timing will. The block's sign-off counts from one register near
the mean instead, so its port slacks differ from these margins by a few
picoseconds (``csum_in_valid`` has 142.9 ps of setup slack at SS there and
a margin of 147.4 ps here, run 12). The table gives the smallest margin of
each port group, setup at SS and hold at FF, where each is tightest
(run 12).

======================================  ========  ==============  ===========
Ports                                   Budget    Setup SS ps     Hold FF ps
======================================  ========  ==============  ===========
``smp_in_*``, ``rst_n``                 400 ps    243.0           24.7
``smp_out_*``                           400 ps    227.4           27.1
``err_in_*``                            445 ps    187.1           33.8
``psum_out_*``                          485 ps    217.6           26.0
``csum_in_*``                           485 ps    147.4           29.0
``west_in_data``, ``east_in_data``      315 ps    223.7           22.8
``west_out_data``, ``east_out_data``    315 ps    222.0           24.2
``ring_*`` inputs                       4 ns      5,584.1         10.1
``ring_out``                            4 ns      5,795.9         34.0
``scan_in``                             400 ps    255.6           22.0
``scan_out``                            400 ps    245.9           12.3
======================================  ========  ==============  ===========

``make handoff`` writes the full table to
``build/handoff/work/model_budgets.txt`` and the margin of every port bit to
``model_margins.tsv`` beside it. ``make signoff`` then runs
``test-handoff``, which feeds the check a slow model with an arc removed,
arcs beyond their budgets, an arc on the wrong clock, a clock tree over the
cap and a cut file, and passes only when each is rejected.

9.3 Neighbors
-------------

The check also times each output against the input of the next slice that
it drives, with both slices clocked at the same time at their pins and the
output loaded by the input's capacitance. The table gives the smallest
slacks (run 12).

=====================================  ============  ============
Path                                   Setup SS ps   Hold FF ps
=====================================  ============  ============
``east_out_data`` to ``west_in_data``  374.9         80.8
``west_out_data`` to ``east_in_data``  383.7         79.3
``ring_out`` to ``ring_in``            9,668.6       76.2
=====================================  ============  ============

The skew of the top's spine between the pins of neighboring slices must
stay within these hold slacks, ``clk`` for the edge samples and
``ring_clk`` for the ring.

9.4 What the models leave out
-----------------------------

The list gives what the top does not receive in the models, or receives
only as an estimate.

* The SRAM has a typical-only timing view (0.70 V, 25 C), which serves at
  SS and FF with twice the OCV derate, 10%. Every figure that rests on an SRAM path
  is an estimate. No port arc passes through an SRAM, because every port
  is registered, but the SRAM clock pins set the models' earliest tree
  delay. At run 12 the SRAM paths keep 530.5 ps of setup slack in and
  647.0 ps out at SS, and 15.9 ps of hold slack in and 119.6 ps out at FF,
  as estimates. The model session writes them to
  ``build/handoff/work/ss_sram.rpt`` and ``ff_sram.rpt``.
* The GDS holds no layout of the SRAM, only the abstract of its LEF, since
  the kit has none. Checks of the top's GDS see the SRAMs as pins and
  obstructions only.
* The models hold no path exception. The one-period bounds and the untimed
  hold between ``clk`` and ``ring_clk`` are left out, so a ``scan_in`` bit
  whose chain starts in the ring carries a plain setup check against
  ``ring_clk``. In ``func`` that input is held off by ``scan_en``.
* The ring's arcs are timed against ``ring_clk`` alone, at its 10 ns
  period and 4 ns budgets. The handshake between the ring and the core
  lies inside the slice and is not in the models.
* There is no model of ``shift``. ``scan_en`` carries no arc, and the scan
  ports are modelled only as ``func`` sees them. Shift timing at the top
  comes from the netlist, the SPEF and ``parakou_jc_shift.sdc``.
* The models hold no path inside the slice. Its own sign-off gave +87.7 ps
  of setup slack at SS and +6.7 ps of hold slack at FF (run 12). The
  minimum period of ``clk`` in the SS model, 799.1 ps, is set by the
  recursion's path from a copy of the proportional shift through the
  shifter to the estimate register (run 12).
* Both SPEF files hold the same extraction, because the kit's extraction
  rules have one corner. The corners differ in their cells alone.
* There is no TT model. The block's power and IR figures of section 8 are
  at TT.
* Each output has two clock-to-output arcs, the early one marked by an
  ``sdf_cond`` of ``1'b1``. A reader that takes them as two arcs gets the
  early and the late delay right.

10 Release 1.1
==============

10.1 Change
-----------

Release 1.1 is ECO 1 on the release 1.0 layout. The capture word gains two
sticky status bits, estimate limit (bit 49) and integrator hold (bit 50),
given in the interface description, section 4.2, and the specification,
section 7.4. A capture answer reports every update since the previous
answered capture in which the estimate ended at a limit or the integrator
held, and clears both bits. Software that reads the capture word of 1.0
reads the same fields in 1.1; bits 49 and 50 were zero in 1.0.

The ring master keeps the rules of section 5 and adds two. It discards a
capture answer whose handshake overlapped a core reset, because the reset
may clear the snapshot while the ring side loads it. After a ring reset
that lost a capture answer, it treats the status since its previous
capture as unknown.

10.2 What stays the same
------------------------

The ECO added 31 cells and removed 2 tie cells, moved or resized no 1.0
cell, and rerouted 83 nets (run 15). The outline, the pins and their
order, the power grid, the clock tree apart from three new sinks on
existing leaves, the modes and both SDC files are those of 1.0. The three
new flops are on the 16 scan chains, which now hold 559 or 560 flops, so
the tester's pattern length of 560 is kept.

The hand-off views of 1.1 are written from the ECO layout by ``make
handoff-eco1`` into ``build/eco1/handoff``, in the same sessions as the
1.0 views. The table compares the figures that the top balances and
budgets against (run 15; arrivals and setup from the SS model, hold from
the FF model).

=========================================  ==========  ==========
Figure                                     1.0         1.1
=========================================  ==========  ==========
``clk`` mean arrival at the registers, ps  204.2       204.2
``clk`` latest arrival with derate, ps     222.7       222.7
``clk`` registers                          8,840       8,843
``ring_clk`` mean arrival, ps              243.7       243.8
smallest port setup margin (SS), ps        147.4       147.4
smallest port hold margin (FF), ps         10.1        10.1
=========================================  ==========  ==========

Every port margin of the two models lies within 0.2 ps of its 1.0 value,
and both models pass the budget check (824 ports at SS and FF), so a
top that was closed with the 1.0 views needs no new timing work. It takes
the 1.1 GDS, netlist and views for its final checks.

11 Speed grade at 1.26 GHz
==========================

11.1 Use
--------

The grade ``parakou_jc_1g26`` is the function of release 1.1 at a core
period of 793 ps (1.261 GHz), for a receive path of 25 slices, which
carries the same 126 GS/s per polarization as 28 slices at 889 ps. It is
laid out afresh in the outline of 1.1, with the same pins, pin layers,
pin order, SRAM places and supply straps, so that 25 slices abut at the
pitch and with the pin plan of sections 2 and 8. The sign-off's frozen
check compares ports, pins, pin order and outline with the 1.1 final
layout (run 24).

Inside the slice the grade differs from 1.1 only in the ramp's time line,
which counts 100 chip samples a cycle (4 x 25) with the ramp factor 10485
in place of 112 and 9362 (specification, section 7.2), so that lane 3 of
slice 24 and lane 0 of slice 0 in the next cycle are one chip sample
apart. A grade slice in a path of 28 would ramp wrongly, and the reverse.

The top programs the grade as it programs 1.1, with two differences in
the configuration words. The slice index runs from 0 to 24, and a larger
value is read back as 24 (interface description, section 4.1). The
integral gain is scaled by 25/28 and the proportional gain kept, so that
the loop responds in time as it does on 28 slices (specification, section
7.5). The latencies stay at 9, 7 and 7 cycles, so the decision delay and
the combiner delay that the top programs are those of 1.1, counted in
cycles of 793 ps.

11.2 Timing
-----------

The port budgets are the picoseconds of section 9.2, counted from the mean
clock arrival at the registers. The only port whose clock differs from 1.1
is ``scan_in[7]``: chain 7 begins with all 115 ``ring_clk`` scan flops and
passes to ``clk`` flops through one lockup latch, and its 400 ps
functional budget counts from ``ring_clk``. In 1.1 the ring flops stand at
the head of chains 6 and 7 with both inputs timed from ``clk``. In
``shift`` every scan input is timed as in 1.1.

The grade's views are written by ``make handoff-1g26`` into
``build/1g26/handoff``, in the same sessions and with the same checks as
the views of 1.0. The table compares the figures that the top balances
and budgets against (run 24, repeated by run 27 on the same layout;
arrivals and setup from the SS model, hold from the FF model).

=========================================  ==========  ==========
Figure                                     1.1         grade
=========================================  ==========  ==========
``clk`` mean arrival at the registers, ps  204.2       189.1
``clk`` latest arrival with derate, ps     222.7       206.3
``clk`` registers                          8,843       8,843
``ring_clk`` mean arrival, ps              243.8       220.3
model's minimum ``clk`` period (SS), ps    799.0       787.8
smallest port setup margin (SS), ps        147.4       72.3
smallest port hold margin (FF), ps         10.1        10.5
=========================================  ==========  ==========

The smallest setup margin is that of ``csum_in_data`` at 485 ps, which
leaves the top's combiner 72.3 ps of the grade's period beyond its
budget, against 147.4 ps in 1.1. Both models pass the budget check
(824 ports at SS and FF). The neighbor paths keep 513.8 ps of setup and
73.8 ps of hold, so the spine skew between neighboring slices must stay
within 73.8 ps on ``clk`` and 77.1 ps on ``ring_clk``.

11.3 Power
----------

The grade draws 68.3 mW on the sustained workload at TT and 793 ps, of
which the four SRAMs take 22.2 mW by their typical-only Liberty view, an
estimate (run 24; 1.1: 61.8 mW). Its own static drop is 0.38% on ``VDD`` and 0.48% on ``VSS``, so the
top's grid must keep its own drop at the grade's straps within 1.62% and
1.52%.

11.4 Status
-----------

The grade is signed off in release 1.2.2 (run 30, commit 58f0826), with
every project script passing. Release 1.2 had left its bench, gate-level,
coverage and mutant checks open, because its ``status`` run needs 34,866
testbench rows at 793 ps and the testbench then held 32,768. Release 1.2.1
raises that capacity to 65,536 rows, and release 1.2.2 adds two runs to
the sign-off bench. Neither changes the slice, so the views of releases
1.2 to 1.2.2 come from the same final DEF (checksum 30dbee5d) and the top
needs no change between them. SRAM timing, power
and drop rest on the SRAM's typical-only view and are estimates
(verification summary, section 5).

12 Low-power revision
=====================

12.1 Use
--------

The revision ``parakou_jc_lp`` is the function of release 1.1 laid out
afresh at 889 ps for less power and area, as a drop-in part for the
28-slice path. Its RTL, configuration words, latencies and modes are those
of 1.1, and its netlists are proved equal to the 1.1 RTL. The outline,
the pins, their layers and order, the M9 straps and the SRAM places and
orientation are those of 1.1: the sign-off's frozen check compares ports,
pins, pin order and outline with the 1.1 final layout, and the floorplan
check compares the SRAMs and their keep-outs (run 35). The top places it
in the slice row of sections 2 and 8 with no change but its views.

12.2 Timing
-----------

``make handoff-lp`` writes the revision's views into ``build/lp/handoff``,
in the same sessions and with the same checks as those of 1.0, and the
budget check also holds the ``clk`` mean arrival within 10 ps of 1.1's at
SS and FF. The table compares the figures that the top balances and
budgets against (run 35; arrivals and setup from the SS model, hold from
the FF model).

==============================================  ==========  ==========
Figure                                          1.1         revision
==============================================  ==========  ==========
``clk`` mean arrival at the registers, SS, ps   204.2       209.5
``clk`` mean arrival at the registers, FF, ps   125.4       126.0
``clk`` latest arrival with derate, SS, ps      222.7       227.5
``clk`` pin capacitance, fF                     12.2        2.4
``ring_clk`` mean arrival, SS, ps               243.8       219.4
``ring_clk`` mean arrival, FF, ps               141.7       127.1
model's minimum ``clk`` period (SS), ps         799.0       850.8
smallest port setup margin (SS), ps             147.4       118.3
smallest port hold margin (FF), ps              10.1        10.2
neighbor paths, setup (SS) and hold (FF), ps    -           344.0, 77.6
==============================================  ==========  ==========

The ``clk`` pin now drives one BUFx16f, which sets the pin's load to 2.4
fF and its tree to 1.1's mean arrival from an ideal edge. The top's spine
therefore reaches the revision's pin sooner than a 1.1 pin for the same
drive, and a mixed row must balance to each part's pin load. The
``ring_clk`` tree follows the ``clk`` mean with the constraints' driver,
so its mean from an ideal edge is 24.4 ps earlier at SS than in 1.1. A
row of revision slices balances ``ring_clk`` as before (section 3.2). In a
row that mixes 1.1 and revision slices the difference counts against the
neighbor margins of section 9.3.

The register arrivals about the mean changed. The 119 input registers of
the edge samples, errors and combiner sums that drive no output are
clocked up to 39 ps ahead of the mean at SS, and every port register lies
within 33.0 ps of the mean at SS, 22.1 ps at TT and 16.6 ps at FF (the
clocks check's window is 44.4 ps). The models carry these arrivals in
their arcs, so the port margins of the table already count them. The
smallest setup margin is that of ``csum_in_data`` at its 485 ps budget.
Both models pass the budget check (824 ports at SS and FF).

The FF view of the kit's RVT XOR2 and XNOR2 cells holds one arc from A to
Y without a condition that the SS view lacks. A tool that reads both
corners in one session warns of it and passes it by (STA-1122), keeping
the conditional arcs that both views hold.

12.3 Power
----------

The revision draws 57.9 mW on the workload at TT, 3.9 mW below 1.1's
61.8 mW, of which the four SRAMs take 20.7 mW by their typical-only view,
an estimate (run 35). Its own static drop is 0.42% on ``VDD`` and 0.38%
on ``VSS`` (2.92 and 2.66 mV), so the top's grid must keep its own drop at
the revision's straps within 1.58% and 1.62%.

12.4 Status
-----------

The revision is signed off in release 1.3 (runs 35 and 36), with every
project script passing. SRAM timing, power and drop rest on the SRAM's
typical-only view and are estimates.

13 Release 1.4: spare base and ECO 2
====================================

13.1 Spare base
---------------

From release 1.4 the revision ``parakou_jc_lp`` is laid out with 49 groups
of spare cells, and its final layout (DEF f0ac6184, run 38) is the base
whose masks the top commits first. Each group holds two scan flops, two
each of NAND2, NOR2 and inverters, an AOI21, an OAI21, an XOR2, a buffer
and an HB delay cell, all LVT, with their inputs on the group's own tie
cell and their outputs open. Forty groups stand on an 8 by 5 grid, so that
every register lies within 22.2 um of a group, and nine stand beside the
control and recursion registers. The group beside ``u_ring`` has its
flops on ``ring_clk``. The spare flops hang on ungated clock leaves and
sit in the scan chains, so a later fix that uses them changes neither the
clock tree nor the chains. The outline, pins, pin order, straps and SRAM
places are those of 1.1, as for release 1.3, and the top takes the new
views with no other change.

13.2 ECO 2
----------

ECO 2 sets bit 51 of the capture word, ramp cut short (specification,
section 7.4). It is made on the spare base in metal and vias alone: four
spare gates (a NOR2, a NAND2 and two AOI21) and one spare flop take the
new logic, 13 nets are rerouted (four of them new), and no cell is added,
removed, moved or resized (run 39). The table gives the layers by whether
the ECO changes them.

=====================================  ==========================================
Layers                                 ECO 2
=====================================  ==========================================
cell layers, M1                        unchanged; the M1 pads of the new pin vias
                                       lie inside the cells' M1 pins
V1, M2, V2, M3                         new and rerouted wiring
V3, M4                                 wiring of four rerouted nets removed
V4 to M9                               unchanged
=====================================  ==========================================

The sign-off command's frozen check counts each new or re-netted pin via
on M1, so its M1 item stays open, and the project's M1 mask check stands
in (release notes, section 6.2). A top that takes ECO 2 therefore remakes
the masks of V1 to M4 of the slice and keeps the rest.

13.3 Timing
-----------

``make handoff-lp`` and ``make handoff-eco2`` write the views of the spare
base and of ECO 2. The table compares the figures that the top balances
and budgets against with those of release 1.3 (arrivals and setup from the
SS model, hold from the FF model).

==============================================  ============  ============  ============
Figure                                          1.3           spare base    ECO 2
==============================================  ============  ============  ============
``clk`` mean arrival at the registers, SS, ps   209.5         207.8         207.9
``clk`` mean arrival at the registers, FF, ps   126.0         125.9         125.9
``clk`` pin capacitance, fF                     2.4           2.4           2.4
``ring_clk`` mean arrival, SS, ps               219.4         223.3         223.4
model's minimum ``clk`` period (SS), ps         850.8         840.1         840.3
smallest port setup margin (SS), ps             118.3         139.0         -
neighbor paths, setup (SS) and hold (FF), ps    344.0, 77.6   302.0, 72.9   -
==============================================  ============  ============  ============

The new paths of ECO 2 end at the spare flop that holds the sticky bit and
at snapshot bit 51. With sign-off's parasitics they keep +425.2 and
+606.2 ps of setup at SS and +38.1 and +35.1 ps of hold at FF. None of
the rerouted nets belongs to a port path.

13.4 Power
----------

The spare base draws 58.62 mW on the workload at TT, 0.73 mW above release
1.3, of which the spare flops' clock pins take 0.14 mW and the rest comes
from the different repair on the shifted placement (run 38). ECO 2 draws
the same 58.62 mW, since the workload leaves the new logic almost still.
The static drop of the spare base is 0.29% on ``VDD`` and 0.39% on ``VSS``,
so the top's grid must keep its own drop at the straps within 1.71% and
1.61%.

13.5 Status
-----------

The spare base is signed off, and ECO 2 is signed off but for the frozen
check's M1 item, which is pending as a fault of the check (release run
40). SRAM timing, power and drop rest on the SRAM's typical-only view and
are estimates.

14 Releases 1.5 and 1.6: compact derivative
===========================================

14.1 Row
--------

The compact derivative ``parakou_jc_compact`` serves a top whose slice row
must be shorter. It is the release 1.4 function with ECO 3 of release 1.6
(capture bit 51 and the configuration fields of the cycle in which the core
takes a capture, spare groups in the base) laid out in a die of 164.052 x
109.350 um,
so the row of 28 slices in R0 is 28 x 164.052 = 4,593.5 um long, 396 um
shorter than at the 1.0 pitch. Its ports and their order along every edge
are those of the spare base, and the abutment rules of section 2 hold with
the new pitch. The east edge lies at x = 164.052 um.

14.2 Pins
---------

The side pins keep their slots and heights (section 2.2), from 3.084 to
39.756 um, and the derivative's own pin order file, which the hand-off
copies as ``parakou_jc_edge_pins.csv``, lists them. The north and south
pins keep their layer and size. The table gives the span of each group in
the derivative's final layouts of runs 42 and 44, which place the pins
alike, from the west edge.

================================================  =====  ==================
Pins                                              Edge   x um
================================================  =====  ==================
``smp_in_data``, lanes 0 to 3                     south  18.780 to 145.308
``smp_in_valid``, ``ring_*``, scan ports          south  78.204 to 85.884
``smp_out_data``, lane 0                          north  27.132 to 33.084
``smp_out_data``, lane 1                          north  65.580 to 71.532
``err_in_data``, ``err_in_valid``                 north  66.204 to 81.564
``clk``                                           north  82.044
``rst_n``, ``csum_in_*``, ``psum_out_*``,         north  82.524 to 94.044
``smp_out_valid``
``smp_out_data``, lane 2                          north  92.604 to 98.556
``smp_out_data``, lane 3                          north  131.004 to 136.956
================================================  =====  ==================

The lane 1 and lane 2 output rows interleave with the error and combiner
groups on neighboring tracks, as in the base, since the north centre block
is the base's block moved 7.056 um west. ``clk`` stands 0.018 um east of
the middle of the north edge.

14.3 Clocks and timing
----------------------

The derivative's clock tree is its own, so the top balances a row of
compact slices to the derivative's models and not to those of release
1.1. ``make handoff-compact`` writes the views (LEF, timing models at SS
and FF, SPEF at both corners, netlist, GDS, constraints and the pin order
file). The table gives the figures that the top balances and budgets
against, beside the spare base (arrivals and setup from the SS model, hold
from the FF model, insertion from the sign-off tree at SS).

==============================================  ============  ============
Figure                                          spare base    compact
==============================================  ============  ============
``clk`` mean arrival at the registers, SS, ps   207.8         208.4
``clk`` mean arrival at the registers, FF, ps   125.9         125.7
``clk`` insertion at SS, largest, latest, ps    246.8, 268.9  241.4, 262.4
model's minimum ``clk`` period (SS), ps         840.1         834.0
smallest port setup margin (SS), ps             139.0         135.2
neighbor paths, setup (SS) and hold (FF), ps    302.0, 72.9   314.4, 74.1
==============================================  ============  ============

The smallest port setup margin is that of ``csum_in_data``. Port skew at
the registers is 39.5, 28.5 and 22.6 ps at SS, TT and FF, within the 44.4
ps window (run 44).

14.4 Power
----------

The derivative draws 58.35 mW on the workload at TT, 0.27 mW below the
spare base, and its static drop is 0.31% on ``VDD`` and 0.33% on ``VSS``
with 2 mW counted for each SRAM, so the top's grid must keep its own drop
at the straps within 1.69% and 1.67%. The M9 straps keep the base's width
and pitch and are centred in the narrower core, so the top's M9 to bump
connection takes 19 pairs of straps across the slice.

14.5 Status
-----------

The derivative is signed off (run 44). SRAM timing, power and drop rest
on the SRAM's typical-only view and are estimates.
