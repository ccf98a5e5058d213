Hyades-EQ interface
===================

This page gives what you see at the ports and registers of ``hyades_eq``.
Cycle numbers, ``sat_N`` and the set layout are those of the specification
(*Hyades-EQ specification*).

Ports
-----

=================  ====  =====  ========  ======  ==============================================
Port               Dir   Width  Clock     Edge    Function
=================  ====  =====  ========  ======  ==============================================
``smp_rd0``        in    24     clk_core  west    reader 0, four 6-bit samples, phase p in 6p+5:6p
``smp_rd1``        in    24     clk_core  west    reader 1, same layout
``eq_sample``      out   40     clk_core  east    four 10-bit equalized samples, phase p in 10p+9:10p
``eq_decision``    out   4      clk_core  east    tentative decisions, bit p = 1 for a[n] = +1
``hz_head``        in    4      clk_core  north   head of the next set
``hz_zone``        in    6      clk_core  north   zone of the next set
``hz_switch``      in    1      clk_core  north   switch request, taken while ``hz_ready`` is high
``hz_ready``       out   1      clk_core  north   a switch is accepted; rises after reset and when a new set is staged
``reg_req``        in    1      clk_reg   north   register request, four-phase
``reg_write``      in    1      clk_reg   north   1 for a write
``reg_addr``       in    8      clk_reg   north   word address
``reg_wdata``      in    32     clk_reg   north   write data
``reg_ack``        out   1      clk_reg   north   acknowledge, four-phase
``reg_rdata``      out   32     clk_reg   north   read data, valid while ``reg_ack`` is high
``clk_reg``        in    1      -         north   register port clock, 250 MHz
``rst_reg_n``      in    1      -         north   register port reset, active low, asynchronous
``clk_core``       in    1      -         south   core clock, 1.25 GHz (release 1.3)
``rst_core_n``     in    1      -         south   core reset, active low, asynchronous
``scan_en``        in    1      -         south   scan shift enable
``scan_mode``      in    1      -         south   scan mode, the clock gates' test enable
``scan_in``        in    8      -         south   scan chain inputs, chain 7 on clk_reg
``scan_out``       out   8      -         south   scan chain outputs
=================  ====  =====  ========  ======  ==============================================

Every output is driven straight from a register. The samples flow every
cycle with no valid or ready signal, and the outputs are valid in every cycle
after the pipeline has filled.

The port budgets of the specification apply at the block's pins, counted from
the mean clock arrival at the registers: 375 ps of input delay on ``smp_*``,
425 ps of output delay on ``eq_*``, 450 ps on ``hz_*`` in and out, 2.0 ns on
``reg_*`` in and out, 40% of the period on ``scan_*``, and 4.0 ns on every
port in scan shift. The constraints drive each input with an ASAP7 ``BUFx2``
buffer and load each output with 4 fF, which is a short wire to a flop of the
neighbouring block. Chip integration must change both if the neighbour is
farther away.

Registers
---------

An access is one 32-bit word at an 8-bit word address. Unmapped addresses read
zero and ignore writes, and are acknowledged like any other. Fields not listed
read zero.

=========  ===============  ======  ==========  ===================================================
Address    Name             Access  Reset       Fields
=========  ===============  ======  ==========  ===================================================
0x00       ``ID``           RO      see below   ``0x48455100 + 16 * REVISION + TAPS``
0x01       ``CTRL``         RW      0           [0] ``TAP_ADAPT``, [1] ``TARGET_ADAPT``, [3:2] ``PHASE``, [4] ``ERR_COUNT``
0x02       ``OFFSET``       RW      0           [31:0] offset, written from [6:0] as signed, clamped to -32..+32, read sign-extended
0x03       ``STATUS``       RO      0x800       [0] ``LIVE``, [10:1] ``LIVE_INDEX``, [11] ``HOLDOFF``
0x04       ``ERR_SUM``      RW      0           [31:0] sum of error magnitudes; any write clears it
0x05       ``STORE_CMD``    RW      0           [9:0] ``INDEX``, [16] ``WRITE``; a write starts a store access
0x06       ``SAT``          RW      0           [0] ``TAP_SAT``, [1] ``TARGET_SAT``; any write clears both
0x08-0x0F  ``STORE_DATA``   RW      0           set buffer, word *w* holds set bits ``32w+31:32w``
0x10       ``MU_TAP``       RW      0           [5:0] ``mu_c``
0x11       ``MU_TARGET``    RW      0           [5:0] ``mu_g``
0x12       ``TARGET1``      RW      0           [31:0] ``g1``, written from [11:0], read sign-extended
0x13       ``TARGET2``      RW      0           [31:0] ``g2``, same
0x20+k     ``TAP0_k``       RW      0           reader 0 tap *k*, k = 0 to 8, written from [11:0], read sign-extended
0x30+k     ``TAP1_k``       RW      0           reader 1 tap *k*, same
=========  ===============  ======  ==========  ===================================================

