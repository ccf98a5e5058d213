Hyades-EQ verification
======================

The testbench (tb/tb_hyades_eq.sv) drives ``hyades_eq`` and the cycle-exact
reference model (model/hyades_eq_model.sv) with the same stimulus, and
compares every output of the design with the model in every cycle after the
reset has acted: ``eq_sample``, ``eq_decision`` and ``hz_ready`` on the core
clock, ``reg_ack`` and ``reg_rdata`` on the register clock. ``scan_out`` is
left to the scan shift simulation. Both the model and the bench were written
from the specification, separately from the RTL. Each run also checks the
specification at the ports on its own, without the model. In the simulator,
checks bound into the RTL (see *Bound checks*) also watch registers and enables
that no port shows.

Runs
----

Each run is selected with ``+test=NAME`` and has its own watchdog. All twelve
take a few seconds of simulation together in Verilator, the way sign-off runs
them, and about a minute in the team simulator with the bound checks
(``make sim``). Both run the core clock at the grade's 800 ps, where four
``clk_reg`` periods are exactly five core periods, so every register clock
edge falls 201 ps after a core edge. ``make sim`` therefore runs ``resets``,
``store_reset``, ``restart`` and ``reset_switch`` again at 0.802 ns, where
the offset steps through 401 phases (R42), 16 runs in all.

====================  ==============================================================
Run                   What it checks at the ports
====================  ==============================================================
workload              sustained two-reader partial-response channel data with tap and
                      target adaptation on, every cycle, no stall; prints
                      ``samples_per_cycle`` and gives the activity for power
converge              adaptation from a detuned set: the error sum falls below a third,
                      every tap settles within the dither of sign-sign LMS, and the
                      combined response of both readers lies within 4 output units of
                      the target at every delay
latency               ``eq_latency_cycles`` at offsets -32, 0, +17 and +32, the
                      coefficient-to-output delay of a port write,
                      ``adapt_latency_cycles`` from the turn of a tap ramp, and
                      ``load_latency_cycles`` from ``hz_switch`` to ``hz_ready``
store                 sets written and read through the port, switches with write-back,
                      a switch to index 0 first after reset, a switch to the live
                      index, back-to-back switches, and a switch meeting a port access
resets                each reset alone in mid-traffic and in mid-handshake, read and
                      write, an access in the first cycle after each reset, and a first
                      switch after reset that writes nothing back
limits                coefficient, target and output saturation, both ends of the
                      offset, an offset change and a phase change while samples flow,
                      full-range samples on every tap, and port fields that change
                      after their capture edge
random (seeds 1, 2)   random register accesses, switches and sample streams, then
                      adaptation walked to a limit under random register traffic,
                      with ``SAT`` read at 1 (see *Release 1.1*)
store_live            store writes to the live set's index with adaptation off and on:
                      the live registers take the written set at once, and write-back,
                      a switch back and a same-index switch carry it; a switch
                      accepted one edge before, at and after the write
restart               adaptation paused, a switch, and adaptation turned on again in
                      four rounds with different phases and pauses; the output is
                      predicted from the paused taps and must not change before
                      ``L+22``
store_reset           a store write and a store read with the first core-reset edge
                      swept from ``L-3`` to ``L+3``: one acknowledge each, and the store
                      and ``STORE_DATA`` as the interface's reset table gives
reset_switch          ``hz_ready`` and ``hz_switch`` counted from the rise of
                      ``rst_core_n``: a switch in cycle ``k+3`` is accepted, one in
                      ``k+2`` ignored
====================  ==============================================================

Sign-off's ``faults`` check plants nine faults (tests/cases/faults/) in
copies of the project and requires the bench to fail on each. Six come from
the plan, ``holdoff_write_ignored`` lets updates go on while a hold-off
write waits for its edge, and the two ``sat_`` faults are those of release
1.1 (see *Release 1.1*). Each was also run in the simulator on a patched
copy without the bound checks, as sign-off runs the bench
(``make sim SIM_PATCH=tests/cases/faults/NAME.patch BENCH_CHECKS=``), where
these runs failed:

==========================  ==================================================
Fault                       Runs that fail
==========================  ==================================================
``update_sign``             every run but store_reset and reset_switch
``bypass_without_live``     store, random 1 and 2
``ack_cleared_by_reset``    resets, random 1 and 2, store_reset
``store_live_not_taken``    store, random 1 and 2, store_live
``ctrl_not_event``          every run but store_reset and reset_switch
``store_ack_late``          store, store_live, store_reset
``holdoff_write_ignored``   every run but resets, store_reset and reset_switch
``sat_flag_set_by_write``   limits, random 2
``sat_write_over_set``      limits
==========================  ==================================================

