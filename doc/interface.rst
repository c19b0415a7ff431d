.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules of parakou_jc
.. ----------------------------------------------------------------------------

=================================
Parakou-JC interface description
=================================

1 Design
========

``parakou_jc`` is one slice of the jitter canceller. It has two clock
domains, ``clk`` for the datapath and ``ring_clk`` for the configuration
ring, each with its own synchronous active-low reset. Every output is driven
by a register. Cycle numbering and number formats follow the
specification's section 2.

The 1.26 GHz grade ``parakou_jc_1g26`` has the ports, budgets in
picoseconds, words and ordering of release 1.1. Seen from the ports it
differs only in the range of the slice index (section 4) and in the lane
phases that follow from it (specification, section 7.2).

Release 1.4 adds bit 51 of the capture word, ramp cut short, and changes
nothing else at the ports. It is the level ``parakou_jc_eco2``.

In release 1.6, the compact derivative ``parakou_jc_compact``, bits 32 to
48 of the capture word are those of the configuration in force in the cycle
in which the core takes the capture (section 4.2). The earlier levels give
the configuration from before a commit in a capture taken in the cycle
after it.

2 Ports
=======

The table lists every port, its edge and its budget in ``func``. A budget
is the external delay counted from the mean clock arrival at the registers,
with a BUFx4_ASAP7_75t_R driver and a 5 fF load. In ``shift`` every port
has 4 ns.

==========================  =====  ===  =====  ======  =====================
Port                        Width  Dir  Edge   Budget  Clock
==========================  =====  ===  =====  ======  =====================
``clk``                     1      in   north  clock
``rst_n``                   1      in   north  400 ps  ``clk``
``smp_in_data``             128    in   south  400 ps  ``clk``
``smp_in_valid``            1      in   south  400 ps  ``clk``
``smp_out_data``            128    out  north  400 ps  ``clk``
``smp_out_valid``           1      out  north  400 ps  ``clk``
``err_in_data``             80     in   north  445 ps  ``clk``
``err_in_valid``            1      in   north  445 ps  ``clk``
``psum_out_data``           24     out  north  485 ps  ``clk``
``psum_out_valid``          1      out  north  485 ps  ``clk``
``csum_in_data``            32     in   north  485 ps  ``clk``
``csum_in_valid``           1      in   north  485 ps  ``clk``
``csum_in_commit``          1      in   north  485 ps  ``clk``
``west_in_data``            96     in   west   315 ps  ``clk``
``west_out_data``           96     out  west   315 ps  ``clk``
``east_in_data``            96     in   east   315 ps  ``clk``
``east_out_data``           96     out  east   315 ps  ``clk``
``ring_clk``                1      in   south  clock
``ring_rst_n``              1      in   south  4 ns    ``ring_clk``
``ring_in``                 1      in   south  4 ns    ``ring_clk``
``ring_shift``              1      in   south  4 ns    ``ring_clk``
``ring_update``             1      in   south  4 ns    ``ring_clk``
``ring_capture``            1      in   south  4 ns    ``ring_clk``
``ring_out``                1      out  south  4 ns    ``ring_clk``
``scan_en``                 1      in   south  400 ps  held 0 in ``func``
``scan_in``                 16     in   south  400 ps  ``clk``, ``ring_clk``
``scan_out``                16     out  south  400 ps  ``clk``
==========================  =====  ===  =====  ======  =====================

Where two clocks are named, the budget counts from the first, and the port
may be taken by a register of either. A scan chain that starts among the
ring's flops takes its ``scan_in`` bit on ``ring_clk``, and the stitching
decides which bits those are. The smallest external delay is zero in both
directions, so hold counts from the same mean arrival.

The words are laid out as follows. Every sample and error part is two's
complement.

=================  ==========================================================
Word               Layout
=================  ==========================================================
sample word        sample *s* of polarization *p* in bits 16(4\ *p* + *s*)
                   + 15 ... 16(4\ *p* + *s*), I in the low byte, Q in the
                   high byte
edge word          sample *i* of polarization *p* in bits 16(3\ *p* + *i*)
                   + 15 ... 16(3\ *p* + *i*), same byte order
