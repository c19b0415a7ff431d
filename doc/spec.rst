.. ----------------------------------------------------------------------------
.. spec.rst  Parakou-JC slice specification
.. ----------------------------------------------------------------------------

=====================================
Parakou-JC jitter-canceller slice
=====================================

1 Design
========

Parakou-JC is one of 28 identical slices that cancel residual sampling
jitter in the receive path of a 400G coherent DSP. Each slice takes 4
samples per clock per polarization at 2 samples per symbol. It resamples
them to a blind timing estimate with a window selector and a cubic
Lagrange Farrow interpolator, and passes the result to the equalizer. The
same samples wait in a delay line of four SRAMs until the equalizer's
decision errors for them return. A timing-error detector correlates each
error with the slope of the stored samples, and the block sum of the
detector goes to the DSP top's combiner as a 24-bit partial sum. The
32-bit combined sum returns, and a proportional-integral recursion that is
identical in every slice turns it into the next estimate. The estimate is
ramped linearly across the following block to give each lane its phase.

The block is implemented flat on ASAP7 as the sign-off level
``parakou_jc``. The table gives its targets.

=================================  ==========================================
Item                               Target
=================================  ==========================================
Core clock ``clk``                 1.125 GHz (889 ps) at SS, 0.63 V, 100 C
Ring clock ``ring_clk``            100 MHz, asynchronous to ``clk``
Throughput                         8 samples per cycle, sustained
Sample latency, port to port       at most 12 cycles (9 as built)
Error to partial sum               at most 10 cycles (7 as built)
Combined sum to lane phase         at most 8 cycles (7 as built)
Clock insertion delay              at most 350 ps at SS
Threshold voltage                  SLVT at most 32% of cells
=================================  ==========================================

The speed grade ``parakou_jc_1g26`` is a second sign-off level with the
function of release 1.1 on a receive path of 25 slices at 1.26 GHz
(793 ps). Twenty-five slices at 1.26 GHz carry the same 126 GS/s per
polarization as 28 at 1.125 GHz. The grade differs from release 1.1 only in
the ramp's time line and the range of the slice index (section 7.2). Its
latencies, port budgets in picoseconds, outline and pins are those of
release 1.1.

2 Conventions
=============

2.1 Cycles
----------

All core timing is counted in ``clk`` cycles. Cycle *n* is the interval
between rising edges *n* and *n* + 1. An input "in cycle *n*" is the value
sampled at edge *n* + 1. An output "in cycle *n*" is the value driven by a
register after edge *n*. Every output port is driven by a register.

2.2 Number formats
------------------

Samples are 8-bit two's complement. Decision errors are 10-bit two's
complement. The estimate, the integrator and the lane phases are 32-bit
two's complement phases in samples, with 2 integer and 30 fractional bits,
so that their range is -2 to 2 - 2\ :sup:`-30`. The value of a phase word
*q* is *q* / 2\ :sup:`30`.

The following operators are used below. All arithmetic is on unbounded
integers before the operator named.

================  ==========================================================
Operator          Meaning
================  ==========================================================
floor(*a* / 2^k)  arithmetic shift right by *k*
trunc0(*a*/2^k)   shift right with rounding toward zero
rha(*a* / 2^k)    round to nearest, ties away from zero:
                  sign(*a*) x floor((\|a\| + 2\ :sup:`k-1`) / 2\ :sup:`k`)
sat_w(*a*)        clamp to -2\ :sup:`w-1` ... 2\ :sup:`w-1` - 1
================  ==========================================================

2.3 Parameters
--------------

The parameter ``PHASE_FRAC_BITS`` (*P*) is the width of the fractional
phase at the interpolator multipliers. It may be set from 6 to 10 and is
fixed at the value given in the implementation record. The coefficient
fraction width *G* is 6. Both are fixed at synthesis.

3 Resets
========

3.1 Core reset
--------------

``rst_n`` is active low and synchronous to ``clk``. It passes a port
register and one stage of distribution registers, so the core is in reset
in cycle *n* exactly when ``rst_n`` was low in cycle *n* - 2. A register
with a reset takes its reset value at edge *n* + 1 when the core is in
reset in cycle *n*. The first cycle in which the core is out of reset is
called *T0*. Every clock gate in front of a register with a reset is
enabled while the core is in reset.

A core reset alone clears the sample pipeline's valid flags, the delay-line
counters, the detector, the block counter, the recursion, the ramp, the
pending and active configuration, the capture snapshot and the crossing
handshake state on the core side. It does not touch the ring domain: the
ring's shift register and shadow configuration keep their contents. Work
in flight when the core enters reset is dropped, whatever the cycle in
which its result would fall due: a sample, error or combined sum accepted
before the reset leaves no trace, even after a reset of one cycle that ends
before that result. A partial sum is dropped when the core is in reset in
any cycle from the last cycle *t*\ :sub:`L` of its block to *t*\ :sub:`L`
+ 6, so that ``psum_out_valid`` and ``psum_out_data`` stay low in cycle
*t*\ :sub:`L` + 7. Data registers of the sample and error pipelines have
no reset. They are never visible at a port without a valid flag, because
every data output is forced to zero while its valid flag is low.

3.2 Ring reset
--------------