The runs store_live and store_reset also failed on the RTL of commit cca0a46,
before the fixes of R11 and R13 (*Hyades-EQ design review*). restart and
reset_switch passed there, because that design already had the rules that
they test.

ERR_SUM saturation run
----------------------

``ERR_SUM`` saturates only after more than 670,000 blocks at the largest
error, far beyond the time budget of the bench. The test
``+test=err_sum_saturation`` is therefore not among design.json's runs, and
``make sim-long`` runs it in the simulator with a watchdog of 800 us. It
writes every tap and both targets to +2047 through the register port, with the
steps left at zero, and drives +31 on every sample. Every output is then +511,
every branch metric clips, the ties decide 0, and each phase's error is ``511
+ 64 + 511 + 511``, so ``ERR_SUM`` grows by 6,388 a cycle and saturates after
672,350 blocks. The bound of 1,600 a phase would need ``a[n] = +1`` after two
decisions of -1 in every phase, which no sequence gives.

With adaptation on, the test clears ``ERR_SUM`` and reads it every 50,000
cycles. Each reading below saturation must be a whole number of blocks, larger
than the last and within 64 blocks of the cycles since the clear. Saturation
must come no earlier than block 672,350, and ``ERR_SUM`` must still read
``0xFFFFFFFF`` 1,000 cycles later. A write then clears it while adaptation
runs, and a second write with adaptation off leaves zero. The model's
``ERR_SUM`` is compared at every read as in the other runs.

At commit eddfbbf the run took 41 s and 46 s in two runs (``make sim-long``),
so ``make test`` runs it with its self-test. ``make sim-long-selftest`` runs
it on a copy whose ``ERR_SUM`` wraps (tests/cases/err_sum/err_sum_wraps.patch)
and passes only if the run fails on ``ERR_SUM``:

.. code-block:: text

   sim: RTL patched with tests/cases/err_sum/err_sum_wraps.patch
   core cycle 651358: ERR_SUM 0xf7a32b28, 650386 cycles after the clear
   mismatch reg_rdata dut 0aafc000 model ffffffff
   BENCH FAIL core cycle 701384 reg cycle 165176: dut and model differ in reg cycle 165176
   sim-long: FAIL
   sim-long-selftest: PASS

Bound checks
------------

The modules in tb/eq_reset_checks.sv, tb/eq_gate_checks.sv and
tb/eq_holdoff_checks.sv are bound into the RTL's modules. Each was written
from the documents named in the table, not from the RTL. ``make sim`` and
``make sim-long`` compile them (``BENCH_CHECKS`` in the Makefile), but they
are not in design.json's bench, because sign-off's design check fails a bench
that reaches inside the design (item ``bench/inside``, which names every
``bind``).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - What it checks
     - Source
   * - ``u_reset_checks`` on ``eq_align``
     - After every core reset edge, the input registers, the alignment history
       and the aligned samples are 0.
     - *Hyades-EQ specification*: Input registers, Clocks, resets and modes;
       *Hyades-EQ interface*: Resets
   * - ``u_reset_checks`` on ``eq_viterbi``
     - After every core reset edge, the branch metrics, the sample line, the
       decisions and the decided samples are 0.
     - *Hyades-EQ interface*: Resets (the pipeline reads zero from the first
       reset edge)
   * - ``u_reset_checks`` on ``eq_adapt``
     - After every core reset edge, the error stage with the block error
       magnitude, ``ERR_SUM``, the update commands, the targets and the steps
       are 0, and ``HOLDOFF`` is 1.
     - *Hyades-EQ interface*: Registers; *Hyades-EQ specification*: Clock
       gating
   * - ``u_gate_checks`` on every ``eq_clock_gate``
     - The gated clock rises only with the core clock, and the enable is high
       in every core reset cycle. The error stage's gate is enabled exactly
       while ``TAP_ADAPT`` or ``TARGET_ADAPT`` is set, outside a reset.
     - *Hyades-EQ specification*: Clock gating, Hold-off
   * - ``u_holdoff_checks`` on ``eq_adapt``
     - No tap or target update command for an edge from ``C+4`` to ``L+17``
       of a hold-off write, or from ``L+1`` to ``L+17`` of a set load's edge 4
       or the last reset edge.
     - *Hyades-EQ specification*: Hold-off, Timing; *Hyades-EQ interface*:
       Register port handshake

The reset checks run in the cycle after each edge at which the synchronized
core reset is high, and compare with ``===``, so an unknown value fails in the
simulator's four states as well. The gate checks take ``CTRL`` and the core
reset from the model, and find the error stage's gate by its instance name.
The hold-off check follows the access engine from the interface: it
synchronizes the front end's request over two core edges, takes an access at
*C* when the engine is idle and the acknowledge is low, and executes it at the
first edge from ``C+3`` whose previous cycle is not cycle 1, 2 or 3 of a set
load, which it follows from ``hz_switch`` and ``hz_ready``. An update command
in cycle *k* updates at edge ``k+2``, one edge for the copies by the tap slices
and one for the taps. The check prints each hold-off write that a set load
held back, because only those have edges from ``C+4`` to *L*. In the twelve
runs five hold-off writes are held back, and one of them, in store_live,
meets adaptation that is on.