``west_out_data``  own samples 0 to 2
``east_out_data``  own samples 1 to 3
``west_in_data``   west neighbor's samples 1 to 3, this slice's -3 to -1
``east_in_data``   east neighbor's samples 0 to 2, this slice's 4 to 6
error word         error 2\ *p* + *j* (polarization *p*, symbol *j*) in
                   bits 20(2\ *p* + *j*) + 19 ... 20(2\ *p* + *j*), I in
                   the low 10 bits, Q in the high 10 bits
``csum_in_data``   combined sum, 32 bits
``psum_out_data``  partial sum, 24 bits
=================  ==========================================================

The east and west pins stand at equal heights, ``east_out_data``\ [*b*]
level with ``west_in_data``\ [*b*] and ``east_in_data``\ [*b*] level with
``west_out_data``\ [*b*], so that slices abut. The pin order file of the
floorplan lists them.

3 Port timing
=============

The table gives, for each port, the cycle in which an input takes effect
or an output answers. *n* is the cycle of the input.

=========================================  ================================
Event                                      Result
=========================================  ================================
``smp_in_data``, ``smp_in_valid``          ``smp_out_*`` in cycle *n* + 9;
                                           ``west_out_data`` and
                                           ``east_out_data`` in *n* + 1
``west_in_data``, ``east_in_data``         used with own samples of *n* - 1
last error of a block in cycle *n*         ``psum_out_*`` in *n* + 7
``csum_in_valid`` in cycle *n*             lane phase registers in *n* + 7,
                                           first moved output in *n* + 15
``rst_n`` low in cycle *n*                 core in reset in cycle *n* + 2
``ring_*`` command in ring cycle *q*       taken at the ring edge *q* + 1
=========================================  ================================

An input is accepted only when its valid flag is high and the core is out
of reset in that cycle. ``csum_in_commit`` counts only with an accepted
``csum_in_valid``. ``smp_out_data`` and ``psum_out_data`` are zero in every
cycle in which their valid flag is low. ``scan_out`` is driven by the scan
chains after insertion and is low in the RTL.

4 Registers
===========

4.1 Update word
---------------

The ring master writes the configuration as one 64-bit update word per
slice. The table gives its fields. Bits 63:43 are ignored.

=========  ======================  =====  ===========  =====================
Bits       Field                   Width  Reset        Range and use
=========  ======================  =====  ===========  =====================
7:0        proportional mantissa   8      0            *g*\ :sub:`p`
12:8       proportional shift      5      0            *h*\ :sub:`p`
20:13      integral mantissa       8      0            *g*\ :sub:`i`
25:21      integral shift          5      0            *h*\ :sub:`i`
27:26      block length code       2      0            *L* = 16 x 2\ :sup:`code`
                                                       cycles
36:28      decision delay *D*      9      4            clamped to 4 ... 480
37         freeze                  1      0            holds *I* and *E*
42:38      slice index *k*         5      0            clamped to 0 ... 27,
                                                       0 ... 24 in the grade
=========  ======================  =====  ===========  =====================

The shadow, pending and active copies hold these fields. The shadow and
the ring's shift register take the reset values of the table on a ring
reset, the pending and active copies on a core reset.

The slice index is clamped as the shadow copy takes it, so the active copy
and the capture word hold the clamped value. The table gives the range and
the value read back for an index written above it.

=======================  ============  =================================
Level                    Range of *k*  Read back for a larger *k*
=======================  ============  =================================
releases 1.0 and 1.1     0 ... 27      27 (*k* of 28 to 31)
1.26 GHz grade           0 ... 24      24 (*k* of 25 to 31)
=======================  ============  =================================

4.2 Capture word
----------------

A capture loads the 64-bit word of the table into the shift register.

=========  ===========================================================
Bits       Field
=========  ===========================================================
31:0       estimate *E* when the core took the capture
40:32      active decision delay, clamped
42:41      active block length code
43         active freeze
48:44      active slice index, clamped (section 4.1)
49         estimate limit since the previous answered capture
           (release 1.1; zero in 1.0)
50         integrator hold since the previous answered capture
           (release 1.1; zero in 1.0)
51         ramp cut short since the previous answered capture
           (release 1.4; zero in 1.0 and 1.1)
61:52      zero
62         pending copy written since the core reset
63         fresh: the core answered this capture
=========  ===========================================================

A capture that is refused while the ring side sees the core in reset, or
withdrawn unanswered, loads a word that is all zero, bit 63 included. Bits
49 to 51 are sticky. The specification's section 7.4 says which event sets
each and when the answered capture that reports them clears them. Bit 51
can reach the capture word up to three cycles after the estimate that goes
with it.

