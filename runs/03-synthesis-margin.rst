.. ----------------------------------------------------------------------------
.. 03-synthesis-margin.rst  Synthesis margin tried for the stage spread
.. ----------------------------------------------------------------------------

=======================================
Run 03: synthesis margin on the clock
=======================================

Run 02 showed the inner sample stages within 30 ps of zero and the port
stages 200 to 370 ps above them. The inner stages are shallow enough to
run faster, since synthesis alone chose ripple structures to save area. To
see how much a tighter synthesis target buys, the same RTL (commit
35f5c98) was synthesized with 150 ps and 250 ps of extra setup uncertainty
on ``clk``, and the 150 ps netlist was placed with the unchanged flow.

======  ===========  =====================================================
Margin  Synth cells  Synthesis result
======  ===========  =====================================================
0       49,538       meets 889 ps by the tool's estimate
150     52,676       misses its own target by 114 ps, worst in ``u_phase``
250     54,747       misses by 176 ps; the tool relaxes the whole clock
======  ===========  =====================================================

The placed 150 ps netlist gave the stage table below, with an SLVT share
of 30.9%.

=====  ==============  ==============
Stage  Margin 0 (02)   Margin 150
=====  ==============  ==============
in     369.4           370.1
S2     317.2           292.5
S3       9.9            62.5
S4      25.9           109.0
S5      21.5           131.8
S6      25.0           121.2
S7      23.6            89.2
S8      25.4           115.7
S9      29.8           114.0
out    217.8           201.3
=====  ==============  ==============

The spread fell from 360 to 308 ps. The coefficient stage S3 stays the
deepest, and the combined-sum product stage in ``u_phase`` (the commit
multiplexer in front of the 32 x 8 products) limits the synthesis target
for the whole clock. The SLVT share comes within 1.1 points of its limit,
which leaves no room for repair after the clock tree.

Not adopted. The spread needs the inner stages near 220 ps of slack. The
next attempts are a shorter coefficient stage in the RTL (part of the
tap sums moved ahead of the 1/6 scaling, so that S3 matches the Horner
stages), a margin confined to the sample path so that ``u_phase`` does not
relax it, and clock arrival at the port registers moved within the 44 ps
that the port-skew rule allows.
