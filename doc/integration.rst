.. ----------------------------------------------------------------------------
.. integration.rst  Notes for placing the slice in the DSP top
.. ----------------------------------------------------------------------------

=============================
Parakou-JC integration notes
=============================

1 Design
========

The DSP top holds 28 copies of ``parakou_jc`` side by side, west to east
in slice order, with the equalizer and the combiner to the north. Each
slice is a hard block with its own power grid, clock tree and scan chains.
It is delivered as GDS, LEF, a gate-level netlist, SPEF, the constraints of
both modes, and Liberty timing models at SS and FF.

2 Abutment and pins
===================

The east and west edges carry the neighbor edge samples at equal heights,
so that ``east_out_data``\ [*b*] of slice *n* meets ``west_in_data``\ [*b*]
of slice *n* + 1, and ``west_out_data``\ [*b*] of slice *n* + 1 meets
``east_in_data``\ [*b*] of slice *n*. The pin order file written by the
floorplan (``flow/edge_pins.csv``) gives every edge pin with its layer and
height. East and west pins are on M4 and north and south pins on M5. The
slices at the ends of the row have no neighbor on one side, and the top
ties those inputs to zero.

The table gives the side of each port group.

=====  ===============================================================
Edge   Ports
=====  ===============================================================
south  ``smp_in_*``, ``ring_*``, ``scan_en``, ``scan_in``, ``scan_out``
north  ``smp_out_*``, ``err_in_*``, ``psum_out_*``, ``csum_in_*``,
       ``clk`` (centre), ``rst_n``
west   ``west_in_data``, ``west_out_data``
east   ``east_in_data``, ``east_out_data``
=====  ===============================================================

3 Clock and reset
=================

``clk`` enters at the centre of the north edge. Every port budget counts
from the mean clock arrival at the slice's registers, so the top balances
its spine to that mean arrival, which the slice's Liberty model carries.
The insertion delay stays at or below 350 ps at SS.

``rst_n`` must leave reset in the same ``clk`` cycle at all 28 slices,
since the block counters start from its release. It is a synchronous
input with a 400 ps budget. ``ring_rst_n`` is synchronous to
``ring_clk``.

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

4 Configuration ring
====================

The top chains ``ring_out`` of each slice to ``ring_in`` of the next and
broadcasts ``ring_shift``, ``ring_update`` and ``ring_capture``. A round of
configuration is as follows:

1. shift in 28 x 64 bits, least significant bit first, the word of the
   slice farthest from the master first
2. pulse ``ring_update`` and wait 8 ring cycles plus 4 core cycles
3. assert ``csum_in_commit`` with the next ``csum_in_valid`` at every
   slice in the same core cycle

Each slice's word carries its own slice index (0 for the westmost), which
places its lanes on the chip's common ramp. After any core reset the round
must be repeated before the next commit, because a core reset clears the
pending copy. Bit 62 of a captured word tells whether the pending copy was
written since the last core reset.

5 Combiner
==========

Each slice sends one 24-bit partial sum per block on ``psum_out_*``. The
combiner adds the 28 partial sums and returns the 32-bit combined sum to
every slice in the same cycle on ``csum_in_*``, a fixed number of cycles
later. The slices stay identical only if every slice receives the same
combined sums and commits in the same cycles.

6 Power
=======

The M9 straps are the block's supply pins. The block's own static drop is
measured from those pins, so the top's grid must keep its drop to the pins
within what remains of the 2% per rail.
