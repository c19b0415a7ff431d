.. ----------------------------------------------------------------------------
.. 35-lp-signoff.rst  Sign-off of the low-power revision
.. ----------------------------------------------------------------------------

==========================================
Run 35: sign-off of the low-power revision
==========================================

Run 35 laid out ``parakou_jc_lp`` on commit e99ed2b at 8 threads, with one
BUFx16f at the ``clk`` pin in place of run 34's BUFx4, and ran the whole
sign-off on its final DEF (sha256 3649ac49) with ``--record``, at 12
threads, in 1,165 s:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS parakou_jc_lp: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record

The project's scripts then ran on that sign-off (``make signoff-lp
SIGNOFF_RUN=true`` on commit dd34d8f, which keeps the run's report), and
all twelve steps passed, the hand-off views and their bad-input tests
among them:

::

   clk mean arrival against the reference, within 10.0 ps
     corner    mean ps  reference ps  difference ps
     ss          209.5         204.2           +5.3
     ff          126.0         125.4           +0.6
   MODEL BUDGETS PASS (824 ports at 2 corners)

The picture ``35-lp-final.png`` shows the final layout's signal wires on
M2 to M7 (``make lp-picture``).

1 Figures beside release 1.1
============================

The table sets the revision's figures beside those of release 1.1: run 15
for timing, area and cells, run 31 for power and hold buffers. The clock
figures of 1.1 come from sign-off's ``clocks`` check of run 36 on the 1.1
layout, which is run 15's.

=========================================  ==============  ==============
Figure                                     1.1             run 35
=========================================  ==============  ==============
power on the workload, TT, mW              61.77           57.88 (-6.3%)
leakage, mW                                0.709           0.635
cell area, um2                             8,865.4         8,311.1 (-6.3%)
placed cells                               60,000          57,948
synthesized cells                          52,913          52,286
SLVT, LVT, RVT share of the cells          27.1, 72.9, 0%  24.1, 43.0, 32.9%
setup at SS, ps                            +88.2           +38.5
hold at FF, ps                             +6.1            +7.7
clock insertion at SS, latest, ps          254.5, 275.7    243.6, 265.0
``clk`` mean arrival with driver, SS, ps   235.8           219.1
clock skew at SS, ps                       39.3            57.5
port skew, SS, TT, FF, ps                  18.7, 15.9,     33.0, 22.1, 16.6
                                           14.0
clock slew at TT, ps                       32.4            35.9
static drop, VDD and VSS, %                0.32, 0.41      0.42, 0.38
wire length, um                            224,530         222,387
=========================================  ==============  ==============

The hold buffers by the paths they pad, from ``scripts/hold_buffers.py``
on both final netlists and the power of each class from the breakdown:

===================================  ==============  ==============
Class                                1.1             run 35
===================================  ==============  ==============
port inputs                          1,588, 0.793    800, 0.148 mW
functional register to register      956, 0.197      1,305, 0.110
SRAM input pins                      129, 0.056      225, 0.124
scan links                           174, 0.039      176, 0.018
ring domain and between the clocks   121, 0.000      100, 0.000
total                                2,968, 1.085    2,606, 0.400
===================================  ==============  ==============

Hold repair now pads with the HB delay cells, so every class draws less
per buffer. The port inputs lost half their buffers: ``smp_in_data`` keeps
219 for S1, which stays at the mean, and ``err_in_data`` and
``csum_in_data`` need 160 and 108 where 1.1 had 465 and 197. The
functional class grew, since the larger clock clusters leave more pairs
of copies on leaves of different arrival, and the SRAM class grew because
the SRAM clocks could be fed only about 40 ps ahead of the mean, against
the 60 ps that the flow aims at.

2 Where the power went
======================

``make power-breakdown`` on this run gave 57.885 mW in 25 groups, equal
to power_mw. The table gives the groups that moved by more than 0.05 mW.

=====================================  ========  ========  ========
Group                                  1.1 mW    run 35    change
=====================================  ========  ========  ========
logic of the four lanes                11.661    9.983     -1.678
clock network                          5.942     5.347     -0.595
  buffers above the leaves             1.030     0.493     -0.537
hold buffers                           1.085     0.400     -0.685
repair buffers and inverters           1.222     0.737     -0.485
logic of ``u_ted``                     1.849     1.652     -0.197
logic of ``u_phase``                   0.516     0.439     -0.077
leakage (all groups)                   0.709     0.635     -0.074
=====================================  ========  ========  ========

The sample path gave the most, 1.68 mW, although its inner stages kept
103.5 to 127.0 ps: RVT and smaller sizes where its cones had more slack
than the stage floor, and fewer upsized flops and repair buffers. The
clock network gave 0.60 mW through fewer and larger clusters, and the hold
buffers 0.69 mW through the HB cells and the early input registers.
Leakage fell by only 0.07 mW, as run 31 foresaw, and the registers (17.24
mW) and SRAMs (20.72 mW) did not move.

3 Stage slack
=============

The stage slack table on sign-off's SS parasitics was

::

   stage    slack ps endpoints    above ps
   in          231.8       129       128.3
   S2          208.9       660       105.4
   S3          112.1       996         8.6
   S4          115.3      1140        11.8
   S5          115.6       836        12.1
   S6          103.5       916         0.0
   S7          127.0       612        23.5
   S8          113.7       708        10.2
   S9          114.4       132        10.9
   out         227.6       129       124.1
   STAGE SLACK PASS

against 233.8, 206.4, 125.0, 116.0, 126.5, 125.2, 119.3, 111.7, 116.1 and
245.6 ps in 1.1. ``out`` fell below ``in`` with the output registers at
the mean, so ``in`` sets the floor of 81.8 ps for S2 to S9, which keep
21.7 ps above it. The broadcast count gave 18 loads at most, the SLVT
share 24.1%, and the clock figures an insertion of 243.6 ps at SS (265.0
ps late).

4 Not checked
=============

Glitch power is left out, and the SRAM power (20.72 mW) is the estimate of
its typical-only view. The lane logic's saving is not split further
between threshold voltage and size. The determinism of this layout was
checked by run 36, which rebuilt it from a clean checkout.