``make sim-checks-selftest`` runs the workload test on a copy of the RTL with
each fault of tests/cases/checks/ and with
tests/cases/faults/holdoff_write_ignored.patch, and passes only if each run
fails first on its own check. These are the first errors, shortened:

.. code-block:: text

   error_magnitude_reset.patch: dut.u_adapt.u_reset_checks: block error magnitude x after a reset edge
   sample_line_reset.patch: dut.u_viterbi.u_reset_checks: sample line stage 3 is 0004000000 after a reset edge
   error_gate_open.patch: dut.u_adapt.u_error_gate.u_gate_checks: error stage gate enable 1 with adaptation off
   save_gate_clock.patch: dut.u_store.u_gate_save.u_gate_checks: gated clock rose while the core clock was low
   holdoff_write_ignored.patch: dut.u_adapt.u_holdoff_checks: update commanded for edge 1507, in the hold-off
       of the write of 0x01 taken at edge 1503
   sim-checks-selftest: PASS

Store macro clocks
------------------

Since release 1.4 each store macro is clocked through its own gate, and the
bench cannot see a gate that misses an access or stays open, because the
macro model holds its read data either way. tests/store_clock/ holds two
checks of the project's own, written from the specification's *Clock gating*
and *Set layout* sections. One is bound to every macro: while ``scan_mode``
is low, the macro's clock must rise at each core edge at which its chip
enable is high, and must not rise at any other edge outside a core reset. It
counts the cycles, accesses and clocked cycles of each macro. The other is
bound to the store: at most one bank's chip enables may be high at a core
edge, and then all four of that bank's, since a set is read or written by the
four macros of one bank.

``make store-clock-sim`` runs every bench run of design.json and the four
runs at 0.802 ns with both checks and the other bound checks. All 16 pass
with 0 errors. In the workload run (4,311 cycles out of reset and 70 reset
cycles) each macro of bank 0 is clocked in 2 cycles, its 2 accesses, and the
macros of banks 1 to 3 in none, besides the reset cycles, in which every gate
is open. The store run gives 444 clocked cycles for 444 accesses.

``make store-clock-sim-selftest`` runs the store test on the RTL, which must
pass, and on a copy with each patch of tests/cases/store_clock/, each of which
must fail first on its own check:

.. code-block:: text

   port_write_unclocked.patch: u_sram.u_ram.u_store_clock_checks: access without a macro clock at core edge 498
   gate_open_idle.patch: u_sram.u_ram.u_store_clock_checks: idle macro clock at core edge 73, chip enable low out of reset
   chip_enable_open.patch: u_sram.u_ram.u_store_clock_checks: unknown chip enable z at core edge 73, out of reset
   bank_select_stuck.patch: u_store.u_store_clock_checks: bank chip enables 0000000011111111 at core edge 498, more than one bank
   store-clock-sim-selftest: PASS

The last patch is the mutant of the bank compare (``macro_index[9:8] ==
bank`` stuck at 1 for bank 1) that sign-off's mutant check reports as a
survivor, because no bench run shows the corrupted row of bank 1. Sign-off's
mutant figure does not count the project's own checks, so
the survivor stays in it.

On the layout, ``make check-macro-clock`` requires each macro's gate to clock
that macro alone from the store's part of the tree, with its output pin at
most 5 um from the macro's clock pin in x plus y (``MACRO_GATE_REACH`` in
flow/config.mk), and the clock to pass an even number of inversions from its
port. On the final layout of run r13 the gates stand 1.27 to 2.61 um from
their pins, and no macro clock passes an inverter.

Figures
-------

From sign-off's bench check on the RTL at commit eddfbbf (run with
``--only lock,design,bench,coverage,mutants,faults``), the same as at
commits 2d7c9b8 and a908717:

==========================  ========  ============
Figure                      Limit     Measured
==========================  ========  ============
``samples_per_cycle``       4         4.00
``eq_latency_cycles``       8         6 in every run and offset
``adapt_latency_cycles``    10        9
``load_latency_cycles``     4         3
==========================  ========  ============

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks at commit eddfbbf (run with
``signoff run signoff/hyades_eq.toml --only lock,design,bench,coverage,mutants,faults
-j 3``), and the mutant check of the draw ``--seed 2`` at commit c0d1aaa
(``--only mutants --seed 2``), whose RTL and sign-off bench are the same:

=================================  ==========  ===============  ===============
Item                               Bar         Default draw     ``--seed 2``
=================================  ==========  ===============  ===============
RTL lines                          90%         99.6%            not run
RTL branches                       90%         99.5%            not run
mutants over all modules           26 of 30    27 of 30         30 of 30
mutants in control logic           14 of 20    20 of 20         18 of 20
=================================  ==========  ===============  ===============

Release 1.4's sign-off (run r13, commit c5de1fa) gives 99.64% of lines (553
of 555) and 99.08% of branches (215 of 217), 27 of 30 mutants of the
default draw and 19 of 20 in control logic, and 9 of 9 faults. The new
uncovered branch is the aligner's select for delays over 32
(rtl/eq_align.sv, line 75), which the register port's clamp never gives.
The new survivor in control logic is the bank compare of the store
(``macro_index[9:8] == bank`` stuck at 1 for bank 1), which the store's bank
check of the project's own kills in simulation (*Store macro clocks*).
Release 1.5's sign-off (run r14, commit 3908b47) has the same RTL and bench
and gives the same figures.

Each of the six checks passes in the run of commit eddfbbf, and the fault
check catches all seven faults. The lines that
sign-off's runs do not reach are the saturation of ``ERR_SUM``
(rtl/eq_adapt.sv, lines 179 and 180), which only ``make sim-long`` reaches.

Three mutants of the default draw survive, as at commit 2d7c9b8. Each takes
away a reset, or opens a clock gate, on a register whose value no output can
show:

* ``eq_adapt``: the block error magnitude loses its reset. It is added to
  ``ERR_SUM`` only after adaptation has been on for a cycle, when it holds a
  fresh value.
* ``eq_adapt``: the error stage's clock gate is always open. This costs power
  only, since the hold-off that follows turning adaptation on outlasts the
  stage (R12 in *Hyades-EQ design review*).
* ``eq_viterbi``: bit 146 of the reset value of the output sample delay line
  (stage 3) is inverted. Stage 3 reaches the decided samples in cycle ``R+3``
  after the last reset edge *R*. A ``CTRL`` write raised during the reset is
  taken at ``R+1`` and takes effect at ``R+4`` at the earliest, so adaptation
  is never on in that cycle.

