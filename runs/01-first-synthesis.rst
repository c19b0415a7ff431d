.. ----------------------------------------------------------------------------
.. 01-first-synthesis.rst  Phase width chosen at the first synthesis
.. ----------------------------------------------------------------------------

=====================================
Run 01: first synthesis, phase width
=====================================

The full RTL (commit e4fbf76, 8 phase copies per lane) was synthesized flat
at SS and placed through detailed placement at ``PHASE_FRAC_BITS`` = 8, 9
and 10, with nothing else changed. The widths 6 and 7 were left out,
because 8 bits already fell short of the planned 50,000 placed cells. The
table gives the figures from the synthesis report and the placed layout.

=====  ===========  ============  =====  =====  ===========  ===========
Width  Synth cells  Placed cells  Flops  SLVT   Placed WNS   Placed TNS
=====  ===========  ============  =====  =====  ===========  ===========
8      46,910       48,381        8,565  23.9%  +5.6 ps      0
9      48,547       50,068        8,773  24.9%  -8.6 ps      -112.5 ps
10     51,423       52,970        8,949  23.7%  +7.7 ps      0
=====  ===========  ============  =====  =====  ===========  ===========

Nine bits comes nearest 50,000 placed cells and was set in the RTL
(commit 0c82fcf), together with 16 phase copies per lane (section 3).

1 Horner stage slack
====================

The worst setup slack of the Horner stages on the placed layouts (SS,
placement estimate of the wires, ideal clocks) is given below. Synthesis
spends every picosecond it can on area, so each width ends just above
zero, and the width moves the stage depth less than the tool's area
recovery does.

=====  =====  =====  =====  =====  =====  =====
Width  S4     S5     S6     S7     S8     S9
=====  =====  =====  =====  =====  =====  =====
9      27.3   15.5   17.6   19.4   23.5   17.7
10     24.7   25.8   19.2   23.8   20.5    9.6
=====  =====  =====  =====  =====  =====  =====

2 Interpolation error
=====================

The reference model (``model/interp_error.py``) gives the output error in
LSB, worst and RMS over 20,000 draws. "Same phase" compares with ideal
cubic Lagrange at the truncated phase and shows the fixed-point arithmetic
alone. "Exact phase" compares at the untruncated phase. The sine columns
use a tone of amplitude 100 at 0.125 and 0.25 cycles per sample.

=====  ============  =============  ============  =============
Width  Same phase    Exact phase    Sine 0.125    Sine 0.25
=====  ============  =============  ============  =============
6      0.56 / 0.29   4.37 / 1.00    2.41 / 0.75   12.65 / 5.97
7      0.55 / 0.29   2.47 / 0.56    1.86 / 0.62   12.45 / 5.92
8      0.56 / 0.29   1.41 / 0.38    1.72 / 0.58   12.33 / 5.90
9      0.55 / 0.29   0.93 / 0.31    1.72 / 0.57   12.42 / 5.90
10     0.55 / 0.29   0.73 / 0.29    1.72 / 0.57   12.42 / 5.90
=====  ============  =============  ============  =============

At 0.25 cycles per sample the error is that of cubic Lagrange itself
(11.6 / 5.9 in floating point), not of the phase width.

3 Phase copies
==============

With 8 copies of each lane phase, the integer bits drove 32 to 36 mux
select pins in the synthesized lane, because the kit has no multiplexer
cell and each 4:1 selection uses each select bit about twice. With 16
copies the worst bit drives 18. The SLVT share stays far under 32% at every
width, so the width does not threaten that limit (design review R9).