``ring_rst_n`` is active low and synchronous to ``ring_clk``. A ring
register takes its reset value at the ring edge that samples
``ring_rst_n`` low, and ring commands sampled in that cycle are ignored. A
ring reset alone returns the ring shift register and the shadow configuration
to the reset values of the update word (interface description, section
4.1) and lowers both handshake requests. It leaves the core's
configuration, estimate and traffic untouched, and section 9.3 gives what
becomes of a handshake that it meets.

3.3 Acceptance
--------------

No port accepts a transfer while the logic behind it is in reset. A core
input with a valid flag (``smp_in_valid``, ``err_in_valid``,
``csum_in_valid``) is accepted in cycle *n* only when its flag is high and
the core is out of reset in cycle *n*. ``csum_in_commit`` counts only with
an accepted combined sum. Ring commands are taken only when the ring is
out of reset, and updates and captures only as section 9 allows.

4 Sample path
=============

4.1 Samples and the window
--------------------------

A sample word holds, for each polarization *p* (X = 0, Y = 1) and sample
position *s* (0 to 3, earliest first), the complex sample *x*\ :sub:`p`\
[*s*]. The interface description, section 2, gives the bit positions.
Each slice also receives the three samples before its own from the west
neighbor (positions -3 to -1) and the three after them from the east
neighbor (positions 4 to 6), so the window for one cycle holds positions -3
to 6.

The neighbors' edge words show the samples that entered the neighbor in
the previous cycle, because each slice sends its edge samples from its
input register. A slice therefore uses the edge words of cycle *n* + 1
with its own samples of cycle *n*.

Lane *s* resamples position *s* to the phase φ\ :sub:`s` that its lane phase
register holds in cycle *n* + 1, the cycle in which the samples of cycle
*n* sit in the input register. The phase's integer part is
*i* = φ\ :sub:`s`\ [31:30] read as a signed 2-bit value (-2 to 1), and the
interpolator phase is *μ* = φ\ :sub:`s`\ [29:30-*P*], an unsigned *P*-bit
value that stands for *μ* / 2\ :sup:`P`. With *m* = *s* + *i*, the four
taps are

   *t*\ :sub:`0` = *x*\ [*m* - 1], *t*\ :sub:`1` = *x*\ [*m*],
   *t*\ :sub:`2` = *x*\ [*m* + 1], *t*\ :sub:`3` = *x*\ [*m* + 2],

which always lie within the window. The I and Q parts of both
polarizations are interpolated separately with the same taps positions and
the same *μ*, so each lane holds four real interpolators.

4.2 Interpolator arithmetic
---------------------------

The Lagrange coefficients are held with *G* = 6 fractional bits. The
factor 683 / 2\ :sup:`12` stands for 1/6.

   *C*\ :sub:`0` = *t*\ :sub:`1` x 64

   *C*\ :sub:`1` = *t*\ :sub:`2` x 64 - *t*\ :sub:`1` x 32 -
   floor((2 *t*\ :sub:`0` + *t*\ :sub:`3`) x 683 / 2\ :sup:`6`)

   *C*\ :sub:`2` = (*t*\ :sub:`0` - 2 *t*\ :sub:`1` + *t*\ :sub:`2`) x 32

   *C*\ :sub:`3` = floor((*t*\ :sub:`3` - *t*\ :sub:`0`) x 683 /
   2\ :sup:`6`) + (*t*\ :sub:`1` - *t*\ :sub:`2`) x 32

Three Horner steps follow, each a multiply by *μ* and an add.

   *H*\ :sub:`1` = *C*\ :sub:`2` + floor(*μ* x *C*\ :sub:`3` / 2\ :sup:`P`)

   *H*\ :sub:`2` = *C*\ :sub:`1` + floor(*μ* x *H*\ :sub:`1` / 2\ :sup:`P`)

   *Y* = *C*\ :sub:`0` + floor(*μ* x *H*\ :sub:`2` / 2\ :sup:`P`)

   *y* = sat_8(rha(*Y* / 2\ :sup:`6`))

With *μ* = 0 the output equals *t*\ :sub:`1`. The intermediate values fit
in 17-bit two's complement for every input. The implementation may split a
multiply into partial products over several stages, provided that the
result equals the formula bit for bit.

4.3 Valid flag and output
-------------------------

``smp_out_valid`` in cycle *n* + 9 equals the acceptance of the sample word
in cycle *n*. ``smp_out_data`` in cycle *n* + 9 holds the lanes' *y*
values for the samples of cycle *n* when valid, and zero otherwise. The
datapath does not look at the sample values of an invalid word, and
neighbor samples are used as they arrive. A core reset drops every sample
still in the pipeline: ``smp_out_valid`` is low from cycle *r* + 3 on,
where *r* is the first cycle with ``rst_n`` low, until the first sample
accepted after the reset leaves.

``west_out_data`` and ``east_out_data`` in cycle *n* + 1 carry the raw
samples of ``smp_in_data`` in cycle *n*, in every cycle and regardless of
the valid flag and reset, so that the neighbors' windows always see the
word on the bus.

4.4 Pipeline
------------

