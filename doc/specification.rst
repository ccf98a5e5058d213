Hyades-EQ specification
=======================

Hyades-EQ is the two-reader adaptive equalizer of a hard disk drive read
channel. It sits between timing recovery and the main detector. Every cycle of
its 1.25 GHz core clock it takes four 6-bit samples from each of two readers,
aligns the readers down-track, filters both with one adaptive FIR array, and
sums them into four 10-bit equalized samples (5.0 GS/s). A tentative Viterbi
detector decides the samples against a three-tap partial-response target, and
the error against the target-filtered decisions adapts the taps and the target
by sign-sign LMS. A store of 16 single-port SRAM macros keeps one coefficient
set for each head and zone.

Release 1.3 is the 1.25 GHz speed grade of release 1.2, with the same
function cycle for cycle, the same outline and the same pins. Release 1.4 is
release 1.3 with its power recovered (see *Workload power*), with the same
function, period, outline and pins. Release 1.5 is release 1.4 laid out again
with spare cells in its base layers (see *Spare cells and metal-only ECOs*),
with the same function, period, outline and pins. Release 1.2 stays the 1.0625 GHz grade
(941 ps, 4.25 GS/s) at its own commit.

The block is one flat level, ``hyades_eq``, on ASAP7. Its sizing parameter is
``TAPS``, the taps per reader, from 6 to 9. It is 9, the value that comes
nearest the planned size of about 50,000 cells (see the size section). Ports,
registers and the outcome of every collision are given in *Hyades-EQ
interface*.

The ideas taken from the reference document, Rudell, *A Low-Power High-Speed
Digital Adaptive Equalizer for Magnetic Disk Drive Channels Utilizing Class IV
Partial Response Signalling*, are block-parallel filters that share one
coefficient set (section 2.4), the sign-sign update with both ``c + mu`` and
``c - mu`` computed every cycle and picked by the sign product (section 4.3),
stored coefficients wider than the applied ones (section 4.3), and the lesson
of section 6.2 that a late feedback path breaks adaptation.

Conventions
-----------

Every number is two's complement unless it is called unsigned. A register
written at edge *k* holds its new value in cycle *k*, the cycle that edge *k*
starts. A signal that is on an input port in cycle *k* is sampled by edge
*k+1*. A latency in cycles is the difference of these cycle numbers, so a
sample on ``smp_rd0`` in cycle 0 whose result is on ``eq_sample`` in cycle 6
has a latency of 6 cycles.

``sat_N(v)`` clamps ``v`` to the range of an N-bit signed number.
``sign(v)`` is the sign bit of ``v``: 1 when ``v`` is negative, 0 otherwise,
so a zero counts as positive.

Sample *n* of a reader is phase ``p = n mod 4`` of sample cycle ``n div 4``.
Phase 0 is the earliest of the four samples in time. On the ports, phase *p*
sits in bits ``6p+5:6p`` of ``smp_rd0`` and ``smp_rd1``, and in bits
``10p+9:10p`` of ``eq_sample`` and bit *p* of ``eq_decision``.

Data path
---------

Input registers
~~~~~~~~~~~~~~~

The samples on ``smp_rd0`` and ``smp_rd1`` are captured every cycle. There is
no valid signal and no backpressure. While the core is in reset the input
registers and the whole alignment history are held at zero.

Alignment delay
~~~~~~~~~~~~~~~

The register ``OFFSET`` holds a value ``d`` from -32 to +32. A positive
offset delays reader 0 by ``d`` samples and a negative one delays reader 1 by
``-d`` samples. With ``d0 = max(d, 0)`` and ``d1 = max(-d, 0)`` the aligned
streams are::

    x0[n] = raw0[n - d0]
    x1[n] = raw1[n - d1]

where ``raw_r[n]`` is sample *n* as captured. The later reader is the one that
is not delayed. Its samples pass through the same registers as the delayed
reader's, so the latency from the later reader to the output does not depend
on the offset. The delay line holds nine sample cycles (36 samples) of each
reader. The aligned samples of sample cycle *t* are formed from the offset
that ``OFFSET`` holds in the cycle in which they are selected, so a write of
``OFFSET`` at edge *L* changes the alignment of every sample cycle that is
selected from cycle *L* on. Samples that were captured before the last reset
read as zero.

FIR array
~~~~~~~~~

Each reader *r* has ``TAPS`` coefficients ``c[r][k]``, stored with 12 bits.
The applied coefficient is the top 8 bits, ``A[r][k] = c[r][k] >>> 4``
(bits 11:4). Both readers are filtered with one shared coefficient set for all
four phases and summed::

    S[n] = sum over r in {0,1} and k in 0..TAPS-1 of A[r][k] * x[r][n-k]
    y[n] = sat_10((S[n] + 8) >>> 4)

A product takes 14 bits and the sum of 18 products fits 19 bits. The shift
by 4 with the rounding constant 8 rounds half up. With an applied coefficient
of 64 a sample of value ``v`` gives ``4v`` at the output, so the output has
two more bits of resolution than the input and about 2 bits of headroom above
a full-scale sample at unit gain.

Each phase has its own carry-save tree. Every tap slice reduces its own four
products, and the slices' partial sums meet in a tree whose root sits at the
east end of the array, next to the carry-propagate adder. No sum runs along
the row from slice to slice.

Pipeline
~~~~~~~~

Counting the edge that captures a sample cycle as edge 1:

======  ===========================================================
Edge    Stage
======  ===========================================================
1       input registers by the west edge
2       alignment select
3       products and first half of the carry-save reduction
4       second half of the reduction
5       carry-propagate add, rounding and saturation
6       output registers by the east edge (``eq_sample``)
======  ===========================================================

A sample cycle that is on ``smp_rd0`` and ``smp_rd1`` in cycle 0 therefore
appears on ``eq_sample`` in cycle 6, for every offset (figure
``eq_latency_cycles``, limit 8). The alignment select of edge 2 uses the
``OFFSET`` value of cycle 1, and the products of edge 3 use the coefficients
of cycle 2. A coefficient register written at edge *U* is therefore first seen
on ``eq_sample`` in cycle ``U+4``.

Detector
--------

Target
~~~~~~

The target is ``G(D) = g0 + g1 D + g2 D^2`` on binary decisions
``a[n] = +1`` for a decision bit of 1 and ``a[n] = -1`` for 0. The main tap
``g0`` is fixed at 64. ``g1`` and ``g2`` are 12-bit registers whose applied
values are their top 10 bits, ``g1a = g1 >>> 2`` and ``g2a = g2 >>> 2``, in
output units. For the eight hypotheses ``h = (b0, b1, b2)`` of the decision
bits ``a[n], a[n-1], a[n-2]`` the expected sample is::

    T_h = 64 a0 + g1a a1 + g2a a2

Branch metrics
~~~~~~~~~~~~~~

Let ``Y(s)`` be the four samples that are on ``eq_sample`` in cycle *s*. For
each of them and each hypothesis the branch metric is::

    BM_h(y) = min(|y - T_h|, 63)

computed with the ``g1`` and ``g2`` of cycle ``s-1`` and registered at edge
*s*, together with ``Y(s)``. Each branch metric is computed once and used by
both passes below.

Sliding block
~~~~~~~~~~~~~

The detector has four states, ``(a[n], a[n-1])``. In output cycle *t* one
block decides the four samples of ``Y(t)``. The block spans twelve samples:
the four of ``Y(t-1)`` as warm-up, the four of ``Y(t)``, and the four of
``Y(t+1)`` as look-ahead. No state passes from one block to the next, and
neighbouring blocks overlap by eight samples.

Number the block's samples ``w0..w3, c0..c3, l0..l3`` in time order. The
forward metric ``F`` starts at zero in all four states before ``w0`` and runs
over ``w0..w3, c0..c3``::

    F_k(b0, b1) = min over b2 of  F_(k-1)(b1, b2) + BM_k(b0, b1, b2)

The backward metric ``B`` starts at zero in all four states after ``l3`` and
runs backward over ``l3..l0, c3..c1``::

    B_(k-1)(b1, b2) = min over b0 of  BM_k(b0, b1, b2) + B_k(b0, b1)

The forward pass takes eight add-compare-select steps and the backward pass
seven. Neither can leave its range: ``F`` stays at most 504 and ``B`` at most
441, so both are held as exact unsigned 9-bit numbers with no normalization,
and their sum fits 10 bits. This is the reason for the 6-bit clip of the
branch metrics. For each current sample ``c_j`` the decision is::

    M1 = min over states with a[c_j] = +1 of  F(s) + B(s)
    M0 = min over states with a[c_j] = -1 of  F(s) + B(s)
    d[c_j] = 1 if M1 < M0, else 0

so a tie decides 0. ``F(s) + B(s)`` is the best metric over the whole block
of a path through state *s*, so the decision is the block's maximum-likelihood
sequence bit for the clipped metric.

Timing
~~~~~~

Counting from edge *E* at which ``Y(t)`` is written into ``eq_sample``:

======  ===========================================================
Edge    Step
======  ===========================================================
E+1     branch metrics of the look-ahead ``Y(t+1)`` registered
E+2     forward steps 1-2, backward steps 1-2
E+3     forward steps 3-4, backward steps 3-4
E+4     forward steps 5-6, backward steps 5-6
E+5     forward steps 7-8, backward step 7
E+6     merge, decisions ``D(t)`` registered
E+7     error signs registered, ``eq_decision`` written
E+8     update command registered in the copies by the tap slices
E+9     tap and target registers updated
======  ===========================================================

The decisions of ``Y(t)`` are on ``eq_decision`` in cycle ``E+7``, 13 cycles
after the later reader's sample.

Adaptation
----------

Error
~~~~~

For phase *p* of block *t*, with ``n = 4t + p``::

    e[n] = y[n] - (64 a[n] + g1a a[n-1] + g2a a[n-2])

where ``y[n]`` is from ``Y(t)``, the decisions of phases ``p-1`` and ``p-2``
below 0 come from the previous block ``D(t-1)``, and ``g1a``, ``g2a`` are
those of cycle ``E+6``. The error takes 13 bits. Edge ``E+7`` registers the
sign of the selected phase's error (see below) and the block's error
magnitude ``|e[4t]| + |e[4t+1]| + |e[4t+2]| + |e[4t+3]|``. Edge ``E+8`` adds
that magnitude to ``ERR_SUM``, saturating at ``2^32 - 1``, when adaptation was
on for the block (``TAP_ADAPT`` or ``TARGET_ADAPT`` set in cycle ``E+6``). The
add has a stage of its own because the error, its magnitude and a 32-bit
saturating add do not fit one cycle together.

From release 1.6 the field ``ERR_COUNT`` of ``CTRL`` (bit 4) counts the block
as well. When ``ERR_COUNT`` is set in cycle ``E+6``, edge ``E+8`` adds the
block's magnitude exactly as when adaptation is on for the block, and a block
is added once whichever of the three bits are set. ``ERR_COUNT`` opens the
error stage's clock gate and marks the block as adaptation does, and nothing
else. The tap and target updates, the target command copy and the ``SAT``
bits keep their own conditions (``TAP_ADAPT`` and ``TARGET_ADAPT`` through the
central update decision), so with ``ERR_COUNT`` alone the error stage runs
but no coefficient or ``SAT`` bit changes. A core reset clears ``ERR_COUNT``,
and a ``CTRL`` write starts a hold-off as before. ``ID`` gives the revision
from release 1.6 (doc/interface.rst).

Update rules
~~~~~~~~~~~~

Only one phase in four adapts. The phase is the field ``PHASE`` of ``CTRL`` as
it stands in cycle ``E+6``, and it travels with the error from there, so the
error of one phase is always paired with the samples of the same phase. With
``p`` that phase and ``n = 4t + p``, an update at edge ``E+9`` does::

    c[r][k] <- sat_12(c[r][k] - mu_c * s * q)      for every r and k < TAPS
    g[j]    <- sat_12(g[j] + mu_g * s * a[n-j])     for j = 1, 2

with ``s = +1`` if ``e[n] >= 0`` and -1 otherwise, and ``q = +1`` if
``x[r][n-k] >= 0`` and -1 otherwise. ``x[r][n-k]`` is the aligned sample that
``y[n]`` was computed from. In terms of sign bits, equal sign bits of the
error and the sample select ``c - mu_c``, and different ones ``c + mu_c``.
The target rule keeps its plus sign because the error falls as ``g a`` rises.
``mu_c`` and ``mu_g`` are 6-bit unsigned steps in units of the stored least
significant bit, taken from the values of cycle ``E+8``. Every tap computes
``c + mu_c`` and ``c - mu_c`` each cycle from its own register, and the sign
product selects one. The coefficient register, step add, select and saturation
close in one cycle.

The taps update only while ``TAP_ADAPT`` is set and the targets only while
``TARGET_ADAPT`` is set, both as they stand in cycle ``E+6``.

Adaptation latency
~~~~~~~~~~~~~~~~~~

A tap value reflects ``y[n]`` nine cycles after ``y[n]`` is on ``eq_sample``
(figure ``adapt_latency_cycles``, limit 10). The ninth cycle comes from a copy
of the update command (error sign, phase, enable) by each group of tap slices,
which gives the wire from the east end to the slices a cycle of its own.

Saturation status
~~~~~~~~~~~~~~~~~

From release 1.1 the register ``SAT`` tells the firmware that adaptation has
driven a coefficient to the end of its range, which is the sign that the head
and zone need a new starting set. ``TAP_SAT`` is set by an update that leaves
any tap of either reader at +2047 or -2048, and ``TARGET_SAT`` by one that
leaves ``g1`` or ``g2`` there. It makes no difference whether ``sat_12``
clamped the step, the step landed exactly on the limit or the step was zero.
Only updates set the bits. A register port write of a limit value, a set load
and a store write to the live index never do, nor does a coefficient that
merely holds a limit value between updates.

A register in the control unit notes each edge at which the taps or the
targets take an update. At the next edge the bits are set if a coefficient of
that kind then holds a limit value. An update at edge ``E+9`` therefore sets
its bit at edge ``E+10``, and a read executed at ``E+11`` or later returns
it. A register port write can execute at the edge of an update (when *L* is
``C+3``), and then wins on the register that it writes, so that register is
left out of the compare at the next edge. A set load or a store write to the
live index at an update's edge wins on every coefficient, so that edge sets
no bit.

The compare reads the coefficient registers after the update, so it is not
in series with the update loop. The loop gains only the input load of one or
two compare gates on each coefficient register's output, which took 11.6 ps
of the loop's 161.2 ps of setup slack at SS in run r10, where the compare was
added to a routed layout. In release 1.2, synthesized and laid out with the
compare, the loop's worst setup slack at SS is 137.7 ps by the flow's
extraction (run r11). In release 1.3, at 800 ps, it is 116.7 ps on sign-off's
extraction, by the path class report (run r12).

Both bits are sticky. Any register port write to ``SAT`` clears them at the
edge that executes it, whatever the data, and a core reset clears them. A bit
that is set at the edge of a write stays set, so no saturation is ever lost.
Writing ``SAT`` is not an event, so it starts no hold-off.

Hold-off
~~~~~~~~

A late error must never update a set that it was not computed from. These
*events* take effect at an edge *L*:

* the live registers take a staged set (edge 4 of a set load);
* a register port write to ``CTRL``, ``OFFSET``, ``TARGET1``, ``TARGET2`` or
  any ``TAP`` address;
* a register port store write to the live set's index, which the live
  registers take as well (see *Port store writes*);
* the last edge of a core reset.

No tap or target update happens at edges ``L+1`` to ``L+17``, and the first
one can happen at ``L+18``. This covers the oldest data that an update at
``L+18`` depends on: its block's warm-up samples were computed from the
coefficients of cycle ``L+4``, its previous block's decisions from samples of
cycle ``L+3`` or later, and an ``OFFSET`` change reaches the products one
cycle after a coefficient change, so every input of that update comes from
after the event with a cycle to spare. A register port write that causes an event also
stops updates from three edges after the port's request is taken, up to the
write itself (see *Hyades-EQ interface*). During a set load no update
happens at edges 2 and 3, and the set taken at edge 4 replaces every live
value.

At one edge the live registers take, in this order of priority: a staged set,
a register port write (of one register, or of the set buffer by a store write
to the live index), an adaptation update. The first two never meet, because
register port accesses wait while a set load runs.

Only the update enables are held off. Branch metrics, decisions and errors
run on, so no stale error is left when updates resume.

Turning adaptation on is a write of ``CTRL`` and therefore an event, however
long adaptation was off and whatever switches came meanwhile. The error stage
is clocked only while adaptation is on, so it holds an old error through a
pause, but it takes a new one at ``L+1``, and the first update at ``L+18`` uses
the error registered at ``L+16``.

Coefficient store
-----------------

Set layout
~~~~~~~~~~

The store holds 1,024 sets of 256 bits. The set index is
``{head[3:0], zone[5:0]}``. Index bits 9:8 choose one of four deep banks and
bits 7:0 the row. Each deep bank is four macros wide, 64 bits each, so a set is
read or written in one macro cycle. Width slices 0 and 1 (bits 127:0) hold
reader 0's half of a set and slices 2 and 3 reader 1's half.

=========  =====================================================
Bits       Field
=========  =====================================================
107:0      reader 0 taps 0 to 8, tap *k* in bits ``12k+11:12k``
119:108    target ``g1``
125:120    tap step (adaptation gain) ``mu_c``
127:126    reserved, zero
235:128    reader 1 taps 0 to 8, tap *k* in bits ``128+12k+11:128+12k``
247:236    target ``g2``
253:248    target step (adaptation gain) ``mu_g``
255:254    reserved, zero
=========  =====================================================

Tap fields at and above ``TAPS`` are ignored when a set is loaded and written
as zero when a set is written back. The reserved bits are written back as
zero.

Set load
~~~~~~~~

``hz_ready`` high means that the block accepts a switch. A switch is accepted
at an edge at which ``hz_switch`` is 1, ``hz_ready`` is 1 and the core is not
in reset. Counting that edge as edge 1:

======  ===========================================================
Edge    Action
======  ===========================================================
1       index ``{hz_head, hz_zone}`` captured, ``hz_ready`` falls
2       the four macros of the new set's bank read; if a set is live,
        the live set copied into the write-back register
3       staging register written, ``hz_ready`` rises; if a set is
        live, the write-back register written to the old index
4       live registers take the staged set, which becomes live with
        the new index (a hold-off event)
======  ===========================================================

The set load therefore takes 3 cycles from request to staging register
(figure ``load_latency_cycles``, limit 4). If a set is live and the new index
equals the live index, the staging register takes the write-back register at
edge 3 and not the macros, which still hold the old copy. After a reset no set
is live, so the first switch writes nothing back and always reads the macros.
A switch to index 0 first after reset therefore loads stored set 0.

A switch can be accepted again at edge 4, because ``hz_ready`` is high in
cycle 3. Its edge 2 then copies the set that edge 4 made live. A pulse on
``hz_switch`` while ``hz_ready`` is low (edges 2 and 3 of a load, or during
and just after a reset) is ignored. An ``hz_switch`` held high is accepted
every third cycle.

The last adaptation update that reaches the write-back register is the one at
edge 1. Edge 2 copies the live set as it stands after edge 1.

Port store writes
~~~~~~~~~~~~~~~~~

A register port store write (``STORE_CMD`` with ``WRITE`` = 1) writes the set
buffer into the macros at its edge *L*. If a set is live in cycle ``L-1`` and
the write's ``INDEX`` equals the live index, the live registers take the set
buffer at *L* too, with the field rules of a set load, and the write is a
hold-off event. The live set and its stored copy then agree, so a later
write-back or a switch to the same index carries the written set, and
adaptation goes on from it. Without this, the write-back of the next switch
would put the old live values over a set that the port had written and seen
acknowledged.

A switch accepted at *L* copies the live set at its edge 2 after *L*, so it
writes back the set that the port wrote.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_reg`` (250 MHz) from the firmware processor, asynchronous to the core.
Every register lives in the core domain, so firmware writes, adaptation
updates and set loads meet in one clock. The front end on ``clk_reg`` holds
the address, write flag and data and passes a level request to the core
through a two-flop synchronizer; the acknowledge returns the same way. The
cycle-level sequence and the register map are given in the interface
specification.

Clocks, resets and modes
------------------------

==========  ==========  =====================  ================================
Clock       Port        Period                 Use
==========  ==========  =====================  ================================
clk_core    clk_core    0.800 ns               everything but the port front end
clk_reg     clk_reg     4.0 ns, asynchronous     register port front end
==========  ==========  =====================  ================================

Each domain has an active-low reset pin, ``rst_core_n`` and ``rst_reg_n``.
Each pin is an asynchronous input that passes through a two-flop reset
synchronizer of its domain, and every other flop of the domain is reset
synchronously from the synchronizer's output. If a reset pin falls in cycle
*k* of its clock, the first reset edge is ``k+3`` and the flops stay in reset
up to the edge that follows the pin's rise by two edges. The reset of one
domain alone never disturbs the other domain. What it does to a register
access in flight is given in the interface specification.

Counted from the core reset pin, if ``rst_core_n`` rises in cycle *k* so that
edge ``k+1`` is the first to sample it high, the last reset edge is ``k+2``,
``hz_ready`` rises at edge ``k+3``, and a switch on ``hz_switch`` in cycle
``k+3`` is accepted at edge ``k+4``. A switch in cycle ``k+2`` or earlier is
ignored. The pin is asynchronous, so a rise close to edge ``k+1`` can be first
sampled at ``k+2``. A switch is therefore always accepted from the fourth cycle
after the cycle in which the pin rises, and ``hz_ready`` shows exactly when.

A few registers keep their value through a reset on purpose. The register
port's held address, data and write flag keep theirs so that a request that the
core has already seen still carries its own address. The core's acknowledge and
read data registers clear only when the request falls, so that an access that
the core has executed completes with its own data even if the core is reset
meanwhile. The synchronizers' flops have no reset.

========  ====================================  ============================
Mode      Clocks                                Held by case analysis
========  ====================================  ============================
func      as above                              ``scan_en`` = 0, ``scan_mode`` = 0
shift     both 10 ns (100 MHz)                  ``scan_en`` = 1, ``scan_mode`` = 1,
                                                both resets inactive
========  ====================================  ============================

Scan is full scan with muxed flops. There are eight chains, ``scan_in[7:0]``
to ``scan_out[7:0]``. Chains 0 to 6 are on ``clk_core`` and chain 7 on
``clk_reg``, so no chain crosses a clock, and no chain ends on a
synchronizer's first stage. Because ASAP7's scan flop has only an inverted
output, a chain inverts or not depending on its length. Until the chains are
stitched the scan ports stand in the RTL and ``scan_out`` is tied low.

Clock gating
------------

Clock gates are instantiated through the wrapper ``eq_clock_gate``. Each
gate's test enable is ``scan_mode``, and each gate's enable includes the
synchronized reset, so that gated registers take their synchronous reset.

==========================  ======================================  =========================================
Gate                        Clocks                                  Open in
==========================  ======================================  =========================================
``u_gate_macro``, one a     one store macro                         each cycle whose edge accesses the macro's
macro                                                               bank (its chip enable)
store index, live, save     the store's control, staging and        the load sequencer's steps
and stage                   write-back registers
``u_gate_buffer``           the register port's set buffer          a port store read's buffer load and each
                                                                    write of a buffer word
``u_gate_access``           the captured access                     the start of a register access
``u_gate_control``          ``CTRL``, ``OFFSET`` and ``STORE_CMD``  each register write
                            fields
``u_gate_row``, eight an    one row of the aligner's history        the cycle that writes that row
aligner
adaptation gates            taps, targets, error stage, update      their updates; the error stage whenever
                            command                                 adaptation is on
==========================  ======================================  =========================================

A macro is clocked in every cycle that accesses it and in the core's reset
cycles, and in no other. Its chip enable is low in reset, and it holds its
read data while its clock is stopped, so the staging register and the set
buffer take the word of the last read as before. The aligners' history is a
ring of eight rows of four samples, one row written a cycle. Row *pointer +
k* holds what place *k* of a shift register would hold, so the selected
samples are the same cycle for cycle. In scan mode every gate is open.

Floorplan
---------

The die is 248.40 by 126.36 um, the outline that the starting utilization of
52% gave at RTL freeze, and the core stands 2.16 um inside it. The store
macros stand in two rows of eight, flush with the north and south core
edges. The north row holds reader 1's slices 2 and 3, the south row reader
0's slices 0 and 1. A slice's four macros stand as two back-to-back pairs,
pins facing out into channels of 17 um that hold the bank select and the
macros' hold buffers. The rows start 19.6 um from the west core edge and end
39.3 um from the east one.

The FIR array fills the band between the rows, each reader's taps next to the
macros that hold its coefficients. The input registers and the aligners sit
in the west strip by the sample pins. The adaptation unit sits at the east
end of the band, and the detector fills the east strip by the equalized
outputs. Release 1.2 keeps the outline, pins, macro places and power grid of
release 1.0, since the clock tree of release 1.2 needed no change to them.

==========  =====  ======================================================
Edge        Layer  Pins
==========  =====  ======================================================
west        M4     ``smp_rd0``, ``smp_rd1``
east        M4     ``eq_sample``, ``eq_decision``
north       M5     ``hz_*``, ``reg_*``, ``clk_reg``, ``rst_reg_n``
south       M5     ``clk_core`` (middle of the edge), ``rst_core_n``, ``scan_*``
==========  =====  ======================================================

Clock tree
----------

The tree of ``clk_core`` follows the floorplan's data flow. A trunk carries
the clock from the pin at the middle of the south edge to the middle of the
core, and from there along the band between the macro rows to one root buffer
for each region. Each root stands at the centre of its region's registers,
and the tree builder builds a subtree below each root and below each clock
gate, and nothing above them. So every region shares the tree down to its own
root, and two registers of one region differ only below it. The trunk, the
roots and the pads that balance them are placed by flow/clock_tree.tcl and
kept from later changes.

.. figure:: images/clock_tree.png
   :alt: The nets of clk_core drawn by level over the floorplan

   The nets of ``clk_core`` by level over the floorplan of release 1.5 (run
   r14), drawn by ``make clock-image``. Levels 1 to 3 are the trunk, from the
   pin to the input buffer, the trunk buffer and the three repeaters. The pads,
   roots and subtrees follow, so a region with more pads has deeper levels.

==============  ======================  =====================  ==========================================
Part            Cell                    Place (um)             Why there
==============  ======================  =====================  ==========================================
input buffer    ``BUFx24`` LVT          (120.1, 4.0)           the pin lies 1.34 um inside a south macro,
                                                               so the buffer stands in the channel west of
                                                               it and the chip's driver sees one input
trunk buffer    ``BUFx24`` LVT          (124.2, 63.5)          middle of the core, on the pin's line
repeaters       ``BUFx24`` LVT          (67.6, 61.6),          half way to the aligners' hub (114 um), to
                                        (167.9, 64.0),         the detector's root (88 um) and, from the
                                        (118.5, 43.2)          input buffer, to the store's root
