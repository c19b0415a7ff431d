.. ----------------------------------------------------------------------------
.. 18-grade-first-placement.rst  First placement of the grade
.. ----------------------------------------------------------------------------

============================================
Run 18: first placement of the grade
============================================

Run 18 laid out the netlist of run 17 (70 ps, high effort) with the 1.0
flow and its settings at 793 ps, commit f6cd8d3, 8 threads, and was
stopped at global route.

1 What was seen
===============

The flow's own report at global route gave

::

   slow  setup WNS    -34.9 TNS    -4500.4    hold WNS     19.3 TNS        0.0
   fast  setup WNS    147.0 TNS        0.0    hold WNS      7.2 TNS        0.0

and the failing endpoints in sign-off's view (scan_en held low, placement
estimate) were

::

   scene       check  class                  endpoints   worst ps
   slow        setup  unit u_phase                  81      -28.5
   slow        setup  unit u_ring                    1      -28.4
   slow        setup  stage S9                      20      -26.4
   slow        setup  stage S3                      45      -26.1
   slow        setup  stage S6                      19      -23.6

Two faults came from the flow rather than the design.

- The ring flops had been stitched into chains 6 to 9 at global placement
  and into chains 7 and 8 after the tree, and the worst ``u_ring`` path ran
  from ``scan_in[8]``. The chains follow placement, so constraints that
  name ``scan_in[6]`` and ``scan_in[7]`` as ring inputs would only hold for
  one layout.
- The flow leaves scan_en free in ``func``, so the scan enable's tree from
  its 400 ps input budget was timed into every scan flop at 793 ps. Those
  paths led the flow's worst list at about -41 ps and drew setup repair,
  although sign-off holds scan_en low in ``func`` and times shift apart.

The recursion paths run from ``u2_prop_shift_copy_q`` through a 32-bit
three-input sum with saturation into ``estimate_q``, all SLVT, and lost
59 ps to clock skew: the U2 gated clock arrived at 269 ps and the U3 one at
210 ps.

2 Fix
=====

Commit 0ef00d5 gathers every ``ring_clk`` flop at the head of chain 7
(``ring_scan_chain`` in the grade's settings, in both the stitch and the
restitch), times only ``scan_in[7]`` against ``ring_clk``, and holds
scan_en low in ``func`` wherever the shift mode is loaded beside it (from
the clock tree on). The recursion path was left to repair in the next run.