The sample path has 9 register stages. Each stage's work is sized by
logic depth at SS so that every stage, the two port stages included, ends
with slack within 150 ps of the tightest. The available time per stage is
the 889 ps period less 27 ps of setup uncertainty, 5% derate, clock to
output and setup, about 750 ps. The internal stages are budgeted at about
450 ps of logic, which leaves them near the slack of the port stages, whose
external budgets take 315 to 400 ps of the period.
Synthesis left to the period trims every inner stage to a few
picoseconds, so it builds them with 150 ps of margin and the layout keeps
that slack (run 07). After routing, the ECO stage times the layout with
the sign-off extraction and moves the low-Vt cells on the worst path into
every inner stage endpoint below 125 ps to SLVT cells of the same
footprint, which leaves the routes as they are (run 10).

In the 1.26 GHz grade the same stages have about 655 ps at 793 ps. The
port stages lose none of their budgets, so their slack falls by the 96 ps
of the period and the inner stages must keep at least their slack less
150 ps. The grade synthesizes with 70 ps of margin at high effort (run 17)
and repairs to 40 ps after the tree. Its ECO stage lifts every inner
endpoint below 45 ps by the same swaps, then sizes the flop that launches
each remaining worst path up to SDFHx4, because those paths start at
loaded SDFHx1 and SDFHx2 flops and are all SLVT (runs 22 and 23). The
window select then keeps 177.3 ps and the inner stages 45.0 to 48.1 ps
(run 24).

=====  ==================================================  ===============
Stage  Work ending in this register                        Depth budget
=====  ==================================================  ===============
S1     input register; edge samples to both neighbors      489 ps from port
S2     window select (neighbor taps straight from ports)   574 ps from port
S3     Lagrange coefficients                               450 ps
S4     *H*\ :sub:`1`, upper digit of *μ*                   450 ps
S5     *H*\ :sub:`1`, lower digit of *μ*                   450 ps
S6     *H*\ :sub:`2`, upper digit of *μ*                   450 ps
S7     *H*\ :sub:`2`, lower digit of *μ*                   450 ps
S8     *Y*, upper digit, with *C*\ :sub:`0` and the
       rounding constant as addends                        450 ps
S9     *Y*, lower digit; rounding, saturation, zeroing of
       invalid words; output and delay-line data           450 ps
out    S9 to ``smp_out_data``                              489 ps to port
=====  ==================================================  ===============

The upper digit of *μ* is its top ceil(*P*/2) bits and the lower digit the
rest. The depth from the lane phase registers to ``smp_out_data`` is 8
cycles.

The plan's tenth stage, an output register after saturation, held no logic
and is left out (design review R4). The phase that a sample uses travels
with it, so its window and all three Horner steps use one value. Every
register of the phase broadcast, from the lane phase registers through the
per-stage copies of *μ*, drives at most 24 loads. Where a value needs more,
it is held in equal copies (clones) written in the RTL, each feeding a
fixed group of multipliers or multiplexers.

5 Delay line
============

5.1 Contents
------------

The delay line keeps every word shown on ``smp_out_data`` (zero words
included) until its decision errors return. It is four 256-word by 64-bit
single-port SRAMs sharing one address. SRAM *k* holds lane *k*. Each 64-bit
word holds two consecutive cycles of that lane, the even cycle in bits
31:0 and the odd cycle in bits 63:32, each as the lane's 32 bits of the
sample word (X I, X Q, Y I, Y Q from low to high byte). One address thus
holds a 256-bit word of two cycles.

5.2 Schedule
------------

Let *c* = *n* - *T0* count cycles since the core reset. In odd *c* the pair
of words shown in cycles *c* - 1 and *c* is written at address
((*c* - 1)/2) mod 256, from a staging register and the S9 register. In even
*c* the address floor((*c* + 2 - *D*)/2) mod 256 is read. The SRAM drives
the word in cycle *c* + 1, and the read side captures it at the end of that
cycle and keeps it and the word before it.

The SRAMs' chip enable is low in cycle *n* exactly when the core was in
reset in cycle *n* - 1, which includes *T0*, and high in every other cycle,
whether or not the words are valid. While it is high, the write enable is
high in odd *c* and low in even *c*. Each SRAM therefore sees exactly one
access per cycle from *c* = 1 on, and none in *T0* or while the core is in
reset.

With this schedule the word for an error that arrives in cycle *t* is
read 1 (odd *D*) or 2 (even *D*) cycles before the error, and it was
written 1 or 2 cycles after it left ``smp_out_data``. A read must follow
its pair's write, so *D* must be at least 3 for odd and 4 for even values,
and 4 is taken as the smallest *D* for both. An address is overwritten 512
cycles after it is written, so *D* could reach 513. The range ends at 480,
the equalizer's largest delay, which leaves 33 cycles of margin.

5.3 Decision delay
------------------

The decision delay *D* is the number of cycles from a word on
``smp_out_data`` to the errors for it on ``err_in_data``. The value in the
active configuration is clamped to 4 ... 480, and the clamped value is
used and read back. A commit in cycle *t*\ :sub:`c` gives the new *D* to
errors from cycle *t*\ :sub:`c` + 1 on.

An error in cycle *t* counts when it is accepted and *t* - *D* ≥ *F* + 4,
where *F* is *T0* after a core reset and *t*\ :sub:`c` + 2 after a commit
in cycle *t*\ :sub:`c` that changes the clamped *D*. Errors before that
add nothing, because the words they would use were not written since the
reset or since *D* changed.

6 Timing-error detector
=======================