``ID`` tells the firmware the block's ``TAPS`` and, from release 1.6, its
``REVISION``, which is 1 in releases 1.6 and 1.7 and 0 before them (``ID``
reads ``0x48455119`` in releases 1.6 and 1.7 and ``0x48455109`` before
them, with 9 taps). Release 1.7 has release 1.6's function in new base
layers, so firmware sees no difference between the two.
Firmware that finds ``REVISION`` of 1 or more can use ``ERR_COUNT``. A ``TAP``
address with ``k >= TAPS`` reads zero and ignores the data of a write.

``STATUS`` shows whether a set is live and its index, and whether the hold-off
is running. ``HOLDOFF`` reads 1 in cycles *L* to ``L+14`` after an event at
edge *L*, and through a core reset. A set load in progress cannot be read,
because accesses wait while a load runs.

``ERR_SUM`` adds the error magnitudes of all four phases of every block while
adaptation is on, as the specification describes. It saturates at
``0xFFFFFFFF``.

``ERR_COUNT`` (from release 1.6) makes ``ERR_SUM`` count while the
coefficients are frozen, so that a head and zone can be qualified with a set
as it stands. A block is counted when ``TAP_ADAPT``, ``TARGET_ADAPT`` or
``ERR_COUNT`` is set as the block's decisions are registered, and it is
counted once whichever of them are set. ``ERR_COUNT`` alone changes no tap,
target or ``SAT`` bit. A write of ``CTRL`` starts a hold-off whatever its
data, and a core reset clears ``ERR_COUNT``. Before release 1.6, bit 4 of
``CTRL`` reads zero and ignores the data of a write.

``SAT`` (from release 1.1) holds two sticky bits. ``TAP_SAT`` is set by an
adaptation update that leaves a tap of either reader at +2047 or -2048, and
``TARGET_SAT`` by one that leaves ``g1`` or ``g2`` there, clamped or not. A
register port write of a limit value, a set load and a store write never set
them, even when they execute at the edge of an update, since they win on the
registers that they write. An update at edge *U* sets its bit at edge
``U+1``, so a read executed at ``U+2`` or later returns it. Any write to ``SAT`` clears both bits at the edge
that executes it and starts no hold-off. A core reset clears them.

``TAP``, ``TARGET`` and ``MU`` registers are the live set. Reading one returns
its live value, adaptation included. Writing one changes the live value
directly. A write of ``CTRL``, ``OFFSET``, ``TARGET1``, ``TARGET2`` or a
``TAP`` starts a hold-off, and so does a store write to the live index.

Store access
~~~~~~~~~~~~

To load a set into the store, write its eight words into ``STORE_DATA`` and
then write ``STORE_CMD`` with ``WRITE`` = 1 and the set's index. To read a set
from the store, write ``STORE_CMD`` with ``WRITE`` = 0 and the index, and then
read ``STORE_DATA``. The acknowledge of the ``STORE_CMD`` write rises at the
edge of the macro operation, and a store read fills ``STORE_DATA`` one edge
later, long before the next access can be taken. The store holds a set as it
was last written, by the port or by a write-back. The live set's stored copy is
older than the live registers while adaptation runs, until the next switch
writes it back.