4.3 Ring commands
-----------------

The table gives the ring commands. Each is sampled at a ``ring_clk`` edge.

================  ==========================================================
Command           Action at the edge that samples it high
================  ==========================================================
``ring_shift``    shift register moves toward bit 0, ``ring_in`` into bit
                  63; ``ring_out`` shows bit 0
``ring_update``   shadow copy takes the shift register; update request
                  rises
``ring_capture``  capture request rises, or the stale word loads at once
                  while the ring side sees the core in reset
================  ==========================================================

The ring master waits 8 ring cycles after ``ring_update`` or
``ring_capture`` before the next of either, and 8 ring cycles after a
capture before it shifts the answer out. The top may commit 8 ring cycles
plus 4 core cycles after the last update.

5 Ordering
==========

The table gives the outcome wherever two requests can meet on one address
or resource. Apart from bit 62 where an update and a capture meet, and a
command or handshake that meets a core reset (specification, section 9.2),
no outcome on the ring depends on where a crossing resolves, because the
core answers within the ring cycle of each request (specification, section
9.3).

===========================================  ===============================
Case                                         Outcome
===========================================  ===============================
SRAM write and read in one cycle             cannot happen: writes use odd
                                             and reads even cycles after
                                             *T0*
``ring_update`` and ``ring_capture`` in      both taken; the shadow takes
one ring cycle                               the shift register before the
                                             capture's answer loads it;
                                             bit 62 of the answer may show
                                             the pending copy before or
                                             after this update
capture answer and ``ring_shift`` in one     the answer loads; the shift
ring cycle                                   is lost
``ring_update`` and ``ring_shift`` in one    shadow takes the value before
ring cycle                                   the shift; the shift happens
command while its handshake is busy          ignored
update or capture while the ring side sees   update refused; capture loads
the core in reset (specification, section    the stale word
9.2)
core reset during a handshake, before the    request withdrawn after 6 ring
ring side sees the acknowledge               cycles; pending copy cleared;
                                             a capture loads the stale word
core reset during a capture, after the       the answer loads 3 ring edges
ring side sees the acknowledge               after the command from a
                                             snapshot that the reset may
                                             clear before or at that edge,
                                             so the master discards it
ring reset during an update handshake        pending copy keeps an update
                                             sampled before the first reset
                                             edge; shadow at reset values
ring reset during a capture handshake        answer lost; shift register
                                             holds the reset word
command in the two ring cycles after a       ignored when its kind's request
ring reset of 1 or 2 ring cycles             was high 3 ring cycles before,
                                             taken otherwise
capture while a capture is busy              ignored 1 to 5 ring edges after
                                             the capture taken; from 6 edges
                                             on a new capture, answered 3
                                             edges later
commit in the cycle a block starts           that block keeps the old
                                             length; the next takes the new
commit and a combined sum                    the sum uses the new gains,
                                             freeze and slice index
combined sum while a ramp runs               new ramp from the old ramp's
                                             end point; bit 51 set in cycle
                                             *t* + 6 (release 1.4)
combined sum whose ramp starts in the last   ramps join end to end; bit 51
cycle of the running ramp                    not set
combined sums in consecutive cycles          applied in order, each to the
                                             result of the one before
status event in the cycle in which the       reported by this capture
core takes a capture (release 1.1)           with the estimate it belongs
                                             to; every status bit clears
capture in cycle *t* + 3 to *t* + 5 of a     carries *E*' without bit 51,
sum that cuts a ramp (release 1.4)           which the next answered
                                             capture reports
frozen sum while a ramp runs                 the ramp runs on; no status
                                             bit set
commit that lengthens the block, one sum     bit 51 set when a sum arrives
per block (release 1.4)                      more than the old block length
                                             after its block's last cycle
core reset during a capture (release 1.1)    every status bit cleared; an
                                             answer that the master
                                             discards loses the events it
                                             carried
core reset while a ramp runs                 ramp stopped and bit 51
                                             cleared; the first sum after
                                             T0 cuts nothing
ring reset during a capture (release 1.1)    answer lost with the status
                                             bits that it carried
commit that changes *D*                      errors ignored until
                                             *t* - *D* ≥ *t*\ :sub:`c` + 6
===========================================  ===============================
