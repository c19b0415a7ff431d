.. ----------------------------------------------------------------------------
.. 37-lp-spare-layouts.rst  First layouts of the spare base
.. ----------------------------------------------------------------------------

=======================================
Run 37: first layouts of the spare base
=======================================

Run 37 laid out the low-power revision with its spare groups three times,
each at 8 threads with ``make lp-gds``. The spare script
(``flow/spares.tcl``) places 49 groups after global placement: an 8 by 5
grid of 40 and one beside each of nine register clusters (``u_config``,
``u_ring``, ``u_phase``, ``u_ted``, the valid stages of the four lanes and
the address counters of the delay line). Each group holds two SDFHx1, two
each of NAND2x1, NOR2x1 and INVx1, one each of AOI21x1, OAI21x1, XOR2x2,
BUFx2 and HB1xp67, and its TIELOx1, 1.735 um2 in all. XOR2x2 stands in for
XOR2x1, because it is the smaller cell in the kit. The gates and the tie
cells are ``dont_touch``, and the flops join the chains by place, those of
the group beside ``u_ring`` on ``ring_clk`` at the head of their chains.

1 Bases
=======

The table gives the three routed bases. The first was judged with
``signoff run --only placement,slack,power,clocks,goals`` and the second
with a whole sign-off run.

=====  =======  ==========  ===========================================  ================================
Base   Commit   Final DEF   Result                                       Change for the next
=====  =======  ==========  ===========================================  ================================
1      bd3f03a  a4f0a4b7    setup +55.0 ps at SS, hold +9.7 ps at FF,    the S1 registers' hold repair
                            58.80 mW, 8,482.3 um2; routing left the S1   keeps 6 ps more (24b8f12)
                            registers at +1.5 ps at FF in the flow's
                            own extraction
2      24b8f12  272451d1    S1 met, but ten S7 ends of lane 1 missed     hold repair after routing pads
                            their 6 ps by up to 1.2 ps, so repair after  only the ends that miss, on the
                            routing drew 907 hold buffers; sign-off      sign-off parasitics (790c19a)
                            failed ``record`` alone (8,478.7 um2
                            against 8,311.1 recorded)
3      790c19a  f0ac6184    repair after routing drew 9 buffers;         signed off in run 38
                            8,426.4 um2, 58.62 mW
=====  =======  ==========  ===========================================  ================================

A global hold margin of 10 ps in place of 8 was tried on the second base
and dropped. Repair after routing still drew 818 buffers, and the cell
area rose to 8,540 um2.

2 Picture
=========

``37-lp-spares.png`` (``make lp-spares-picture``) shows the third base's
final layout with each spare group framed, the group beside ``u_ring`` in
its own colour.