roots           ``BUFx12f`` LVT         each region's centre   shortest subtree below each root
hub             ``BUFx12f`` LVT         the aligners' centre   one input at the end of the west branch
                                                               for the root and the 16 row gates
pads            ``BUFx4f``, ``BUFx6f``  beside their head      delay an early root, gate or store
                                                               register, in SLVT, LVT or RVT, whichever
                                                               lands nearest
gates           ``ICGx2`` LVT, or       placement; a macro's   ``ICGx5`` where 24 registers or fewer lie
                ``ICGx5`` LVT           at its clock pin       within 40 um of half perimeter
subtrees        ``BUFx4``-``BUFx12f``   by the tree builder    1,809 sinks or fewer below one root, LVT
==============  ======================  =====================  ==========================================

The six regions and their roots are these, with the arrivals at SS of run r13
(``make clock-report``). The store's arrivals are its 16 macros', through
their gates:

============  ============================================  =========  =========  =============
Region        Registers and other sinks                     Root head  Mean       Range
============  ============================================  =========  =========  =============
aligners      ``u_align0``, ``u_align1``, behind a hub      145.7 ps   245.1 ps   241.2-246.8
filter        ``u_fir``, ungated (1,044)                    112.4 ps   250.8 ps   243.2-254.7
store         ``u_store``, ungated (6), the 16 macro gates   82.2 ps   248.6 ps   242.0-254.4
control       ``u_csr``, ungated (53)                       198.7 ps   248.7 ps   245.8-249.9
adaptation    ``u_adapt``, ungated (16)                     164.3 ps   240.0 ps   237.1-241.9
detector      ``u_viterbi`` and nearby outputs (1,809)      140.2 ps   241.2 ps   239.4-243.2
============  ============================================  =========  =========  =============

Registers of no region (the output registers and the reset synchronizers)
join the root nearest to them, other than the store's. The store's root
drives the store's ungated registers (``state``, ``read_bank``, ``hz_ready``
and ``bypass``), which exchange data with every macro, and the 16 macro
gates. Each macro gate drives its own macro through a small tree of the tree
builder, so each macro is clocked from the store's part of the tree through
its own gate and beside no other unit's register. The store's root is timed
by its macros, and the store's registers are then padded together, leaf by
leaf, to the target that every head's registers reach, so that the macros
and their data registers share the arrival as in release 1.3.

The clock gates other than the macros' keep their own subtrees. Every gate
is taken in LVT, as the tree's buffers are, and a gate of 24 registers or
fewer drives them itself as ``ICGx5``, with no tree below, so that it is one
cell deep. A gate's clock input may hang on any net of its branch up to the
trunk, and it takes the lowest one from which its registers arrive no later
than the others. The aligners' root and their 16 row gates hang on a hub
buffer at the region, which ends the long branch to the west strip on one
input, and no aligner gate climbs above it.

The roots and gates are balanced in two steps. After the tree is built,
flow/clock_balance.tcl times every head (a root's input or a gate's clock pin)
on placement estimates at SS, takes the latest arrival that every head can
reach as the target, pads the roots, then moves and pads the gates, in two
rounds. Once the nets have global routes, flow/clock_trim.tcl takes a pad off
each head that lies more than 6 ps after the mean arrival, or adds one to each
head as far before it, where that brings the head nearer. The trunk's long
branches are wire, which placement estimates read slower than the routes, and
the pad chains are cells, which they read faster.

From release 1.5 the post-route ECO settles the heads a third time, on the
routed and extracted wires (flow/clock_settle.tcl). A late head loses its pad
and takes the pad cell that lands nearest its aim, an early head gains one,
and a head still more than 4 ps off the mean takes its repeaters one
threshold faster or slower, a level at a time from the head down, while that
brings it nearer. Three passes follow each other, because a root's repeaters
also move the gates below them. The settled heads are routed and extracted
again before the ECO's repairs, so hold is repaired against the clock as it
stands. In trial D of release 1.5 (run record r14) the global-route
estimates had left the aligners' and adaptation roots 13.5 and 14.0 ps late
and the core skew at 39.7 ps at SS. The settle, run on the same layout as
trial E, brought every head within 6 ps of the mean and the skew to 22.3 ps
at SS and 25.8 ps at FF.

The store's root takes the clock from the input buffer, beside the trunk
buffer, through a repeater of its own, since its subtree to the macros
across the die is the deepest (168 ps at SS). The trunk buffer and the three
repeaters are BUFx24, because the heads that hang high load the trunk with
their pads.

In run r13 the tree has 5 trunk cells, 6 roots, 1 hub, 46 pads and 284
buffers of the tree builder. The input buffer's output is at 41.1 ps at SS,
the trunk buffer's at 82.2 ps and the repeaters' at 77.5 ps (store), 121.8
ps (aligners) and 122.3 ps (detector). By the project's clock check, the
mean arrival at the registers is 244.0 ps at SS and 148.3 ps at FF, the skew
24.7 ps at SS and 17.0 ps at FF, and the port registers lie within 10.5 ps
of the mean. The worst adverse skew between two detector registers joined
by a setup path is 16.2 ps at SS after pessimism removal (``make
check-detector-skew``). The tree and its gates take 2.70 mW on the bench's
workload at sign-off (3.27 mW in release 1.3, run r12), because the gated
registers' leaves and the macros' clock nets are idle in most cycles. The
tree's cells stop at BUFx12f below the trunk, since BUFx16f and BUFx24 there
took 0.26 mW more clock power on the workload in release 1.2's trials.
``clk_reg`` has a small tree of its own by the
north pins, built by the tree builder from its pin.

In run r14 (release 1.5) the store's subtree is in SLVT, taken there before
the balance, and the pads are LVT and RVT. The tree has 75 pads and 320
buffers of the tree builder, the mean arrival at the registers is 246.3 ps
at SS and 148.9 ps at FF, the skew 17.6 ps at SS and 19.1 ps at FF, and the
port registers lie within 9.7 ps of the mean, by the project's clock check.
The spare registers hang on the leaves after the balance and count in the
skew.

Sizes and margins
-----------------

Stage budget
~~~~~~~~~~~~

At the slow corner a stage has the period of 800 ps less 28 ps of setup
uncertainty, 5% derate and about 100 ps of scan flop overhead (clock to output
and setup of the SDFH flop), which leaves about 630 ps of logic and wire. The
tap update loop needs about 500 ps of that (five carry stages of about 55 ps,
then the saturate and select), and its coefficient flop, which also drives
the Booth rows of four phases, takes about 150 ps from clock to output on
that load. Two add-compare-select steps of 9-bit metrics need about 600 ps. Wire with good repeaters costs about 0.7 ps per
micrometre on the average layer, so a full west-to-east run of the array
costs about 180 ps. At release 1.2's period of 941 ps the same stage left
about 755 ps.

Timing at 1.25 GHz
~~~~~~~~~~~~~~~~~~

Release 1.2 met 941 ps at sign-off with +112.9 ps of setup slack at SS, so its
worst path took about 828 ps with the uncertainty. Scaled to 800 ps, four path
classes of release 1.2 would miss by up to about 31 ps: the FIR array's adder
tree, the detector's add-compare-select, the one-cycle tap update loop and the
adaptation's block magnitude. That estimate keeps release 1.2's netlist, which
synthesis built for 941 ps.

The grade's baseline (run record r12, baseline) ran release 1.2's RTL and
flow with only the period changed to 800 ps, through global route. Synthesis
reads the functional constraints, so it built the netlist for 800 ps. The
table gives the worst setup slack at SS of each path class by the path class
report (``make path-classes``). At placement the clocks are ideal and the
flow has not yet repaired timing. At global route the clocks are built and
the flow has repaired to its 40 ps margin. Depth counts the cells of the
global-route path, with buffers and inverters after the plus sign. Net arcs
take 0.5% to 1.8% of these paths' delay, since the wires are short and their
load counts in the cells' delay.

=========================  ==========  ============  =======  ===========================================
Path class                 Placement   Global route  Depth    Worst path at global route
=========================  ==========  ============  =======  ===========================================
FIR adder tree,            +21.8 ps    +56.4 ps      10 + 5   ``u_fir.history[79]`` to
``history`` to ``middle``                                     ``g_tree[0].middle[99]``
add-compare-select,        +32.3 ps    +67.3 ps      17 + 4   ``forward_c1[1]`` to ``forward_c3[31]``
``forward_c1`` to
``forward_c3``
any detector metric step   +3.7 ps     +61.1 ps      15 + 1   ``metrics[392]`` to ``forward_w1[0]``
tap update loop, 216       +30.1 ps    +105.4 ps     10 + 0   ``g_reader[0].g_tap[1]`` coefficient bit 1
coefficient registers                                         to bit 10
block magnitude from       +51.9 ps    +62.2 ps      18 + 5   ``u_adapt.previous[0]`` to
``previous``                                                  ``block_magnitude[10]``
whole block                -115.5 ps   +55.6 ps      16 + 4   ``u_viterbi.decision[1]`` to
                                                              ``u_adapt.block_magnitude[10]``