A store write to the live index while a set is live also loads the set buffer
into the live registers at the same edge and starts a hold-off. The new set
then takes effect at once, adaptation goes on from it, and the next switch
writes back the written set with any adaptation since, never the values from
before the write.

Register port handshake
-----------------------

The firmware raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` rises. It then drops
``reg_req``, and the block drops ``reg_ack``. ``reg_rdata`` holds the read data
(zero after a write) from the edge that raises ``reg_ack`` until the next
access completes. The firmware must not raise ``reg_req`` again before
``reg_ack`` has fallen.

On ``clk_reg`` the front end does the following, one step an edge:

1. In idle, at an edge that samples ``reg_req`` = 1 while its synchronized
   acknowledge reads 0, it captures ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` into its held registers.
2. At the next edge it raises the request to the core.
3. At an edge at which its synchronized acknowledge reads 1, it copies the
   core's read data register into ``reg_rdata`` and raises ``reg_ack``.
4. At an edge that samples ``reg_req`` = 0 while ``reg_ack`` is high, it drops
   ``reg_ack`` and the request to the core, and returns to idle.

Each synchronizer has two flops, so the request reaches the core at the
second ``clk_core`` edge after it rises, and the acknowledge reaches the front
end at the second ``clk_reg`` edge.

On ``clk_core`` the access engine does the following:

1. At edge *C*, if in the cycle before it the synchronized request reads 1,
   the acknowledge is low, the engine is idle and the core is not in reset, the
   engine takes the access (address, write flag and data from the held
   registers).
2. The access is executed at edge *L*, the first edge from ``C+3`` on whose
   previous cycle is not cycle 1, 2 or 3 of a set load. A register write takes
   effect at *L*. A register read copies the register's value of cycle
   ``L-1`` into the read data register at *L*. A write loads zero into it.
   For a ``STORE_CMD`` write the macro operation is at *L*, a read of the
   store writes the set buffer at ``L+1``, and ``STORE_CMD`` itself reads back
   its last written value.
3. The acknowledge rises at *L*, the edge that executes the access, if the
   synchronized request has read 1 in every cycle since *C*. An access
   whose request fell meanwhile, which only a register-side reset causes, is
   executed but not acknowledged, so that a request raised after that reset
   never takes its result. The engine is then idle.
4. The acknowledge falls at every edge whose previous cycle has the
   synchronized request at 0, in reset or not. Otherwise it holds.

The engine starts an access on the level of the synchronized request, never on
its edge, so a request that rose while the core was in reset is taken after
the reset. Because the acknowledge rises at the edge that executes the access
and keeps its value through a core reset, an executed access is never taken a
second time.

A write that starts a hold-off also stops adaptation updates at edges ``C+4``
to *L*. The hold-off then stops them at ``L+1`` to ``L+17``. A store write
counts as such a write when it writes the live index, with the live index as it
stands in the cycle before each of those edges.

Collisions
----------

The outcome of every case in which requests can meet on one resource:

================================================  =====================================================================
Case                                              Outcome
================================================  =====================================================================
switches without a gap                            ``hz_switch`` held high is accepted every third cycle. Register port
                                                  accesses wait until a cycle outside a load comes, so they wait for as
                                                  long as the switches follow each other without a gap.
switch and register port store access             The switch wins. The access waits while cycles 1 to 3 of a load run,
                                                  then executes. A switch accepted at the edge of an access's macro
                                                  operation uses the macros only from its edge 2, so it is never
                                                  delayed, and it stages its set at edge 3.
second switch during a load                       Ignored at edges 2 and 3 of the load, because ``hz_ready`` is low.
                                                  Accepted at edge 4, in the same edge in which the first set goes live.
switch to the live index                          The staging register takes the write-back register, so adaptation
                                                  since the last load is kept, and the macros are written back as usual.
switch to index 0 first after reset               No set is live, so nothing is written back and stored set 0 is read.
port write, adaptation update and set load on     The set load wins, then the port write, then the update. A port write
one coefficient                                   never meets a set load, because accesses wait during a load. An update
                                                  at the write's own edge is lost on the written register only. No update
                                                  follows until the hold-off ends at ``L+18``.