6.1 Slopes and terms
--------------------

Each cycle carries two symbols per polarization. Lanes 0 and 2 hold the
symbols and lanes 1 and 3 the samples between them. For the stored word of
cycle *t* - *D*, with *x*\ :sub:`0` ... *x*\ :sub:`3` the four lanes of one
part (I or Q) of polarization *p*:

   slope of symbol 0: *v*\ :sub:`0` = 4 *x*\ :sub:`1` - 3 *x*\ :sub:`0` -
   *x*\ :sub:`2`

   slope of symbol 1: *v*\ :sub:`1` = *x*\ :sub:`0` - 5 *x*\ :sub:`1` +
   3 *x*\ :sub:`2` + *x*\ :sub:`3`

Sample -1 belongs to the west neighbor, so symbol 0 uses the one-sided
three-point difference. Its bias under an equalizer gain error is
4 R(1) - 3 R(0) - R(2) times the error gain, with R the sample
autocorrelation. The slope of symbol 1 is the sum of the backward
three-point difference and the central difference, whose bias is exactly
the negative of symbol 0's, so the biases cancel in every cycle's sum.
Symbol 1's slope has twice the gain of symbol 0's. Every stored lane is
read.

Error *j* of polarization *p* (``err_in_data`` error 2\ *p* + *j*) has
parts *e*\ :sub:`I` and *e*\ :sub:`Q`. Each error is the decision minus the
equalizer's output. Its detector term is the real part
of the error times the conjugate slope,

   *d*\ :sub:`p,j` = *e*\ :sub:`I` x *v*\ :sub:`j,I` + *e*\ :sub:`Q` x
   *v*\ :sub:`j,Q`

and the cycle's term is the sum of the four, *T*\ (*t*). It fits in 24-bit
two's complement, so the block mean *B* / *L* does too and the saturation
below never acts.

6.2 Blocks and the partial sum
------------------------------

A block is 32, 64, 128 or 256 symbol periods, that is *L* = 16, 32, 64 or
128 cycles of error arrival. The first block starts in cycle *T0*, and each
block starts when the previous one ends. At its start a block takes its
length from the active configuration, so a new length applies to the
first block that starts after the cycle of the commit.

The block sum *B* is the sum of *T*\ (*t*) over the block's counted
errors. The partial sum is

   *psum* = sat_24(rha(*B* / *L*))

``psum_out_valid`` is high for one cycle per block, in cycle
*t*\ :sub:`L` + 7, where *t*\ :sub:`L` is the block's last cycle, and
``psum_out_data`` holds *psum* then and zero otherwise. A block with no
counted error gives a partial sum of zero.

6.3 Pipeline
------------

The table gives the planned stages of the error path, counted from an
error in cycle *t*.

=====  =================================================================
Edge   Work ending in this register
=====  =================================================================
t + 1  error port register; stored words aligned with it (section 5.2)
t + 2  slopes *v*\ :sub:`0`, *v*\ :sub:`1`; error delayed
t + 3  the eight products
t + 4  cycle term *T*\ (*t*)
t + 5  block accumulator
t + 6  rounding offset added to *B*
t + 7  division by *L*; ``psum_out_data`` register
=====  =================================================================

7 Recursion and phase
=====================

7.1 Update
----------

Each gain is an 8-bit unsigned mantissa *g* and a 5-bit right shift *h*.
For an accepted combined sum *S* in cycle *t*, with the active gains after
any commit that *S* carries:

   *p* = floor(*S* x *g*\ :sub:`p` / 2\ :sup:`h_p`),
   *q* = floor(*S* x *g*\ :sub:`i` / 2\ :sup:`h_i`)

   hold = (*E* = 2\ :sup:`31` - 1 and *q* > 0) or (*E* = -2\ :sup:`31` and
   *q* < 0)

   *I*' = *I* if hold, else sat_32(*I* + *q*)

   *E*' = sat_32(*E* + *p* + *I*')

*E* and *I* are the estimate and integrator before the update. The
integrator holds only while the estimate sits at a limit and its own
increment points further out. An increment back toward the range is always
taken, so a saturated loop recovers as soon as the error reverses. With
freeze set, a combined sum changes neither *I* nor *E* and starts no ramp.
Sums may arrive in any cycles, back to back included, and each is applied
to the result of the one before. *E* and *I* take their new values in cycle
*t* + 3.

7.2 Ramp
--------

A ramp moves the lane phases from *E* to *E*' over *L*\ :sub:`r` cycles in
steps of one chip sample. The *N* slices of the receive path share one
time line, in which lane *s* of slice *k* in cycle *c* of the ramp is chip
sample 4\ *N* *c* + 4 *k* + *s*. The slice index *k* is part of the
configuration. A running ramp keeps the slice index with which it started.
With *L*\ :sub:`r` the length of the block to which cycle
*t* belongs and Δ = *E*' - *E*,

   *u* = trunc0(Δ x *F* / 2\ :sup:`20 + log2 L_r`)

   φ\ :sub:`s` = *E* + (4\ *N* *c* + 4 *k* + *s* + 1) x *u*,
   for *c* = 0 ... *L*\ :sub:`r` - 1