outputs                    +84.8 ps    +85.2 ps      0 + 2    ``u_store.hz_ready`` to ``hz_ready``
inputs                     +74.3 ps    +71.7 ps      1 + 3    ``hz_switch`` to the index clock gate
=========================  ==========  ============  =======  ===========================================

At placement the whole block's worst paths were the FIR second half
(``middle`` to ``partial``, -115.5 ps) and the detector's decision
(``forward_c2`` to ``decision``, -28.0 ps), 18 endpoints under zero. The
repair after the tree closed both.

Timed apart, the branch-metric stage (``sum_q`` into ``metrics``) read
-2.6 ps at placement and +67.4 ps at global route, the FIR final add into
``sample`` -34.7 and +68.2 ps, and the coefficient registers into ``middle``
+2.9 ps at placement.

No class misses at global route. The one failing group was a path of the
flow's own constraints. The flow leaves ``scan_en`` free so that repair sees
the shift paths, and its paths into chain 7, which runs on ``clk_reg``, were
bounded as a core-to-register crossing of one core period. They missed by
33 ps, and the repair spent its effort on them (design review R37). Neither
sign-off mode has these paths, because ``scan_en`` is held by case analysis
in both. The figures of the plan below are therefore taken again from the
first attempt, which has the flow constraint fixed (run record r12).

The plan for the grade changes the flow and keeps the RTL, class by class:

* All classes. Synthesis builds the netlist for 800 ps, with the same
  thresholds, leakage price and register policy as release 1.2. The
  baseline's synthesis counted 31,392 cells against release 1.2's 29,786.
  The SLVT share must stay within 28% at every stage. It is read on each
  stage's netlist, and release 1.2 gained 4.5 points in the repair at global
  route, so a share over 23% after the tree is a warning.
* Flow constraints. In the flow's variant with ``scan_en`` free, its setup is
  bounded by the shift mode's 4 ns port budget, since it switches only
  between shift and capture of a test at 100 MHz. Timed against 800 ps, its
  tree of about 4,600 enable pins took 1,369 buffers, 1,245 of them SLVT
  (release 1.2: 462 and 454). Hold on the enable pins stays timed. The
  sign-off modes are unchanged.
* Thresholds. The repairs at global route keep each cell's threshold and
  size cells instead. When any end fails, the repair there sizes every cell
  together, and in the second attempt that step moved 6,411 cells to another
  threshold for two ends 3 ps short of the margin, which took the SLVT share
  from 12.9% after the tree to 22.8%. The repairs at the floorplan and after
  the tree still swap thresholds.
* FIR adder tree, add-compare-select, block magnitude, FIR final add and the
  detector's decision. No change. The repair keeps its 40 ps setup margin
  (see run record r08 on why the add-compare-select needs it), and the
  post-route ECO repairs to zero.
* Tap update loop. No change. The loop is the coefficient register with its
  step, sign select and saturate, and its paths run from bit to bit of one
  coefficient as well as from a bit to itself. Its bits sit on one or a few
  leaves of the tree, and the repair leaves the tree as built, so the loop
  takes no useful skew. The path class report finds the loop's registers by
  their fan-in and fails when any path between them takes more than 5 ps of
  skew credit, which is the spread of a coefficient's bits on their leaves.
* Ports. The absolute budgets stay, counted from the mean arrival. The clock
  tree of release 1.2 stays, and the port registers must stay within 40 ps of
  the mean arrival (5% of 800 ps).
* Hold. The hold margins stay at 10 ps before routing and 8 ps in the ECO,
  since hold does not depend on the period.
* Registers are never copied by the repair, so every register keeps its
  name, its scan chain place and its match in the equivalence proof.

If a class misses at sign-off, the next attempt changes that class alone,
with the same latencies, and names the report that calls for it:

* FIR adder tree: move the middle rows' register by one carry-save level
  (``FIRST_LEVELS``) toward the half with more slack at global route. The
  reset value follows from the first half's rows for zero samples at any
  level. At two levels the middle rows take 904 flops in place of 644.
* Add-compare-select: register the sums of each pair of branch metrics that
  two steps add, for the step pairs that the report shows short. Sixteen
  7-bit sums a pair cost 112 flops. All seven pairs would add 784 flops and
  about 420 um2, past the 355 um2 that the outline's utilization band leaves,
  and about 800 sinks to the detector's root, so at most the two pairs into
  ``forward_c3`` and ``backward_c1`` are taken, and the detector skew check
  must still pass.
* Block magnitude: select one of the eight levels (``+-64 +- g1 +- g2``)
  from registers loaded with the targets' next values (take, write or
  step), so that each error still uses the targets of its own cycle. Levels
  computed from the target registers themselves would lag a step whenever the
  targets adapt.
* Tap update loop: a stronger coefficient flop, with the Booth rows fed
  through a buffer so that the adder sees a light net.

Run r12 signed release 1.3 off at 800 ps with +67.0 ps of setup slack at SS
and +10.2 ps of hold slack at FF, after three attempts on the flow, so no
fallback was built. The layout of release 1.3 is also timed once at 941 ps,
timing only, so that the integration notes can say whether one layout serves
both grades: it has +208.0 ps of setup slack there.

Size
~~~~

At the first synthesis the design counted 28,712 cells at ``TAPS`` = 8 and
30,087 at ``TAPS`` = 9, each tap adding about 690 cells. ``TAPS`` is therefore
9. The detector is smaller than first estimated, about 10,000 cells, because
its branch metrics are clipped to 6 bits and its path metrics are exact 9-bit
numbers. Run record r01 gives the count by unit.

Outline
~~~~~~~

The core area is the synthesized cell area plus the macros' 11,236 um2, over
the starting utilization of 52%, in a rectangle of aspect 2:1 with its long
side west to east. At RTL freeze this gave 452 rows and 4,520 sites, a die of
248.40 by 126.36 um, and the floorplan keeps that outline since. The starting
utilization then stays within 52% +- 1 point only while the cell area stays
between 3,956 and 4,552 um2 (4,281 um2 at release 1.0). The floorplan check
fails outside that band, and the outline must then be derived again. The
figures of the first synthesis are in the size section of the run records
(runs/).

Hold margin
~~~~~~~~~~~

Sign-off checks hold at FF with 8 ps of hold uncertainty in the constraints,
which already covers clock jitter and the spread of the tree between corners.
The post-route ECO repairs hold to a further 8 ps, which covers what the ECO
cannot see:

* Sign-off extracts the wires itself. Timed with the same netlist,
  constraints and libraries on the layout of release 1.0, its parasitics read
  hold at FF up to 6.5 ps worse than the flow's at a store macro's data input
  and up to 4.3 ps worse at a register, with a median of 0.5 ps. The worst
  slacks of the two differ by only 0.2 ps, because the endpoints that differ
  most are not the worst ones.
* In the chip the clock reaches the block through the chip's tree, whose slew
  differs from the constraints' driver. Inside the block, launch and capture
  share the path from the clock pin to the first branch, so this cancels: on
  the layout of run r07, clock pin transitions from 5 to 80 ps left the worst
  hold slack at FF unchanged. The port paths have their own budgets.
* The store macro has a typical view only. The constraints derate its delay
  by 10% early and late, so this is not part of the margin.

The 8 ps is the largest per-endpoint difference, 6.5 ps, rounded up. The ECO
fails if any endpoint stays under it. Earlier stages repair hold to 10 ps,
since they time estimated wires.

Power and IR drop
~~~~~~~~~~~~~~~~~

The targets hold at SS, 0.63 V and 100 C, so the static drop must stay under
3% of 0.63 V, 18.9 mV, on each rail. Power is taken at that corner with
about 150 mW in the cells and 48 mW in the macros (3 mW each, all active).
Sign-off computes power and drop at the SS corner.

150 mW at 0.63 V is 238 mA a rail. With the cells at about 43% density in the
band and the strips, the local current density is about 21 uA/um2. A strap
fed at both ends with pitch *P* and current *i* per unit length drops
``i R P^2 / 8``, which sets the pitches level by level:

==========================  ===========================  ==========
Level                       Pitch and width              Drop
==========================  ===========================  ==========
M1 and M2 rails             every row, 0.018 um          0.5 mV
via stack from M2 to M5     one cut a crossing           1.4 mV
M5 straps                   2.7 um, 0.12 um              0.8 mV
vias M5 to M6               about 4 cuts                 0.9 mV
M6 straps                   5.4 um, 0.288 um             2.2 mV
vias M6 to M7               0.078 um cut pitch           0.5 mV
M7 straps                   10.8 um, 0.544 um            0.6 mV
M8 straps                   5.4 um, 1.6 um               0.4 mV
M9 straps (block pins)      10.8 um, 1.6 um              below 0.2 mV
total                                                    about 7.5 mV, 1.2%
==========================  ===========================  ==========

M5 straps stand at 2.7 um because at a wider pitch the vias down to the thin
rails dominate the drop. M5 and M6 also cross the macros and join their M4
power pins. The cut pitches of the M6 to M7 and M8 to M9 vias are wider than
the grid generator's default, which breaks the via spacing rules.