The draw ``--seed 2`` leaves two control mutants, each of which holds a clock
gate open (``take`` stuck at 1 in the target registers' enable, and
``update_go`` stuck at 1 in the enable of the update command copy of reader
1's east group). These cost power only. The mutant that inverted the clock of
the store's save-register gate, listed here before, is not drawn at that seed
on the RTL of commit c0d1aaa. The gate check fails on the same change
(tests/cases/checks/save_gate_clock.patch).

None of these can be answered in sign-off's bench. Their changes reach no
port, the design check fails a bench that reaches inside the design, and the
mutant runs read the design flattened, with the clock gate and macro instances
as its only names. The bound checks catch the same faults in the simulator
instead (tests/cases/checks/), except the two of ``--seed 2``, whose gates
have no enable condition in the specification to check. The design is not
changed for any of them.

Equivalence
-----------

``make equivalence`` proves a netlist equal to the RTL, with the scan ports
taken off and scan held off (tools/README.rst names the prover). The proof
starts with both reset pins held low for four ticks of both clocks, and takes
every x of the RTL as a free value that the netlist must match whatever it
holds. At commit b1556ba it proved the synthesized netlist, and it failed a
copy of that netlist in which one ``NOR2`` of ``u_align0`` was made an ``OR2``
(difference on ``eq_sample[10]``). The log excerpts in tools/logs/ have the lines.

Earlier the proof took the RTL's x as don't-care, because the reference that
synthesis writes from the RTL names an ``x Const``, and in one log an ``x
Index``. The 21 x constants of the reference are the defaults of the parallel
multiplexers that elaboration writes for a register assigned in an ``if`` and
``else if`` chain without a final ``else``, for example the access engine's
captured access, the ``CTRL`` fields, the bank select and the set buffer. Each
multiplexer is selected only when one of its conditions holds, and otherwise
the hold multiplexer behind it keeps the register's value, so no x can reach a
register or a port. The ``x Index`` came from an RTL at ``TAPS`` = 8 that was
never committed. No committed RTL gives it (checked at commits 36e4df6,
41fb6cf and 97908ca, at ``TAPS`` 8 and 9). Where the interface defines a value
that the RTL could leave open, the RTL gives it: an unmapped address reads 0.

The testbench backs this at the ports. From the first reset edge on, it
compares every output with the model's in four states (``!==``), so an
unknown value on any output fails the run. On a copy of the RTL whose unmapped
addresses read x (tests/cases/equivalence/unmapped_read_x.patch, ``make sim
SIM_PATCH=...``) the runs limits, random 1 and random 2 fail with ``mismatch
reg_rdata dut xxxxxxxx model 00000000``. The proof was not run on that copy.

Release 1.1
-----------

Release 1.1 adds ``SAT`` as an ECO (doc/eco.rst). Its bench and model change,
first kept as a patch beside the ECO, is now in tb/ and model/, and its RTL
change in rtl/. The model sets a bit one edge after an update leaves a
coefficient that the update moved at +2047 or -2048, whether the step was
clamped, landed exactly or was zero. The bits are sticky, any ``SAT`` write
clears them with a set at the write's edge winning, and a core reset clears
them. The twelve runs stay as they are, and the cases went into three of them:

* ``limits`` reads ``SAT`` after reset and after a write of ones, writes limit
  values into taps and targets with adaptation off, clamps taps at -2048 and
  +2047 and ``g1`` at each limit, clears by writing 3 and 0, and sweeps a
  ``SAT`` write across the edge of the last set (reads 0, 0, 1, 1, 1). It
  holds every tap and target alone at each limit with a zero step, loads a set
  of limit values, and then, with both adaptations on and updates every cycle,
  writes a limit value into a tap, into ``TARGET1`` and by a store write to
  the live index, each executed at an update's edge, after which ``SAT`` must
  read 0 (R21).
* ``resets`` sets both bits with zero-step limits in mid-traffic, then raises
  a ``SAT`` read during a core reset of 30 cycles, still pending when the
  reset ends, which must read 0.
* ``random`` reads and writes 0x06 among its addresses. Its unmapped address
  0x06 became 0x17. After its random traffic it walks the taps and then one
  target to a limit by adaptation alone (see below).

The figures below come from sign-off's function checks, first on the patched
copy at commit a06fa94 (``--only design,bench,faults,coverage,mutants``),
where the whole sign-off of release 1.1 in run r10 gave the same, and then on
tb/, model/ and rtl/ with the walks of the random runs (``signoff run
signoff/hyades_eq.toml --only design,bench,coverage,mutants,faults``):

=====================  ==============================  ==============================
Check                  Patched copy, a06fa94           With the walks
=====================  ==============================  ==============================
bench, twelve runs     pass, about 2 s in Verilator    pass, 1.9 s in Verilator
bench figures          not listed                      6, 9 and 3 cycles, 4.00
                                                       samples a cycle
coverage               99.6% of lines (545 of 547),    the same
                       99.5% of branches (211 of 212)
mutants                27 of 30, 20 of 20 in control   the same, with the same three
                                                       survivors
faults                 2 of 2 of the change caught by  9 of 9 caught, the two of the
                       ``limits``                      change by ``limits``
=====================  ==============================  ==============================

The two faults of the change, first planted in the ECO's patched copy, are
``sat_flag_set_by_write`` (a port write into a tap counts as an update, so a
written limit sets ``TAP_SAT``) and ``sat_write_over_set`` (a ``SAT`` write
clears a bit set at its own edge), now in tests/cases/faults/ against rtl/.
The three survivors are those of release 1.0. A survivor of the new logic,
reader 0's limit compare stuck at 0, was found in an earlier draw of the bench
and is now caught by the case that holds each coefficient alone at a limit.
The first form of the RTL change set ``SAT`` on a port write at an update's
edge, and ``limits`` failed on it at core cycle 22934 (R21).

Random traffic alone never reads ``SAT`` at 1 at seeds 1 and 2, because
adaptation pulls taps near a limit back inward. Each random run therefore
ends with two walks on zero samples, which count as positive, so every tap
moves the same way. In the first, equal targets of 300 to 1799 in size fix
the error's sign, and the taps walk to +2047 for negative targets and to
-2048 for positive ones. In the second, one target starts within 64 of -2048
and the other near its negative, and the lower one walks to -2048. The seed
draws the direction of the taps, the target that falls, the start values and
a step of 16 to 63. During each walk 30 random operations run: ``SAT`` reads,
``SAT`` writes of random data, reads of random addresses, and writes of
``CTRL`` (with the walk's enables), ``OFFSET``, a tap and ``STORE_DATA``.
Every read is compared with the model, and the run fails unless some ``SAT``
read returns ``TAP_SAT`` and some returns ``TARGET_SAT``. The runs printed
these counts, the same in sign-off's bench and in the simulator, run as
``make sim`` runs it:

==============  ==============================  =========  ============  ===============
Run             Walks                           SAT reads  ``TAP_SAT``   ``TARGET_SAT``
==============  ==============================  =========  ============  ===============
random 1        taps and ``g2`` to -2048        24         19            9
random 2        taps and ``g1`` to -2048        26         6             10
==============  ==============================  =========  ============  ===============

Over seeds 1 to 40 in the simulator every random run passed, with the taps
walking to +2047 in 19 runs and to -2048 in 21. On copies of the RTL whose
``TAP_SAT`` never sets, or whose ``SAT`` reads 0, both random runs fail with
``mismatch reg_rdata dut 00000000 model 00000001``, where the bench without
the walks passed them. A bench whose walks take a zero step fails on the end
count (``no SAT read returned TAP_SAT``), and one whose target walk alone
takes a zero step fails with ``no SAT read returned TARGET_SAT``.

That a reset clears the bits at its first edge is not seen at the ports; the
bench shows only that a read taken at the first edge after the reset returns
0.

At commit 8416a85, ``make eco-equivalence`` proved the ECO's final netlist
equal to the patched RTL, and ``make eco-equivalence-selftest`` required the
release's final netlist to fail the same proof, which it did. From release
1.2 the change is in the sources, so ``make test`` and ``make signoff`` check
it as they check the rest of the design, and run r11 proved release 1.2's
final netlist equal to the folded RTL (``make equivalence``). Run r12 proved
release 1.3's final netlist equal to the same RTL.

Spare cells
-----------

From release 1.5 the layout carries modules of spare cells (*Spare cells and
metal-only ECOs* in the specification). ``make check-spares-placed`` checks
them on the placed layout, and ``make check-spares`` on the final layout,
which it also compares with the placed one. Both run scripts/check_spares.tcl
with the ``SPARE_*`` settings of flow/config.mk and print each figure with its
target. CI runs the first, and ``make check-own`` the second.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Part
     - What it checks
   * - Share
     - The spares, ties included, are at least ``SPARE_MIN_SHARE`` percent of
       the cells. Every instance counts as a cell except macros, taps, fillers
       and decaps.
   * - Modules
     - Every module ``spare_NN`` holds each slot of ``SPARE_CELLS`` with its
       master and a tie ``spare_NN_tie`` of ``SPARE_TIE_CELL``, no spare has
       another name, and every spare is fixed.
   * - Reach
     - Every flop other than the spares has a module within ``SPARE_REACH``
       um (Manhattan), measured to the mean of the module's cell centres,
       tie included. The farthest flop is printed.
   * - Units
     - Each unit of ``SPARE_UNITS`` serves at least its share of the modules
       by cell count, spares left out of the count. A module serves the unit
       that owns most flops within ``SPARE_UNIT_RADIUS`` um of it, the first
       in name order on equal counts. A listed unit is the first entry of
       ``SPARE_UNITS`` whose expression matches an instance's name, and any
       other unit is the first level of the name.
   * - Ties
     - Each tie drives at most ``SPARE_TIE_FANOUT`` inputs, all of its own
       module and within ``SPARE_TIE_REACH`` um of it, cell centre to cell
       centre.
   * - Spare pins
     - Every input of a spare gate, and the register's data input, is on a
       tie net. The register's scan input and enable must be connected (the
       chains take them), and its clock must reach a port of
       ``SPARE_CLOCKS`` through buffers, inverters and clock gates. No spare
       gate's output drives a load, and the register drives only the next
       scan input of its chain or the chain's output buffer, through the
       link's hold buffers.
   * - Untouched
     - Against the placed layout, no spare is added or removed, each keeps
       its master, place, orientation and status, and each tie drives the
       same pins.

Flops are told by their master's name (``DFF``, ``SDF``, ``ASYNC_DFF``), so
clock gates and latches are not counted as flops. The figures of the final
layout are counted after the clock tree and the repairs, whose buffers are
top-level cells, so a listed unit's share of the cells is a little smaller
there than at placement.

After a metal-only ECO you name the spares that it used in
``SPARE_ECO_USED``, ties included, for example ``make check-spares
SPARE_DEF=FILE SPARE_ECO_USED="spare_07_nand spare_07_tie"``. The pins of a
listed spare may then leave the tie and drive loads, and a listed tie may
drive inputs of the design at any distance. Its fan-out, the register's clock
and the untouched rule still apply, with the listed spares' pins left out of
the tie comparison. An input that is missing or unreadable, a setting that
cannot be read, or a layout without spares or flops stops the check with exit
2, and a missed target gives exit 1.

``make check-spares-selftest`` writes a small block of four modules and its
edited copies (tests/cases/spares/README.rst) and runs the check on each.
The test passes only if each case gives its exit status and the line of its
own reason:

======================  ======================================================
Case                    Must give
======================  ======================================================
intact block            a pass, alone and against itself
module without a slot   ``module spare_01: no ao21``
threshold swap          ``spare_02_nand: master NAND2x1_ASAP7_75t_R``, against
                        the intact block
moved spare             ``spare_02_buf: moved by 0.216, 0.000 um``
added spare             ``spares added 1``, against a reference without it
removed spare           ``spares kept 43 of 44``
spare no longer fixed   ``spare_03_oa21: status PLACED, was FIXED``
flop beyond reach       ``u_fir.far_reg 64.4 um from spare_03``
unit below its share    ``register_port modules 1 of 4`` against 37.3% of
                        the cells
tie over its fan-out    ``tie spare_00_tie: 44 inputs, over the fan-out of 24``
tie input too far       ``tie spare_00_tie: 2 inputs beyond 10 um``
input on a design net   ``spare_00_nand/A on functional net u_fir.n1``
clock off the tree      ``spare_03_reg/CLK from u_fir.logic_0``
too few spares          ``spare share 44 of 245, 17.96%`` against 20%
register in a chain     a pass
register driving logic  ``spare_01_reg/QN drives 1 loads on spare_01_out``
used spare, unlisted    ``spare_00_inv0/Y drives 1 loads on u_fir.eco``
the same, listed        a pass
refused inputs          exit 2 for a layout without spares, a missing layout
                        and a missing reference
======================  ======================================================

Release 1.6
-----------

Release 1.6 adds ``ERR_COUNT`` and the ``ID`` revision as a metal-only ECO,
so its bench and model change is a patch beside the ECO
(``eco/err_count/bench.patch``), applied to the patched copy with the RTL
patch, and tb/ and model/ stay release 1.5's. The model counts a block into
``ERR_SUM`` when ``TAP_ADAPT``, ``TARGET_ADAPT`` or ``ERR_COUNT`` is set in
its cycle ``E+6``, keeps ``CTRL`` bit 4, which a core reset clears, and
gives ``ID`` with ``REVISION`` 1. The design's list holds sign-off's 12
runs already, so the checks went into existing runs (runs/r15-release-1.6.rst
lists them):

* ``converge`` replays the same channel data from the same set six times.
  ``ERR_COUNT`` alone, with nonzero steps, must give the ``ERR_SUM`` of
  adaptation with zero steps and leave taps, targets and ``SAT`` as they
  were. A ``CTRL`` write from adaptation to ``ERR_COUNT``, and one the other
  way, must each give that same ``ERR_SUM``, so the block at the write is
  counted once by the ``E+6`` rule. Adaptation with and without
  ``ERR_COUNT`` must give the same ``ERR_SUM``, set and ``SAT``.
* ``resets`` raises a ``CTRL`` read during a core reset alone in
  mid-traffic with ``ERR_COUNT`` set, which is taken at the first edge after
  the reset and must read 0, with ``ERR_SUM`` staying 0 after it. After a
  register-side reset alone, a ``CTRL`` read raised in the first cycle after
  it must read ``ERR_COUNT`` and ``PHASE``, and ``ERR_SUM`` keeps counting.
* ``limits`` reads ``CTRL`` back with bit 4 in several combinations, and
  every run checks ``ID`` at start-up.
* The long run ``+test=err_count_saturation`` (``make eco-sim-long``) counts
  with ``ERR_COUNT`` alone and steps of 63 until ``ERR_SUM`` saturates.

``eco/err_count/bench_changes.txt`` gives every line of the locked bench
and model that the patch changes or removes, with its reason. A plusarg,
``+revision=0``, gives the bench and model release 1.5's ``ID``, so that
``make eco-bench-selftest`` can run the new checks on release 1.5's RTL,
where each listed run must fail. The figures below are sign-off's in run r15,
on the patched copy for release 1.6 and on rtl/, tb/ and model/ for release
1.5:

==========================  ================================  ================================
Check                       Release 1.6, patched copy         Release 1.5
==========================  ================================  ================================
bench, twelve runs          pass, 6, 9 and 3 cycles, 4.00     pass, the same figures
                            samples a cycle
coverage                    99.643% of lines (558 of 560),    99.64% of lines (553 of 555),
                            99.091% of branches (218 of 220)  99.078% of branches (215 of 217)
mutants                     27 of 30, 19 of 20 in control     27 of 30, 19 of 20 in control
faults                      6 of 6 of the change              9 of 9
equiv                       4,737 of 4,737 next states        4,737 of 4,737
rtl                         4,724 of 4,737 proved, 13 to      4,725 of 4,737, 12 to random runs
                            random runs
==========================  ================================  ================================

The six faults of the change are ``ERR_COUNT`` not cleared by a core reset
(caught by ``resets``), the error stage's gate left closed so that stale
magnitudes are counted (``converge``), ``ERR_COUNT`` letting the taps
update (``converge``), ``ID`` without the revision (``workload``), ``CTRL``
reading bit 4 as zero (``resets``) and ``ERR_COUNT`` taking bit 4 of every
write (``converge``). Release 1.5's nine faults patch rtl/, which the
patched copy does not read, so they stay with release 1.5's sign-off, which
``make signoff`` runs first. The patched copy's surviving mutants are its
own draw's; the one in the change's logic holds the error stage's gate
enable at 1, which no output shows.

Release 1.6's ``rtl`` check leaves one more detector-side point to random
runs than release 1.5's (``u_fir.g_tree[3].middle_negatives[3]``), in logic
that the ECO does not touch, and its ``equiv`` decides every point. The
project's own proofs give the ECO's netlist and the release's synthesis with
the patch both EQUIVALENT to the patched RTL, and release 1.5's netlist and
synthesis NOT-EQUIVALENT to it at ``reg_rdata[4]``.

Release 1.7
-----------

Release 1.7 folds release 1.6's change into the sources: rtl/ holds
``eco/err_count/rtl.patch`` and tb/ and model/ hold ``bench.patch``,
unchanged, so the locked bench and model are release 1.6's patched ones and
release 1.6's checks above run on the main line. ``make release-fold-check``
builds release 1.6's patched copy at commit c0c6883 and passes only while
rtl/, tb/ and model/ equal it file for file. Release 1.6's six faults are
copied to tests/cases/faults/ with main-line paths and join release 1.5's
nine in sign-off's ``faults`` check. The two bound-check faults of the error
stage (tests/cases/checks/) were rebased on the folded gate enable, which
now holds ``ERR_COUNT``; ``make sim-checks-selftest`` fails each of them
with its own check.

These figures are sign-off's in run r16 (commit 7be9434), on rtl/, tb/ and
model/:

==========================  ================================================
Check                       Release 1.7, run r16
==========================  ================================================
bench, twelve runs          pass, 6, 9 and 3 cycles, 4.00 samples a cycle
coverage                    99.643% of lines (558 of 560), 99.091% of
                            branches (218 of 220)
mutants                     27 of 30, 19 of 20 in control
faults                      15 of 15 (nine of release 1.5, six of 1.6)
gatesim                     the synthesized and final netlists pass every
                            run from three random starts and all ones
equiv                       4,737 of 4,737 next states, 78 outputs
rtl                         4,706 of 4,737 proved, 31 to 64 random runs of
                            20,000 cycles with no difference
==========================  ================================================

The figures of bench, coverage and mutants equal the patched copy's in run
r15. The uncovered lines are ``rtl/eq_adapt.sv`` 183 and 184, as in the
patched copy, and the uncovered branches those lines' ``if`` and the
aligner's select for delays over 32. The survivors are 3, 18 and 27 of all
modules and 100 in control logic, as in the function checks of the folded
sources before the layout:

* 3 holds off the core reset of ``u_adapt.block_magnitude``, and 27
  inverts a bit of the reset value of ``u_viterbi.y_line``. By the RTL,
  each register is loaded again before any output reads it, so neither
  shows at an output.
* 18 holds the error stage's gate enable at 1 with adaptation and
  ``ERR_COUNT`` off. The stage's registers then load every cycle, but
  ``ERR_SUM`` adds a block only when it is marked, so no output shows it;
  only the power does. It is the fault
  tests/cases/checks/error_gate_open.patch, which the bound gate check
  fails in the simulator. Sign-off's mutant figure does not count the
  project's bound checks.
* 100, the bank compare of the store stuck at 1 for bank 1, is release
  1.4's control survivor, which the store's bank check of the project's own
  kills (*Store macro clocks*).

``rtl`` leaves 31 next states to random runs against 13 in release 1.6:
13 ``u_fir.g_tree[*].middle_negatives`` bits and 18 detector registers of ``forward_c1``, ``forward_w3``,
``backward_c1`` and ``backward_c3`` (``points.txt`` of the run). The
detector's new synthesis restructured those cones; ``equiv`` decides every
point against that synthesis, and the random runs found no difference.

Known gaps
----------

* The bound checks run in the simulator only (``make sim``), so sign-off's
  bench, coverage and mutant checks do not count them.
* The enables of the two gates that the ``--seed 2`` survivors hold open are
  not checked, since the specification gives no condition for them.
* ``TAPS`` other than 9 is tested only on edited copies in the simulator
  (6, 7 and 8 pass), since sign-off builds the design at its default.
* The spare check measures a tie's reach between cell centres, not pin
  centres, and cannot see the do-not-touch marks of the spare gates and tie
  nets, which the DEF does not carry.
* Release 1.6's checks of ``ERR_COUNT`` compare with the model every cycle,
  and on release 1.5's RTL and on each fault the model's comparison fails
  first, so the bench's replay comparisons would matter only if the model
  shared a fault. The replay needs exactly five core cycles a register
  cycle, so ``converge`` is not among the runs repeated at 0.802 ns.
* The hold-off that a ``CTRL`` write with ``ERR_COUNT`` starts is checked
  through the model's comparison and the replay, not by a read of
  ``STATUS``.