and φ\ :sub:`s` = *E*' from *c* = *L*\ :sub:`r` on. The ramp factor
*F* = floor(2\ :sup:`20` / 4\ *N*) stands for 1 / 4\ *N*, and
4\ *N* x *F* < 2\ :sup:`20`, so every ramp value lies between *E* and
*E*'. Ramp cycle 0 is cycle *t* + 7: the lane phase registers show it 7
cycles after the combined sum arrives.

The path has 28 slices in releases 1.0 and 1.1 and 25 in the 1.26 GHz
grade. The table gives the constants of each.

==============================  ===================  ===================
Constant                        Releases 1.0, 1.1    1.26 GHz grade
==============================  ===================  ===================
slices in the path *N*          28                   25
chip samples per cycle 4 *N*    112                  100
ramp factor *F*                 9362                 10485
*F* / 2\ :sup:`16` stands for   1/7                  4/25
4 *N* x *F*                     1,048,544            1,048,500
per-cycle step                  112 *u*              100 *u*
slice index *k*                 0 ... 27             0 ... 24
==============================  ===================  ===================

A slice index above *N* - 1 is clamped to *N* - 1 as the ring's shadow copy
takes it, and the clamped value is used and read back. Lane 3 of slice
*N* - 1 in one cycle and lane 0 of slice 0 in the next are consecutive chip
samples, so the constants must match the path. The constants of 28 slices
on a path of 25 would step 13 *u* across every cycle boundary instead of
*u*.

A combined sum that arrives before the ramp ends replaces the ramp from the
new ramp's first cycle. The new ramp runs from the estimate before that sum,
which is the old ramp's end point, so the lanes jump by what remained of
the old ramp. When the top delivers one combined sum per block, ramps join
end to end.

Out of reset *E*, *I* and every φ\ :sub:`s` are zero and no ramp runs.

7.3 Pipeline
------------

The table gives the planned stages from a combined sum in cycle *t* to
the lane phase registers.

