.. ----------------------------------------------------------------------------
.. 05-back-end.rst  First pass through clock tree, routing and GDS
.. ----------------------------------------------------------------------------

======================================
Run 05: clock tree, routing and GDS
======================================

The placed slice was taken through the clock tree, global and detailed
routing, an ECO stage, fill and the GDS merge, and sign-off's timing
groups were run on the result. The table gives the figures of the last
rebuild of this round (RTL of commit f18c961), with setup at SS and hold
at FF as the flow's timer saw them.

==============  ================  =======  ==========  ======  ========
Stage           Setup SS WNS/TNS  Hold FF  Shift hold  Cells   Area um2
==============  ================  =======  ==========  ======  ========
detail_place    +20.1 / 0         ideal    -           50,822  7,883
cts             +15.4 / 0         +5.2     +5.2        55,400  8,358
global_route    +11.3 / 0         +6.6     +6.6        56,176  8,426
detail_route    +15.2 / 0         +5.4     +5.4        56,176  8,426
eco             +15.2 / 0         +5.4     +5.4        56,176  8,426
finish          +15.2 / 0         +5.4     +5.4        56,176  8,426
==============  ================  =======  ==========  ======  ========

Global routing ended with no overflow (the tightest gcell at 87%) and
detailed routing with no marker.

1 Clock tree
============

The tree is built from LVT buffers with clock wires estimated on M5. The
SRAM clock pins are taken off the net before the tree is built and hung on
the register tree afterwards, each behind its own buffer, about 60 ps
ahead of the mean flop latency. The SRAM inputs need about 50 ps of hold
and their setup paths have over 500 ps in hand, so the early clock costs
nothing. ``ring_clk`` is delayed at its port by four buffers until its mean
latency meets that of ``clk``, because the two are pulsed in phase in
``shift``. The first try, with the SRAMs on the leaf level, put them 30 ps
after the mean and needed 3,903 hold buffers, against 3,391 with the lead.

==============================  ======================================
Figure (SS)                     Value
==============================  ======================================
``clk`` latency                 202.7 to 234.3 ps, mean 221.7 ps
``ring_clk`` latency            218.8 to 228.4 ps, mean 226.0 ps
SRAM clock pins                 155 to 158 ps
port registers from the mean    within 16.7 ps
==============================  ======================================

2 First sign-off timing
=======================

The first sign-off timing run on the routed layout failed slack and
electrical:

::

   hold/func FF   -8.3 ps (5 ends)   scan_in[n] to the first SI of chains
   hold/shift SS  -39.1 ps (12 ends) scan_in[10] to u_ring.shift_q[4]/SI
   port_buffers   scan_in[6,7,9,10] reach the ring flops with no buffer

Three causes were found. Timing repair after the tree had removed four
``scan_in`` buffers. The stitch had named its buffers and lockup latches
with a bare index, which the sign-off parasitics reader does not match, so
those nets were timed without wire. And the flow timed only ``func``, in
which hold between the two clocks is false, while ``shift`` times
``scan_in`` into ring flops. Port buffers are now kept from the tree on,
the stitch names its cells without brackets, and the flow loads
``shift.sdc`` as a second mode from the tree on. After the rebuild,
sign-off's slack, electrical and clocks groups passed:

==========================  ===========================================
Figure                      Sign-off
==========================  ===========================================
setup, func                 SS +21.4 ps, TT +220.0 ps, FF +271.6 ps
hold, func and shift        SS +12.7 ps, TT +9.6 ps, FF +5.2 ps
mean clock arrival, SS      ``clk`` 223.1 ps, ``ring_clk`` 225.1 ps
skew, port skew             31.0 ps, 15.8 ps
clock-pin slew at TT        35.3 ps
==========================  ===========================================

3 ECO stage
===========

An ECO stage between detailed routing and fill repairs setup and hold on
extracted wires and reroutes what it touched. With hold and setup margins
of 8 and 5 ps it added 991 hold buffers to lift FF hold from 5.6 to
8.1 ps, and even with zero margins it padded 318 ends that already met.
It now runs repair only where an end fails, and on this layout it had
nothing to do.

4 Open
======

About 4,300 hold buffers (7% of the cells) mend real misses: inputs with a
0 ps minimum delay and scan-in paths. A zero hold margin at the tree saved
only 62 of them. TT is timed by sign-off only, since the flow repairs at SS
and FF.