Workload power
~~~~~~~~~~~~~~

Sign-off takes power on the bench's ``workload`` run at SS and the signed-off
period. The final netlist is simulated without cell delays, and each pin's
activity is applied to the timing views with sign-off's own extraction. The
macro's view charges 1.345 pJ on every rising and every falling edge of its
clock pin, whatever the chip enable, and gives no standby figure. Sign-off then
adds 3 mW for each macro, the figure that the IR drop budget above keeps for
16 active macros, so the goal of 72.0 mW leaves 24 mW for the block's own
cells and macro views. The cells' own target is 10% under release 1.3's
19.9 mW, 17.9 mW at most, and the energy per sample, with the macros counted
once, is at most 4.8 pJ at 5.0 GS/s.

``make power-split`` sums each instance's power of a sign-off run into groups
and units. The groups are found on the layout by query: the clock tree is
traced from the clock ports through buffers, inverters and gates, registers
are the sequential cells that are not gates, hold and other repair buffers are
the buffers that timing repair added, and the macro's clock pin share is its
power less the power with that pin idle. Release 1.3 (run r12) splits as
follows, in mW:

=====================  =========  ======  =====  ========  ================
Group                  Instances  Total   FIR    Detector  Elsewhere
=====================  =========  ======  =====  ========  ================
macro clock pins       16         53.791  0      0         53.791 (store)
macro other pins       16         0.000   0      0         0
macro leakage          16         2.062   0      0         2.062 (store)
clock tree buffers     351        3.241   0      0         3.241 (the tree)
clock gates            16         0.029   0.019  0         0.010
registers              4,659      7.403   2.398  3.330     1.675
hold buffers           1,619      0.093   0      0         0.093 (layout)
other repair buffers   3,207      1.276   0      0         1.276 (layout)
combinational          26,415     7.838   3.991  2.880     0.967
total                  36,283     75.734  6.408  6.209     63.117
=====================  =========  ======  =====  ========  ================

The cells take 19.88 mW of it and the macro views 55.85 mW. Leakage is
2.52 mW, of which 2.06 mW is the macros' and 0.31 mW the SLVT cells'. So
nearly three quarters of the power is the macros' clock pins. The macros hang
on the store's root and are clocked in every cycle, although the workload
accesses the store in only 8 of its 4,381 cycles. In the cells, registers take
7.4 mW, almost all of it in their clock pins, and the tree 3.2 mW. Three kinds
of register can be told apart by their activity in the same run:

* registers that change with the samples in most cycles, the FIR array's and
  the detector's, which need their clock;
* registers that hold their value in nearly every cycle and are clocked in
  every one, the register port's set buffer, captured access and control
  registers (324 registers, 0.39 mW);
* two delay lines that move every sample in every cycle, the aligners'
  history (384 registers, 0.74 mW) and the detector's sample line (240
  registers, 0.44 mW).

The recovery plan works on these causes:

===========================  ==============================  ===========  ================================
Change                       Registers or cells              Expected     Cost
                                                             saving