=====  =================================================================
Edge   Work ending in this register
=====  =================================================================
t + 1  combined-sum port register, commit applied to the active copy
t + 2  products *S* x *g*\ :sub:`p` and *S* x *g*\ :sub:`i`
t + 3  shifts, anti-windup, *I*' and *E*' (one stage, so that sums in
       consecutive cycles see each other's results)
t + 4  Δ
t + 5  *u*: Δ x *F* with the offset toward zero, shifted by the ramp
       length
t + 6  lane offsets (4 *k* + *s* + 1) x *u* and the per-cycle step
       4\ *N* *u*
t + 7  lane phase registers and their clones
=====  =================================================================

The lane phase registers hold only the top 2 + *P* bits that the
interpolators use. The full-width ramp accumulators sit in front of them.

7.4 Status bits
---------------

Release 1.1 adds two sticky status bits to the capture word (interface
description, section 4.2). In release 1.0 both bits are zero. Each bit is
set by an update, that is a combined sum accepted while freeze is clear:

========================  ==================================================
Bit                       Set by an update that
========================  ==================================================
estimate limit            leaves *E*' at 2\ :sup:`31` - 1 or -2\ :sup:`31`,
                          whether or not *E* was there before
integrator hold           takes the hold of section 7.1
========================  ==================================================

An update whose *E*' is written at edge *t* + 3 raises its events in
cycle *t* + 3, the first cycle in which *E*' is visible, and the bits hold
them from edge *t* + 4. A snapshot takes the bits together with the events
of the cycle in which the core takes the capture, so that its estimate and
its status bits always describe the same updates, and both bits clear at
the edge at which the snapshot loads. An update is therefore reported by
the first answered capture that the core takes in cycle *t* + 3 or later,
with its *E*', and by no other. A capture taken in cycle *t* + 2 or earlier
reports the estimate before that update and leaves the update to the next
capture.

A core reset clears both bits. A frozen sum changes neither bit. A capture
that is refused or withdrawn leaves the bits as they are. A ring reset that
loses a capture answer (section 9.3) loses the bits that the answer carried,
since the core cleared them when it answered; the ring master, which gives
the ring reset, treats the status since its previous capture as unknown.

Release 1.4 adds a third sticky bit, ramp cut short (bit 51). It is set
when a combined sum starts its ramp while the ramp of the sum before still
has steps to go, so that the lanes jump by what remained (section 7.2). In
releases 1.0 and 1.1 the bit is zero.

A sum accepted with freeze clear in cycle *t* starts its ramp in cycle
*t* + 6, one cycle before ramp cycle 0. The start cuts the running ramp
short when that ramp is in one of its cycles 0 to *L*\ :sub:`r` - 2, with
*L*\ :sub:`r` the running ramp's own length, and the event is raised in
cycle *t* + 6. A start in the last cycle of the running ramp or later cuts
nothing. Counted in sums, a sum accepted *k* cycles after the last sum that
started a ramp raises the event when 1 ≤ *k* ≤ *L*\ :sub:`r` - 1.

The bit follows the rules of bits 49 and 50 otherwise. It holds the event
from edge *t* + 7, a snapshot takes it together with the event of the
cycle in which the core takes the capture, and it clears at the edge at
which the snapshot loads and on a core reset. A capture that is refused or
withdrawn leaves it as it is. The event is therefore reported by the first
answered capture that the core takes in cycle *t* + 6 or later. Because
*E*' is visible from cycle *t* + 3, a capture taken in cycle *t* + 3 to
*t* + 5 carries *E*' without its bit 51, which the next answered capture
reports. Bit 51 can trail the estimate by up to three cycles, and the rule
that estimate and status describe the same updates does not hold for it.

The table gives the bit for the ways in which the top can deliver sums.

=======================================  ====================================
Sums                                     Bit 51
=======================================  ====================================
one per block, block length unchanged    never set, since each ramp starts in
                                         the last cycle of the ramp before
fewer than one per block, or late        never set
*k* cycles after the last sum that       set in cycle *t* + 6
started a ramp, 1 ≤ *k* ≤ *L*\ :sub:`r`
\- 1
frozen                                   never set, the frozen sum starts no
                                         ramp and the running ramp goes on
one per block, across a commit that      set once when a sum arrives more
lengthens the block                      than the old block length after the
                                         last cycle of its block
one per block, across a commit that      never set
shortens the block
accepted before a core reset that        never set, and the reset clears the
drops it                                 bit and stops the ramp
=======================================  ====================================

A commit that lengthens the block can set the bit although the top sends
exactly one sum per block. With an old length *L* and sums that arrive *d*
cycles after the last cycle of their block, *d* > *L* brings the sums of
the last two old blocks into the first block of the new length. Both ramps
then take the new length, and the second starts *L* cycles after the first.
The lanes do jump, so the bit reports it, and the ring master must read the
first answered capture after a commit that lengthens the block with this in
mind. Otherwise the bit shows sums that come early, from a block length
that differs between the slices and the combiner or from a fault of the
combiner. Sums that come late or not at all never set it.

7.5 Loop gains on a path of 25 slices
-------------------------------------

The top sets the gains over the ring. On the 1.26 GHz grade it must set
them so that the loop responds in time as it does with 28 slices at
889 ps. For the same timing offset three things change:

* the combined sum adds 25 partial sums instead of 28, so *S* is 25/28 as
  large
* a block of the same length in cycles lasts 793/889 as long, which is
  25/28 to within 0.1%
* updates therefore come 28/25 as often

The proportional term moves the estimate by *g*\ :sub:`p` *S* /
2\ :sup:`h_p` at each update. Its rate in time is that step times the
update rate, (25/28) x (28/25) = 1 times the rate on 28 slices, so the
proportional gain stays as it is. The integral term adds *g*\ :sub:`i` *S*
/ 2\ :sup:`h_i` to *I* at each update, and *I* is added to the estimate at
every update, so its effect on the estimate grows with the square of the
update rate. Its rate in time is (25/28) x (28/25)\ :sup:`2` = 28/25 times
the rate on 28 slices, and the integral gain must be scaled by 25/28.

The top therefore keeps *g*\ :sub:`p` and *h*\ :sub:`p`, and replaces
*g*\ :sub:`i` by round(*g*\ :sub:`i` x 25/28) with the same
*h*\ :sub:`i`. Where *g*\ :sub:`i` is at most 142, round(*g*\ :sub:`i` x
50/28) with *h*\ :sub:`i` + 1 fits the 8-bit mantissa and halves the
rounding error. Counted per update instead, the proportional loop gain of
the grade is 25/28 and the integral loop gain (25/28)\ :sup:`2` of those
on 28 slices, which keeps the same bandwidth in hertz at 28/25 times the
update rate. The loop delay is fixed in cycles, so it is 25/28 as long in
time, which only adds phase margin.

The table applies the rule to the gains of the sustained workload run.

================  ===================  ======================================
Gain              28 slices, 889 ps    25 slices, 793 ps
================  ===================  ======================================
proportional      160 / 2\ :sup:`3`    160 / 2\ :sup:`3`
integral          200 / 2\ :sup:`9`    179 / 2\ :sup:`9` (178.6 rounded up,
                                       0.24% high)
================  ===================  ======================================

8 Configuration
===============

The configuration is written over a 64-bit ring on ``ring_clk`` into a
shadow copy, crosses to the core's pending copy by a four-phase handshake,
and moves from the pending to the active copy when the top asserts
``csum_in_commit`` with an accepted ``csum_in_valid``. The same top cycle
commits every slice, so all slices of the path change together. A combined
sum that carries a commit is processed with the new gains, freeze and slice
index. A pending copy that was never written since the core reset holds the
reset values. After any core reset the ring master must repeat the update,
with its full wait, before the top asserts the next commit. It must also
discard a capture answer whose handshake overlapped a core reset, because
the reset may clear the snapshot while the ring side loads it.

The interface description, section 4, gives the fields of the update and
capture words with their reset values and ranges.

9 Configuration ring
====================

9.1 Shift register
------------------

Each slice holds a 64-bit shift register. While ``ring_shift`` is high it
moves one place toward bit 0 per ring cycle, taking ``ring_in`` into bit 63
and showing bit 0 on ``ring_out``. A word is therefore shifted in and out
least significant bit first, and the ring master sends 64 x *N* bits for
the whole path (section 7.2), the farthest slice's word first.

9.2 Update and capture
----------------------

``ring_update`` copies the shift register to the shadow copy and raises the
update request. The core copies the shadow to its pending copy when it
sees the request and acknowledges. ``ring_capture`` raises the capture
request. The core stores a snapshot of the estimate and status and
acknowledges, which answers the capture, and the ring side loads the snapshot into the shift register
when it sees the acknowledge. The shadow and snapshot registers hold still
while their request or acknowledge is high, so the data cross without
synchronizers of their own.

The core's reset state crosses into the ring domain by a synchronizer.
The ring side sees the core enter or leave reset at the third to fifth ring
edge after it does. An update or capture given before then, or during a
core reset that ends before the ring side sees it, may be refused,
withdrawn or taken, and the ring master repeats the update and discards
such a capture (section 8).
While it shows the core in reset, updates are refused (nothing changes) and
captures are answered at once with the stale word (interface
description, section 4.2). The core
takes a request only after it has seen that request low once since its own
reset. A request that has no acknowledge 6 ring cycles after it rose is
withdrawn. A withdrawn update changes nothing on the ring side, and a
withdrawn capture loads the stale word.

A command that arrives while its own handshake is still busy (section 9.3)
is ignored. An update and a capture may run at the same time. A ring cycle that loads the
shift register (a capture answer or a stale word) takes priority over a
shift in that cycle, and ``ring_update`` copies the shift register as it
stood before that cycle.

9.3 Handshake timing
--------------------

Ring edge *q* is the rising edge of ``ring_clk`` that samples a command,
and ring cycle *q* the interval that follows it. While the core is out of
reset, it takes a request within 4 core cycles of the edge that raised it
and acknowledges at once, and it drops the acknowledge within 4 core cycles
of the edge that lowered the request. Both changes fall in the same ring
cycle, at most 3.6 ns after its edge (3.2 ns at 793 ps), so the
synchronizer on the ring side samples a settled acknowledge, and the ring
side acts on the acknowledge of ring cycle *q* at edge *q* + 3. No outcome
at a ring edge therefore depends on where either crossing resolves. Only
the core cycle in which the pending copy or the snapshot loads does, within
those 4 core cycles.

A handshake is busy at edge *e* when its request was high in ring cycle
*e* - 1, or was high in ring cycle *e* - 3 and the core acknowledged it.
An acknowledged request falls at the first edge at which its acknowledge is
seen, and a capture's answer loads the shift register at that edge. The
table gives the timing of a command taken at edge *q* with no reset in
either domain.

================================  ==========================
Event                             Ring edge or cycle
================================  ==========================
request rises                     edge *q*
core takes the request            ring cycle *q*
answer loads, request falls       edge *q* + 3
command of the same kind ignored  edges *q* + 1 to *q* + 5
command of the same kind taken    edge *q* + 6 and later
================================  ==========================

A ring reset lowers both requests at its first edge. An update that
``ring_update`` raised at an earlier edge has then reached the pending copy
and stays there. A capture answer that falls due at or after the first
reset edge is lost, and the shift register holds the reset word when the
reset ends. The busy rule runs on through the reset: after a reset of one
or two ring cycles, a command at one of the next two edges is ignored when
its kind's request was high three ring cycles before that edge. After a
reset of three ring cycles or more both handshakes are free.

9.4 Waits
---------

A request that the core does not acknowledge is withdrawn at the latest 7
ring cycles after the command. The ring master must wait 8 ring cycles
after ``ring_update`` or ``ring_capture`` before it gives the next
command of either kind, and 8 ring cycles after a capture before it shifts
the result out. After the last update of a round it must wait those 8 ring
cycles plus 4 core cycles before the top may commit.

10 Clocks, scan and clock gating
================================

``clk`` clocks everything but the ring. ``ring_clk`` clocks the ring's shift
register, shadow copy and the ring side of the handshakes. ``ring_clk`` may
stop once 8 ring cycles have passed since the last ``ring_update`` or
``ring_capture``, and the core runs on without it. In ``func`` the
two clocks are asynchronous. In ``shift`` the tester pulses both in phase
at 100 MHz with ``scan_en`` high. Every crossing between them passes a
two-flop synchronizer (``jc_sync``) or is data held still under a
synchronized request or acknowledge.

Five signals cross by synchronizer: the update and capture requests into
``clk``, and the two acknowledges and the core's reset state into
``ring_clk``. The first flop of each has one period of its clock, less its
clock-to-output and setup times, to resolve. No MTBF figure is stated, at
889 ps or at 793 ps, because the kit's timing models give no resolution
time constant or window for its flops and none has been characterized.
The change from 889 ps to 793 ps follows from the usual model, MTBF =
exp(*t*\ :sub:`r` / τ) / (*T*\ :sub:`w` *f*\ :sub:`clk` *f*\ :sub:`data`).
The two request synchronizers on ``clk`` lose 96 ps of resolution time
*t*\ :sub:`r` and sample 889/793 times as often, so their MTBF at 793 ps
is (793/889) exp(-96 ps / τ) times that at 889 ps for the flop's time
constant τ. The three on ``ring_clk`` keep theirs, since ``ring_clk`` stays
at 10 ns. The requests toggle at most twice per handshake, and a handshake
of one kind is taken at most every 6 ring cycles (section 9.3), so
*f*\ :sub:`data` is the same at both periods.

Full scan uses 16 chains from ``scan_in``\ [*i*] to ``scan_out``\ [*i*],
balanced to within one flop, inserted after synthesis. The synchronizer
flops are the only flops left out, and no chain ends on a first
synchronizer stage. A lockup latch sits where a chain passes from
``ring_clk`` flops to ``clk`` flops. In the 1.26 GHz grade every
``ring_clk`` scan flop heads chain 7, so that chain alone holds a lockup
latch and its scan input is timed against ``ring_clk``. Clock gates (``jc_clock_gate``) are
used throughout, with their test enable on ``scan_en``.

The chains are stitched by position after global placement and stitched
again once the clock tree is built. In the final order the chains take the
clock leaves from west to east in 16 strips of equal flop count, and each
chain starts and ends at the south edge of its strip. The flops of one leaf
follow each other, and so do the leaves that hang on one net wherever the
path allows, because neighbors on different branches of the tree see
derates that no common path cancels and need hold buffers between them.
The ``ring_clk`` flops of a chain come first.

11 Floorplan
============

The core is 174.96 x 116.64 um inside a die of 178.20 x 118.80 um, exactly
1.5 times as wide as it is tall. The outline was sized from the netlist of
run 07 so that the standard cells (flops counted as their scan twins), the
port buffers, the taps and the SRAMs fill 54% of the core at the start of
placement, and it is frozen with the RTL. The floorplan takes these sizes
as fixed values, and the start utilization is a measured figure that the
floorplan check holds to 54% within one point. At the built netlist that
is 8,169 um2 of cells and port buffers, the taps, and 2,809 um2 of SRAMs,
which the placed layout measures at 54.15%. The data flow from south to
north sets the plan:

* the sample inputs, the ring and the scan ports lie on the south edge,
  the sample outputs, decision errors, combiner ports, ``clk`` (at the
  centre) and ``rst_n`` on the north edge, all on M5
* the neighbor edge samples lie in the southern half of the east and west
  edges on M4, ``east_out_data``\ [*b*] level with ``west_in_data``\ [*b*]
  and ``east_in_data``\ [*b*] level with ``west_out_data``\ [*b*]
* the four lanes form columns west to east in time order, and SRAM *k*
  stands flush with the top of the core at the top of column *k*, SRAMs 0
  and 1 in MY at the west side of their columns and SRAMs 2 and 3 in R0 at
  the east side, so that each pin edge faces its lane and the north centre
  stays free for the detector and the recursion
* every SRAM has a 2 um keep-out, and no row piece beside an SRAM is
  shorter than 14 um, so every row gets its taps

Signals route on M2 to M7, and M8 and M9 carry only power.

The compact derivative of release 1.5 (``parakou_jc_compact``) keeps this
plan in a die of 164.052 x 109.350 um (3,038 sites by 405 rows), with a
core of 160.812 x 107.190 um and the same margins. Its columns are 40.20
um wide, and the same start content fills 64% of its core by design. Its
pins keep the spare base's order along every edge: the side pins keep
their heights, the lane 0 and lane 3 rows follow their columns, and the
north centre block, from the lane 1 output row to the lane 2 output row
with the error and combiner groups and ``clk``, is the base's block moved
147 tracks (7.056 um) west.

12 Power grid
=============

The standard-cell rails run on M1 and M2. Straps on M5 to M9 reach down to
the rails and to the SRAMs' M4 supply pins, and the M9 straps are the
block's supply pins. The table gives the straps.

=====  ========  ==========  ========
Layer  Width um  Spacing um  Pitch um
=====  ========  ==========  ========
M5     0.120     0.072       2.70
M6     0.288     0.096       5.40
M7     0.544     0.480       5.40
M8     1.600     1.600       8.64
M9     1.600     1.600       8.64
=====  ========  ==========  ========

The grid was sized for 150 mW with 2 mW per SRAM. The workload measures
61.8 mW, and the static drop fed over the M9 pins is 0.41% of the supply
(run 12), which leaves the top's grid most of the 2% per rail.

The compact derivative keeps the layers, widths and pitches. Its M8 and
M9 straps are centred in the narrower core (offsets 3.675 and 0.246 um
from the core edge), which fits 19 pairs of M9 straps where the 1.0
offset of 1 um would fit 18 and leave 8.1 um bare at the east side.

13 Clock tree
=============

The ``clk`` tree is built from LVT buffers with clock wires estimated on
M5, a skew target of 30 ps and a slew limit of 50 ps. The SRAM clock pins
are taken off the net before the tree is built and hung on the register
tree afterwards, each behind its own buffer, about 60 ps ahead of the mean
flop latency, because the SRAM inputs need about 50 ps of hold while their
setup paths have over 500 ps in hand. ``ring_clk`` has its own small tree,
delayed at its port until its mean latency meets that of ``clk``, because
the two are pulsed in phase in ``shift``. At SS the latency at the
registers is 159 to 254 ps against the 350 ps cap (run 12), and the port
registers lie within 19 ps of the mean arrival that every port budget
counts from.

14 RTL freeze
=============

The RTL is frozen at commit f18c961. Any later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and its run record names
that reason.

Release 1.1 leaves ``rtl/`` as it is. Its status bits (section 7.4) are a
patch in ``eco/`` that the build applies to a copy, and the ECO 1 plan
gives the change and how it is built on the 1.0 layout.

The 1.26 GHz grade leaves ``rtl/`` and ``eco/`` as they are. Its ramp
constants and slice index clamp (section 7.2) are a patch in ``grade/``
that the build applies on top of the release 1.1 copy.