port store write to the live index                Stored, and taken by the live registers at the same edge, which starts a
                                                  hold-off. Adaptation goes on from the written set, and the next switch
                                                  writes it back. A switch accepted at the write's edge writes back the
                                                  written set.
``OFFSET`` write while samples flow               Sample cycles selected from cycle *L* on use the new offset. The
                                                  output keeps flowing with no gap, and the hold-off runs.
``PHASE`` change while samples flow               Errors from cycle ``L+1`` on use the new phase, each with its own
                                                  phase's samples. The write starts a hold-off.
``ERR_SUM`` write and accumulation at one edge    The write wins and the sum reads zero.
``SAT`` write and a set at one edge               The set wins. The write clears only the bits set before its edge, and a
                                                  bit set at the write's edge reads 1 afterwards.
================================================  =====================================================================

Resets
------

A reset of one domain alone acts on its own domain only. Each reset pin must
be held low for at least four cycles of its own clock, with that clock
running. At power-up both resets are applied together, with both clocks
running, and ``rst_core_n`` stays low until ``rst_reg_n`` has been low for at
least four cycles of ``clk_reg``. The register side's request flop holds its
power-up value until its own reset acts, so a core that leaves reset earlier
can take that value as an access. Both resets are needed because the
acknowledge of the core clears only when the request from the register side
reads low. The store's contents are not reset, so a set must be written
through the port before it is first loaded.

==========================================  ================================================================
Case                                        Outcome
==========================================  ================================================================
core reset, samples flowing                 Input registers, alignment history, pipeline and outputs read zero
                                            from the first reset edge. Outputs carry the data captured after the
                                            reset from 6 cycles after its end.
core reset with ``SAT`` set                 Both bits clear at the first reset edge. The reset's last edge is an
                                            event, so no update can set them again before ``L+18``, and an access
                                            to ``SAT`` taken in the first cycle after the reset reads zero.
core reset during a set load                The load is abandoned. No set is live after the reset, and the
                                            store keeps what was written before the reset. A write-back whose
                                            edge 3 is the first reset edge is not done.
core reset, access executed                 The acknowledge rose at the edge that executed the access. It and the
                                            read data hold until the request falls, so the access completes with
                                            its own data and is never executed again. A core reset at the next
                                            edge still clears ``STORE_DATA``, so a store read that it meets
                                            leaves zeros there.
core reset, access taken but not            This includes an access whose edge *L* is the first reset edge.
executed                                    The engine forgets the access. After the reset it takes the access
                                            again from the start, executes it once and acknowledges it. A
                                            register write is then done on the reset registers. A ``STORE_CMD``
                                            write writes the set buffer as the reset left it, all zeros, so
                                            reload the buffer and repeat the command after such a reset.
core reset, request raised during it        ``reg_ack`` stays low until the core leaves reset, then the access is
                                            executed.
register reset, access in flight            The front end returns to idle with ``reg_ack`` and ``reg_rdata`` at
                                            zero. If the request had been raised to the core (step 2 above), the
                                            core executes the access exactly once but never acknowledges it, even
                                            if a new request is up by then. If the reset's first edge is the
                                            edge of step 2, it is dropped.
register reset, core still acknowledging    The front end does not take a new request until its synchronized
                                            acknowledge reads 0.
access in the first cycle after a reset     Core reset: a request pending at the core is taken at the first edge
                                            after the reset (*C*). Register reset: ``reg_req`` in the first cycle
                                            after the reset is captured at the first edge after the reset, once
                                            the acknowledge reads 0.
``hz_switch`` in the first cycle after a    Ignored, because ``hz_ready`` rises only at the first edge after the
core reset                                  reset. Samples in that cycle are captured. Counted from the pin, a
                                            switch is accepted from the third cycle after the one in which
                                            ``rst_core_n`` rises if edge ``k+1`` samples the rise, and always from
                                            the fourth (see *Hyades-EQ specification*).
==========================================  ================================================================