===========================  ==============================  ===========  ================================
a clock gate for each macro  the 16 macros' clock pins       52.9 mW      16 gates; the macro clock comes
in the channel by its clock  (macros clocked in 70 reset                  one gate delay later, so hold at
pin, enabled by its bank's   cycles and at each access)                   the macro inputs needs more
access                                                                    buffers
gates on the set buffer,     324 registers                   0.35 mW      3 gates; no path changes
the captured access and
the control registers
aligner history as a ring    384 registers, clocked one      0.5 mW       16 gates, a 3-bit pointer, two
of eight rows, one row       row in eight cycles                          24-bit 8 to 1 selects an aligner
written a cycle                                                           (about 300 cells)
detector sample line as a    240 registers                   0.3 mW       6 gates, a 6-bit ring and a
ring of six rows                                                          40-bit 6 to 1 select
leaves of the tree below     about 1,000 sinks               0.3 mW       none
gated registers
===========================  ==============================  ===========  ================================

Each gate's enable includes the synchronized reset, as every gate of the core
does, and its test enable is ``scan_mode``. A macro's gate opens for the edge
at which its bank's chip enable is high, so every access is clocked exactly
as before, and the macro holds its read data while its clock is stopped. The
rings give the same outputs as the shift registers cycle for cycle: row
*pointer + k* holds what place *k* of the shift register would hold, and the
pointer and rows are cleared in reset.

The changes touch no path class of the 1.25 GHz plan. The new selects sit
between the rows and the output register of their own unit, one stage each,
and the gate enables come from registers. The store's 6 ungated registers
and the macro gates hang on the store's root, where the tree builder
balances them. The gates' delay then lies between the root and the macros,
so the macros are clocked that much after the store's registers. The repairs
keep release 1.3's margins.

Hold buffers (0.09 mW), leakage (0.46 mW in the cells) and the other repair
buffers (1.28 mW) are not changed by the plan, because they follow from the
margins that release 1.3 keeps. The plan thus expects about 1.5 mW less in
the cells, 18.4 mW, which misses the target by about 0.5 mW. The macro views
would take about 2.9 mW, so the sign-off figure would be about 69 mW and the
energy per sample about 4.3 pJ.

The first attempt (run record r13) took the detector's sample line ring out
again. Its six row gates hung high on the detector's branch, and the
detector's worst adverse skew read 38.1 ps against 20, for 0.26 mW of
registers and 0.14 mW more logic. The next two attempts kept the other
changes and mended the tree, and left the cells at 18.46 to 18.58 mW: the
gated tree's longer insertion and the aligners' gated rows took more repair
and hold buffers than release 1.3, about 0.3 mW.

The fourth attempt added one change to the plan, at the last source of
cell power that the split names, the thresholds. After the post-route
repair, each SLVT cell and then each LVT cell takes the next higher
threshold where the worst path through it, and through each of its drivers,
keeps the repairs' 40 ps of setup slack at SS (flow/eco.tcl). Swaps on the
worst paths and on their nets are given back until the worst slack is at 40
ps again. The flavours share footprint and pins, so the routes stay as they
are. The higher thresholds take less internal power as well as less
leakage. Against the third attempt, the cells fell by 0.78 mW: 0.52 mW in
combinational cells and 0.37 mW in repair buffers, while the tree took 0.10
mW more. The same attempt stood each macro gate at its macro's clock pin,
so that the tree builder balances the macros, and fed the store's root from
the input buffer. The worst setup slack at SS then
sits at the repairs' margin by the flow's extraction instead of above it,
and hold improves, since the cells are slower.

Release 1.4 (run r13, commit c5de1fa) takes 68.64 mW on the workload by
sign-off, against the goal of 72.0 mW. The cells take 17.69 mW, under their
17.9 mW, the macro views 2.95 mW and the limits add 48 mW, so the block takes
4.13 pJ a sample at 5.0 GS/s with the macros counted once. The macros are
clocked only in the core's reset cycles and at their bank's accesses, and
their view then gives 0.18 mW each, of which 0.13 mW is leakage. The drop
is 0.47% on ``VDD`` and 0.44% on ``VSS``.

A macro whose datasheet gives a standby current may save less than its view
does here. The view charges its clock pin on every edge and has no figure
for a clock with the chip enable low, so all of the macros' saving is the
view's.

Release 1.5 (run r14, commit 3908b47) keeps the plan and carries the spare
cells. It takes 68.80 mW on the workload, and the cells 17.85 mW. The spares'
registers take 0.06 mW, and the tree took 0.21 mW more than in release 1.4.
Two changes of the tree and one of the recovery keep the cells under their
17.9 mW. The store's subtree, which reaches the 16 macros across the die and
had set the balance target 16 ps later than in release 1.4, is taken to
SLVT before the balance, so that the other heads need fewer pads (75 against
101 in the first start of the release). The pads are LVT and RVT only. The
threshold recovery swaps where 36 ps of setup slack remain at SS, on cells
that drive up to 25 fF, since sign-off read release 1.4's setup slack 3.5 ps
above the flow's, and the 20 fF bound had come from a transition that the
flow did not see (run record r14, *Transition correlation*).

Spare cells and metal-only ECOs
-------------------------------

From release 1.5 the base layers carry spare gates and spare registers, so
that a logic fix found after the masks are made can be taken in the metal
and via layers alone. Release 1.1's method (see *Functional ECOs*) adds cells
to the routed database and therefore changes every mask. The metal-only
method maps the fix onto spares that are already placed, ties and all, and
changes only wires and vias.

Spare module
~~~~~~~~~~~~

Spares come in modules of eleven spare cells and a tie cell, placed next to
each other in two rows:

==================  =======================  ===========================================
Slot                Cell                     Use
==================  =======================  ===========================================
``inv0``, ``inv1``  ``INVx2_ASAP7_75t_L``    inversion, the select of a mux
``buf``             ``BUFx2_ASAP7_75t_L``    drive over a module's distance
``nand``            ``NAND2x1_ASAP7_75t_L``  any function, with the inverters
``nor``             ``NOR2x1_ASAP7_75t_L``   any function, a synchronous reset term
``ao21``            ``AO21x1_ASAP7_75t_L``   AND-OR, a set or hold term of a register
``oa21``            ``OA21x2_ASAP7_75t_L``   OR-AND, a clear term of a register
``xor``             ``XOR2x1_ASAP7_75t_L``   compare, parity, an inversion under control
``ao22``            ``AO22x1_ASAP7_75t_L``   a 2:1 mux with an inverter on the select
``hold``            ``HB2xp67_ASAP7_75t_L``  hold delay ahead of a spare register
``reg``             ``SDFHx1_ASAP7_75t_R``   one register bit, the design's kind
``tie``             ``TIELOx1_ASAP7_75t_L``  holds the module's unused inputs low
==================  =======================  ===========================================

The gates are LVT, because a fix that reaches a module carries up to 30 um of
wire at each end and must close at 800 ps, and their x1 and x2 sizes drive
that wire within the 320 ps transition limit at SS. SLVT is left out for its
leakage and because the SLVT share is bounded. The hold cell is the kit's
delay buffer, which the flow's own repairs do not use, for a spare register
fed from a nearby register on another leaf. The register is the scan flop
that holds 3,468 of release 1.4's 4,665 register bits, in RVT. It has only
an inverted output, so a fix that needs the true value takes it through an
inverter or folds the inversion into the next gate. Every register of the
design resets synchronously, so a spare register's reset is a gate in its
next-state logic (``nor`` with the reset, or ``oa21`` with a clear). A
register with both an enable and a reset needs the mux, both inverters, a
NAND and the register, and takes any further gate from the next module,
which stands at most about 24 um away.

Each module has its own tie cell, which drives the 21 tied inputs of its
module and no others. The tie's fan-out limit is 24 inputs, and every input
that it ties must lie within 10 um of it (Manhattan). The tie net therefore
never needs a buffer and stays inside its module, and the insertion stops
with an error on a tie beyond either limit. A tie cell has no state, so it
holds its inputs low from power-up, through reset and in scan shift. An ECO
that uses a spare lifts the spare's inputs off the tie net, and may connect
any input that a fix needs at 0 to it, or at 1 through an inverter.

Number and place
~~~~~~~~~~~~~~~~

Modules are placed after global placement and ahead of the chain
stitching, where the registers then stand (flow/spares.tcl, settings
``SPARE_*`` in flow/config.mk):

1. Every square of 24 um that holds registers gets a module at the register
   nearest the mean of its registers, so modules land on rows that hold
   logic and never over a macro.
2. Modules are added at the farthest register until every register has a
   module within 26 um, which leaves 4 um of the 30 um reach for
   legalization.
3. A module serves the unit that owns most registers within 10 um of it.
   Fixes are likeliest in the register port (``u_csr`` and its front end
   ``u_regs``), in adaptation (``u_adapt`` and the tap slices
   ``u_fir.g_reader[*].g_tap[*].u_tap``, which hold the coefficients and
   their update) and in the store control (``u_store``). Each of these gets
   modules until it serves at least its share of the modules by cell count,
   rounded up, plus one.

The target is at least 1% of the block's cells as spares. With about 36,000
cells and 11 spares a module, that is 33 modules or more. The 24 um squares
over the logic give 49 in release 1.5, reach 1 more and the unit shares 6
more, so reach and the shares, not the count, set the number (56 modules,
616 spares, run r14), and the insertion stops with an error under 1%. The cells are then legalized and
fixed. The gates and ties may not be touched by any later step, so timing
repair, hold fixing, the threshold recovery and the weak-driver bound of the
post-route ECO never resize, swap or move them. The register is left free
for the tree builder, which stops on a sink that may not be touched. It sits
on no timed path of the function (its data input is tied and its output
feeds only the next scan input), so no repair acts on it, and the own spare
check compares every spare's master, place, orientation and tie between
placement and the final layout.

Spare registers
~~~~~~~~~~~~~~~

Each spare register takes the clock of the register nearest it
(``clk_core``, or ``clk_reg`` by the register port's front end), so that the
chain stitching puts it in a chain of that clock. It is taken off the clock
while the tree is built and balanced, and then hangs on the ungated leaf net
of the register nearest it, never on a gated leaf or in the store's part of
the tree (flow/spare_clocks.tcl). It therefore sees the clock of its
neighbours, adds one clock pin to a leaf and deepens no subtree, and a fix
that uses it needs no clock wiring. The cost is clock power. A register whose data
holds takes about 1.2 uW on the workload at 800 ps by the kit's clock pin
energy, and its share of the tree about 0.8 uW more, so about 55 spare
registers add about 0.11 mW, within the 0.21 mW left under the cells'
17.9 mW (17.69 mW in release 1.4, run r13). In release 1.5 the split gives
the 56 spare registers 0.06 mW (run r14), and their leaves' share sits in the
tree's figure. Two other ways were weighed:

* A spare clock gate in each module with its enable tied low costs no
  register clock power, but the gate is a head of the tree, which the
  balance moves and pads like any gate, and the gate's own clock pin costs
  about what one register's does.
* A clock pin tied low costs nothing, but timing then reads an unclocked
  register, and the clock that an ECO adds in metal lands at the end of a
  leaf net, late by that net's wire.

Spare registers are stitched into the scan chains like every register:
the chain stitching, which runs after the insertion, connects each spare's
scan input and scan enable, and only its data input is tied. A used spare
therefore shifts and captures as the register that it replaces would, and
its fix is covered by the regenerated patterns. Any logic fix changes the
tester's expected responses, so the program is generated again in any case.
The chains grow by the spares, and ``scan_chains.txt`` gives their order.

Spare cells add leakage only while unused, a few uW at SS for 560 LVT
gates, and their registers' clock power as above. A used spare
register gets no hold repair in metal. The method times its paths at FF
before routing, with the post-route ECO's 8 ps margin, and delays a short
path through the module's hold cell and inverter pair.

Base and metal layers
~~~~~~~~~~~~~~~~~~~~~

The kit's layer map gives these layers (drawing purpose). A metal-only ECO
changes only the signal routing layers. The other metal layers hold the
cells' own metal and the power grid, and are compared with the base layers.

=============  ===============================================================
Kind           Layers (GDS number)
=============  ===============================================================
Base           Well (1), fin (2), Gate (7), Dummy (8), GCut (10), Active (11),
               Nselect (12), Pselect (13), LIG (16), LISD (17), V0 (18),
               SDT (88), SLVT (97), LVT (98), SRAMDRC (99), SRAMVT (110), and
               the cell boundary marker BOUNDARY (100)
Metal, kept    M8 (80), V8 (85), M9 (90) and V9 (95), which carry only the
               power grid
Metal, routed  M1 (19), which the cells draw and which changes only where a
               new via lands on a pin, V1 (21), M2 (20), V2 (25), M3 (30),
               V3 (35), M4 (40), V4 (45), M5 (50), V5 (55), M6 (60),
               V6 (65), M7 (70), V7 (75)
=============  ===============================================================

The threshold of a cell is drawn on SLVT and LVT (RVT has neither), so a
threshold swap changes a base layer and is not metal-only. So are a resize,
a moved or added cell and any change to the filler cells. The comparison
takes every layer and datatype that either GDS holds, the pin datatypes
included, except the routed ones, and fails when a base layer is drawn in
neither file. A change to a cell's own M1 comes only with a change of its
master or place, which the instance check and the base layers catch.

Metal-only method
~~~~~~~~~~~~~~~~~

The method starts from an RTL patch, as release 1.1's did. The patched
copy is synthesized, and the cones of the changed registers are taken from
it back to nets that the release already has. The new cells are mapped again
with only the spare kinds allowed, and each is given the free spare of its
kind nearest the pins that it connects, preferring modules near the cone's
registers. Where the spares within 30 um cannot hold the patch, the method
stops, and the fix takes release 1.1's method. The method may:

* lift a used spare's inputs off its tie net and connect them, and its
  output, to nets of the design (the used spares and their tie nets lose the
  mark that keeps them from repair, and only these);
* move a load pin of the design (a register's data input, say) from its net
  to a spare's output;
* remove and route again the wires of every net whose pins changed, on the
  routed layers.

It may not add, remove, resize, move, flip or swap any instance, touch any
filler cell, tap or the power grid, or change the pins. Its checks are that
every instance keeps its master, place and orientation, that the GDS of the
base and of the ECO layout XOR to nothing on every layer but the routed
ones, that the ECO netlist is equivalent to the patched RTL, and that the
new connections are routed with no DRC violation. A fix on a path class
within 50 ps of its margin, such as the tap update loop (+47.0 ps at SS in
release 1.4), also needs ``make path-classes`` to pass on the ECO's
extraction, since one spare gate 16 um away can take such a path negative.
Otherwise it takes release 1.1's method. doc/eco.rst describes the stages
and their make targets.

ERR_COUNT in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 takes ``ERR_COUNT`` and the ``ID`` revision (see *Error* and
doc/interface.rst) by the metal-only method on release 1.5's spares. The RTL
patch (``eco/err_count/rtl.patch``) adds one register, ``u_csr.err_count``, on
the ungated core clock with the ``CTRL`` write as its enable, since the spare
register that holds it hangs on an ungated leaf. It ORs ``err_count`` into the
error stage's clock gate enable and into ``block_valid``, and reads it at
``CTRL`` bit 4. ``ID`` gains ``16 * REVISION`` with ``REVISION`` = 1, which sets
bit 4 of the ``ID`` read, since ``TAPS`` is 9.

Each changed point takes the release's own signal for what it already
computes, and the spares add only the new term. A hand patch
(``eco/err_count/hand.sv`` with its bindings in ``hand.txt``) gives four
outputs:

================================  ==================================================================
Point of the release              New logic
================================  ==================================================================
``err_count`` (a spare register)  cleared by the core reset, else the ``CTRL`` write selects
                                  ``access_data[4]`` over its own value. The write is the control
                                  registers' clock gate enable with ``CTRL`` addressed.
``read_data[4]``, data input      its old next state, ORed with the release's read capture term of
                                  the bit and ``ID`` or (``CTRL`` and ``err_count``) addressed
``u_error_gate`` enable           its old enable ORed with ``err_count``
``block_valid``, data input       its old next state ORed with ``err_count`` out of reset
================================  ==================================================================

Beyond release 1.5's method, a clock gate's enable pin may move to a spare's
output, as a register's data input may. The register port's control
registers are the start of paths into the tap coefficients with 36 to 42 ps
of setup slack at SS in release 1.5, and a branch of patch wire on one of them
cost up to 63 ps in the first trial. The patch therefore reads the release's
nets by their slack: among nets of the function that it needs it takes the one
with the most setup slack, it reads no inner net under 100 ps, and it takes a
register output under 100 ps from a buffered copy where one has more. A cell
that must still read a net under 100 ps is drawn to that net's driver, so that
the branch stays short and the long wire hangs on the spare's output.
Release 1.6 reads three such nets: the decode of ``ID`` (38.5 ps), which the
release has in no other form, and the read capture term and old next state
of ``read_data[4]`` (61.1 and 66.6 ps), which the new bit must join.

Sign-off's ``equiv`` compares the layout's netlist with the release's
synthesized netlist carrying the same patch, built over that netlist's nets by
the same hand patch, with the used spare register under its spare's name.
A new synthesis of the patched RTL restructures logic far from the change:
in the rehearsal it gave ``u_viterbi`` 10,613 cells against the release's
10,501, and the cone of ``u_viterbi.decision[0]`` 146 cells against 133,
which sign-off's proof left undecided. The layout descends from the release's
synthesis, so every other cone is then the same on both sides. The patched
RTL is still compared with the layout's netlist by sign-off's ``rtl`` check
and by the project's own proof, and the patched synthesis netlist is itself
proved equal to the patched RTL.

With ``ERR_COUNT`` clear, the error stage and ``ERR_SUM`` run exactly as in
release 1.5. The spares toggle only with the register port's address, write
and read signals, which change once an access, and the spare register was
clocked already, so the workload power changes by a few uW (0.7 uW by
sign-off in run r15, 68.805 mW against 68.804 mW). The patch took 12 spare
gates and the spare register in five modules, and release 1.6 signed off at
+38.3 ps of setup slack at SS, against release 1.5's +39.1 ps (run r15).

Base layers of release 1.7
--------------------------

Release 1.7 makes every mask again from sources that hold release 1.6's
function. Its outline, pins, macro places, power grid, floorplan and starting
utilization are release 1.6's, so the SoC's top sees no change, and ``ID``
still reads ``0x48455119`` (``REVISION`` 1).

Source
~~~~~~

``eco/err_count/rtl.patch`` is applied to rtl/ and ``bench.patch`` to tb/
and model/, unchanged, and ``make release-fold-check`` compares the result
file by file with release 1.6's patched copy, made at its own commit. The
register ``u_csr.err_count`` stays on the ungated core clock with the
``CTRL`` write as its enable, as in release 1.6, so its comment still gives
the spare register's leaf as the reason, and the sources stay equal to
release 1.6's patched copy. Synthesis maps its logic with the rest, and it
costs about 2 uW on the workload beside a gated register. The read path of ``read_data[4]``, which release 1.6
took to +26.6 ps of setup at SS through spares, is timed and repaired like
any other. The six faults of the change join release 1.5's nine against
rtl/. eco/err_count and its sign-off configuration stay as the record of
release 1.6, which is built at its commit.

Hold repair
~~~~~~~~~~~

The layout of release 1.5 has 2,565 hold buffers, against 1,412 in release
1.4. ``make hold-origin`` on release 1.5's layout, rebuilt from its commit,
traces each buffer to the repair that inserted it and to the end that it
serves, and times those ends on each stage's database. The router's log of
each repair gives the ends that were under the repair's margin when it
started:

=====================================  =======  ====  ======  =====  ======  ============
Repair                                 Buffers  Ends  Shift   Data   Macro   Under margin
=====================================  =======  ====  ======  =====  ======  ============
after the tree                         1,439    841   456     100    285     737
at global route, before the trim       874      732   283     29     420     110
after the trim                         127      127   104     23     0       9
post-route ECO, after the settle       125      124   123     1      0       1
=====================================  =======  ====  ======  =====  ======  ============

FF binds at 1,817 of the 1,824 ends. The router pads every end under the
margin, and also ends that meet it narrowly, for coupling and variation
that sign-off does not model. So at least 967 of the 1,824 ends met the
margin when they were padded, and each of the four repairs padded again
the ends that the move of the heads before it had made narrow:

* The balance after the tree only added pads. Pads of other heads and
  moved gates load the branches above a head, so heads padded in the first
  round ended late, and the store's root stood 26 ps late at SS. The repair
  after the tree put 680 buffers on 285 macro inputs.
* The repair at global route ran while the store's root still had its
  pad, and put 540 more buffers on 420 macro inputs, 110 or fewer of them
  under the margin. The trim after it took that pad off, and those ends now
  keep 73.6 ps of hold at FF.
* In the ECO one end was under the margin after the settle (3.9 ps at FF),
  and the repair added 121 buffers at narrow ends with 16.1 ps at FF on
  average.

The same flow on the folded sources (build b24 of run record r16) gave
1,530 hold buffers, so part of release 1.5's rise came with its placement.
From release 1.7 the flow repairs hold once, after the last move of the
heads before routing:

1. The balance after the tree takes pads off a late head, as the trim
   does, before it moves or pads it again, in three rounds, and removes pads
   that a moved gate left driving nothing.
2. The repair after the tree and the flow's repair at global route repair
   setup only. The router still mends an end that misses hold outright.
3. After the trim, setup is repaired again and hold for the first time, to
   10 ps at both corners, with the router's padding of narrow ends.
4. After the settle on the extracted wires, the ECO takes out each hold
   buffer whose worst path still keeps the ECO's 8 ps and 2 ps more at both
   corners without it, timing again after each, and then repairs hold with
   the same padding of narrow ends. Where the routed and extracted wires
   leave an end under 8 ps, it repairs and routes again, up to three times.

The hold uncertainty of 8 ps, the margins of 10 and 8 ps, the router's
padding of narrow ends, the corners and the derates are unchanged. The
target is at most 1,412 hold buffers, with hold at FF at least 0 by
sign-off.

Spares and power
~~~~~~~~~~~~~~~~

The unit shares and reach gave the folded sources' first placement 53
modules (build b24). The insertion now adds modules at the centres of the
densest half-pitch squares of registers farthest from any module, checking
the unit shares again after each, until there are at least 56
(``SPARE_MIN_MODULES``), release 1.5's set of 616 spares. Every spare is
free.

The cells must take at most 17.75 mW on the workload by ``make
power-split``, that is release 1.4's 17.69 mW and the spare registers'
0.06 mW. The first layout of the folded sources with the new hold repair
(run record r16, attempt 1) took 17.85 mW: the hold buffers and the repair
buffers took 0.39 mW less than in release 1.5, but the detector's new
synthesis took 0.33 mW more. The post-route recovery therefore:

* takes registers to RVT where their data, scan and output pins keep the
  recovery's margin of setup and their data and scan inputs keep 10 ps of
  hold (a scan flop in RVT takes about 5% less internal power at its clock
  pin at SS than in LVT, and the registers take 6.6 mW of the cells');
  spare registers and synchronizers keep their masters;
* keeps 20 ps of setup at SS (``RECOVERY_SLACK_MARGIN``), the margin of the
  flow's own repairs, where it kept 36 ps before;
* lets SLVT cells that drive up to 40 fF take LVT (25 fF before).
* keeps 80 ps more at the register port's read data registers
  (``RECOVERY_RESERVE``), by timing them with that much more setup
  uncertainty while it swaps. The first layout's recovery took those ends
  from 104 to 157 ps down to 22 to 36 ps, and the metal-only rehearsal
  then missed by 37.4 ps at ``read_data[11]``. The read multiplexer toggles
  only on register reads, so the reserve costs little more than its leakage.

Run r16 gives 1,322 hold buffers, the cells 17.73 mW, setup +23.0 ps at SS
and hold +10.1 ps at FF by sign-off. The lower setup slack leaves less room
for a later metal-only ECO's wire (doc/eco.rst).
