.. ----------------------------------------------------------------------------
.. 09-confined-margin.rst  Synthesis margin on the sample stages alone
.. ----------------------------------------------------------------------------

==============================================
Run 09: synthesis margin on the sample stages
==============================================

Run 07 builds the whole ``clk`` domain with 150 ps of extra setup
uncertainty. Synthesis then reported the clock as missed by 36 ps, with
the output port path from ``y_q`` to ``smp_out_data`` as the latest, and
under a clock out of reach it aims at what it can reach everywhere. Run 09
tested whether the margin works better when it is confined to the inner
sample stages. ``constraints/synthesis.sdc`` dropped the clock uncertainty
and set a path margin of 150 ps on the D pins of S2 to S9 (5,184 pins),
with the outline frozen and every other setting as in run 07.

Synthesis then called the clock met with 21 ps to spare, the latest path
being S2 to S3, and gave 53,079 cells against 53,330. It traded the spare
time of every path for area, down to the margin, and the layout lost more
than the margin on the stages with the long adder chains. The placement
estimate at global route gives the following table.

=====  ===================  ===================
Stage  Run 07 (ps)          Run 09 (ps)
=====  ===================  ===================
in     231.2                264.6
S2     203.8                261.0
S3     83.8                 16.1
S4     100.2                30.8
S5     105.0                100.8
S6     94.5                 46.6
S7     98.3                 105.0
S8     98.2                 41.7
S9     88.2                 38.5
out    229.1                179.6
=====  ===================  ===================

The table gives the other figures at global route, from the global
routes' own parasitics.

=====================  ===========  ===========
Figure                 Run 07       Run 09
=====================  ===========  ===========
setup WNS at SS        +24.5 ps     +8.0 ps
hold WNS at FF         -3.4 ps      +1.7 ps
SLVT share             24.3%        13.1%
cells                  61,101       61,655
=====================  ===========  ===========

The fall of the SLVT share shows the same trade. The tightest stage lost 68 ps and the spread grew to 248 ps,
so the run was stopped at global route and the clock-wide margin of
run 07 was restored. A larger confined margin was not tried, since the
loss through layout varies by stage and the ECO of run 10 addresses the
stages that miss directly.
