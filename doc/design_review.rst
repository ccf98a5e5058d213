Hyades-EQ design review
=======================

The plan was reviewed before design work against the requirements, by
working concrete cases through it: ordinary operation, limits and mode
changes, and the budgets. The table keeps each fault that was shown with a
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. Bench runs are named by their ``+test=``
argument (tb/tb_hyades_eq.sv). Sign-off's ``faults`` check plants each
listed fault (tests/cases/faults/) in a copy of the project and requires the named
bench run to fail. Runs of the layout are recorded in runs/.

R68 onward come from a review of the plan of release 1.7 (release 1.6's
change folded into the sources, hold repaired once after the last move of
the clock heads, and every spare free again), worked against the plan, the
flow's scripts and the fold before the layout work. Release 1.5's layout
and the folded sources on the old flow (builds b23 and b24 of run record
r16) were read from their logs and databases. No layout or sign-off was run
for the review.

R62 onward come from a review of the plan of release 1.6 (``ERR_COUNT``
and the ``ID`` revision as a metal-only ECO on release 1.5's spares), worked
against the requirements, the patched RTL, the hand patch and its bindings,
the method, the rehearsal's record (run r14), and the first ECO layout of the
plan on release 1.5. That layout was timed read-only at SS and FF on the
flow's extraction at 800 ps, and the patched copy's bench was run on the
patched RTL. The ECO's sign-off was not run, so no figure below is
sign-off's.

R49 onward come from a review of the spare cell plan of release 1.5, worked
against the requirements, the floorplan and clock tree of release 1.4, and
release 1.4's layout and sign-off (run r13). The plan's placement script was
run on release 1.4's global placement (53 modules, every register within
23.3 um of one), and what-if timing on the final layout placed spare cells
at those modules with placement estimates. The faults are fixed in the plan
before the work, and release 1.5's run r14 covers them.

R44 onward come from a review of the power recovery plan of release 1.4,
worked against the requirements, the floorplan, the locked bench and the
RTL and flow of the first attempts (run record r13). The plan then hung
each macro's gate in the store's subtree like a register and balanced the
store's root on its registers alone.

R36 to R43 come from a review of the timing plan of release 1.3, the
1.25 GHz grade, worked on the grade's baseline at 800 ps (run record r12)
and on release 1.2's layout (run r11) before the work. The plan then took
the tap loop's figure from a bit to itself, and kept the baseline's figures,
whose repair had chased a path of the flow's own constraints.

R28 to R35 come from a review of the release 1.2 clock plan and of the fold
of release 1.1's change into the sources, worked against the release 1.1
layout (run r10) before the work. The plan then put each macro on the store
leaf that clocked most of its data registers, moved each clock gate up its
unit's subtree only, and balanced the roots by their mean arrival at SS.

R21 to R27 come from a review of the release 1.1 change (the ``SAT`` register
and the ECO method) against the requirements before the work.

R15 to R20 come from a review of the floorplan, clock tree and hold margin
that the closure work after run r07 added to the plan, worked on the layout of
release 1.0 (run r09).

R11 to R14 come from a second reading of the plan against the requirements,
after the first full sign-off. Each case was run as a directed bench test on
the design as it then stood. R11 and R13 failed there and were fixed in the
RTL. R12 and R14 held for the plan but not for the design, whose specification
already had the rule, and their tests were added.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The update was ``c <- c + mu sign(e) sign(x)``. With ``x > 0`` and the
       output above its target (``e > 0``), equal sign bits raised the tap,
       which raised the output and the error again, so every tap ran to
       saturation within about 128 updates.
     - serious
     - ``c <- sat_12(c - mu_c sign(e) sign(x))``: equal sign bits select
       ``c - mu_c``. The target rule keeps its plus sign.
     - bench ``converge`` (adapts from a detuned set on a partial-response
       channel, error falls and taps settle, against the model), ``workload``;
       sign-off fault ``update_sign``, which plants the inverted update and
       fails ``workload``
   * - R2
     - The store control and adaptation registers sit behind clock gates that
       are closed during reset, so from a random start they kept "set live",
       the old index and ``hz_ready`` through reset, and the first switch
       wrote a random set over the store. An error pipeline gated with the
       update enable would hold stale errors through a hold-off.
     - serious
     - Every gate's enable includes the synchronized reset. The error stage
       runs whenever adaptation is on, and the hold-off acts on the update
       enables only.
     - bench ``resets`` (first switch after reset writes nothing back),
       gate-level runs from random and all-ones starts in sign-off, the
       four-state reset simulation
   * - R3
     - A core reset just after the core raised the acknowledge cleared the
       read data while the register side's synchronizer already held the
       acknowledge, so firmware received ``reg_ack`` with zero data. A short
       register-side reset while the core still held the acknowledge let the
       next request see the old acknowledge and complete before the core ran
       it.
     - serious
     - The core captures the access when it takes it and holds its
       acknowledge and read data until the request falls, through a core
       reset. The register front end leaves reset waiting until its
       synchronized acknowledge reads low before it takes a request.
     - bench ``resets`` (each reset alone in mid-handshake, read and write,
       and an access in the first cycle after each reset ends); sign-off
       fault ``ack_cleared_by_reset``, which fails ``resets``
   * - R4
     - The backward pass cannot start before the look-ahead exists and then
       needs several add-compare-select steps in series. A realistic step
       with 12-bit metrics takes 300 to 400 ps at SS, so two detector stages
       needed about 3,000 ps against about 1,500.
     - serious
     - Four detector stages of two steps each after the branch-metric stage,
       with 6-bit clipped branch metrics and exact 9-bit path metrics that
       need no normalization. Decisions are registered at ``E+6``, the error
       sign at ``E+7`` and the taps at ``E+9``, within the limit of 10.
     - placed timing of the detector at SS (runs/), bench ``latency``
       (``adapt_latency_cycles``)
   * - R5
     - Sums that grow from slice to slice along the row need about 16
       full-adder levels and 90 um of wire per stage, about 1,100 ps.
     - moderate
     - One carry-save tree a phase, reduced locally in each tap slice, with
       its root at the east end.
     - placed timing of the array at SS (runs/)
   * - R6
     - The add-compare-select units alone exceed the plan's first detector
       estimate, and the array and tap slices its first array estimate.
     - moderate
     - Per-unit estimates corrected, the east strip made twice the west one,
       and the detector's area levers named ahead of ``TAPS``.
     - first synthesis count by unit, with ``TAPS`` set from it (runs/)
   * - R7
     - After reset the old index reads 0, so a first switch to head 0, zone 0
       took the never-loaded write-back register, ran the filter from zero
       taps, and the next switch wrote that set over stored set 0.
     - moderate
     - The bypass and the write-back apply only while a set is live.
     - bench ``store`` (switch to index 0 first after reset); sign-off fault
       ``bypass_without_live``, which fails ``store``
   * - R8
     - The error picked its phase at the error stage but the tap slices picked
       their sample signs later, so a write of the phase field paired one
       phase's error with another phase's samples for an update or two.
     - minor
     - The phase travels with the error from the decision stage, and a write
       of ``CTRL`` starts a hold-off.
     - bench ``limits`` (phase change mid-run, against the model)
   * - R9
     - The scan flop at SS has 75 to 81 ps from clock to output plus 24 ps of
       setup, and repeated wire costs about 0.7 ps/um on average layers.
     - minor
     - 755 ps of logic a stage and 0.7 ps/um in the budgets.
     - placed timing at SS (runs/)
   * - R10
     - Every target holds at SS, 0.63 V, 100 C, so 3% is 18.9 mV, while
       sign-off computes drop at the typical corner unless told.
     - minor
     - The limit applies at SS, and the sign-off limits set the power corner
       to SS.
     - sign-off ``ir`` at SS
   * - R11
     - A port store write of new values to the live set's index was
       acknowledged, but the next switch wrote the unchanged live registers
       back over it, and a switch to the same index staged the old live values
       from the write-back register. No adaptation had run, yet the written
       set was lost without an error.
     - serious
     - A store write to the live index while a set is live also loads the set
       buffer into the live registers at the same edge, and is a hold-off
       event. Write-back and the same-index bypass then carry the written set.
     - bench ``store_live`` (write to the live set with adaptation off and on,
       switches away, back and to the same index, and a switch accepted one
       edge before, at and after the write); sign-off fault
       ``store_live_not_taken``, which fails ``store`` and ``store_live``
   * - R12
     - In the plan, turning adaptation on was no hold-off event. The error
       stage, clocked only while adaptation is on, kept the old set's error
       through a pause in which the drive switched sets, and the first updates
       after adaptation came back on would apply it to the new set.
     - moderate
     - Every write of ``CTRL`` is an event, the one that turns adaptation on
       included, and the error stage takes a new error at the edge after
       adaptation comes on, 17 edges before the first update.
     - bench ``restart`` (pause, switch and restart in four rounds, with the
       output checked unchanged to ``L+21``); sign-off fault
       ``ctrl_not_event``, which fails ``restart`` and nine other runs
   * - R13
     - An access engine that starts on the request's edge loses a request
       that rises during a core reset, and one whose acknowledge is reset
       repeats an executed write. The design started on the level, but a
       ``STORE_CMD`` write acknowledged one edge after its macro write, so a
       core reset whose first edge fell there made the engine take the write
       again after the reset, with the cleared set buffer.
     - serious
     - The engine starts on the level (core out of reset, engine idle,
       synchronized request high, acknowledge low), acknowledges every access
       at the edge that executes it, and keeps the acknowledge and read data
       through a core reset.
     - bench ``store_reset`` (store write and read with the first reset edge
       swept from ``L-3`` to ``L+3``), ``resets``; sign-off fault
       ``store_ack_late``, which fails ``store_reset``
   * - R14
     - ``rst_core_n`` reaches the core through a two-flop synchronizer, so a
       switch sent in the first cycles after the pin rises is ignored, and the
       plan gave no count from the pin after which a switch is always taken.
     - minor
     - ``hz_ready`` rises at the first edge after the reset with no set
       loaded, and the specification gives the count from the pin: a switch
       in the third cycle after the pin's rise is accepted when the first
       edge samples it, and always from the fourth.
     - bench ``reset_switch`` (a switch in the third cycle after the pin rises
       is accepted, one in the second is ignored)
   * - R15
     - The plan hangs the detector's registers on one branch of the tree, but
       the tree builder copies the branch's buffer into six drivers of 246 to
       363 registers, each fed from another leaf, which meet only 102 ps into
       the tree at SS. The worst path inside the detector, ``metrics[745]`` to
       ``backward_c1[6]``, crosses two copies with 43.9 ps of adverse skew
       after pessimism removal (+77.2 ps of slack).
     - moderate
     - Not fixed in release 1.0 or 1.1. Neither a bar on gate copies nor a
       dont_touch on the buffer stopped the copying. Fixed in release 1.2:
       the detector has a root of its own, placed by script and kept, and
       the tree builder is given only the root nets to build on, so every
       detector register shares the tree down to that root. The project's
       detector check times every pair of detector registers joined by a
       setup path and fails above 20 ps.
     - closed in run r11: worst adverse skew 18.2 ps at SS over 20,905 pairs
       (``make check-detector-skew``), against 45.0 ps on release 1.1's
       layout
   * - R16
     - The ECO counted hold before setup repair and skipped hold repair on
       that count, so a path that setup repair shortened below the hold
       margin would pass unrepaired.
     - moderate
     - The ECO counts hold again after setup repair.
     - flow/eco.tcl; the release layout gives the same database as before
   * - R17
     - The ECO raised an error only on router violations, so an endpoint that
       repair left under its margin went on to the final stage.
     - moderate
     - The ECO fails if any endpoint stays under the setup or hold margin
       after its last extraction.
     - flow/eco.tcl, seen to fail with a setup margin of 300 ps
   * - R18
     - The ECO's hold margin of 5 ps was argued from the worst slacks of the
       flow and sign-off, 0.2 ps apart, but per endpoint sign-off's
       parasitics read hold at FF up to 6.5 ps worse (a store macro's
       ``wd_in[42]``, 37.0 against 30.5 ps) and 4.3 ps worse at a register.
     - moderate
     - The margin is 8 ps, derived in the specification's sizes and margins
       section from the per-endpoint difference.
     - flow/config.mk; release layout unchanged by the ECO at 8 ps
   * - R19
     - The macro clock hook-up walks into the detector's branch, so four
       macros hang on detector drivers, not on the leaves of the store's
       registers (``g_bank[2].g_slice[1]``, ``g_bank[2].g_slice[3]``,
       ``g_bank[3].g_slice[1]``, ``g_bank[3].g_slice[3]``).
     - minor
     - Not fixed in release 1.0 or 1.1, because the timing holds: hold at FF
       into those macros is 27.2 to 36.4 ps and setup at SS at least
       253.5 ps. Fixed in release 1.2: the macros are sinks of the store's
       root, beside the store's ungated registers that exchange data with
       every macro, and the macro clock check fails a macro whose clock
       clocks another unit's registers, none of its own data registers, or
       passes a clock gate.
     - closed in run r11: ``make check-macro-clock`` passes all 16 macros,
       and fails all 16 on release 1.1's layout
   * - R20
     - The outline section derived the core from the synthesized area, while
       the floorplan keeps the outline of the RTL freeze. The two agree only
       while the cell area stays between 3,956 and 4,552 um2, and ``TAPS`` 7
       would start at about 50.8%.
     - minor
     - The outline section now states that the outline is fixed and gives
       the band, outside which the floorplan check fails.
     - floorplan check in ``make test``
   * - R21
     - With updates running every cycle, a write of ``TAP0_0`` = 0x7FF
       executes at *L* = ``C+3``, and the update whose command was registered
       at ``C+1`` also takes effect at *L* (the collision table loses it on the
       written register only). The patched RTL notes that update edge and at
       ``L+1`` finds the written tap at the limit, so ``TAP_SAT`` reads 1 from
       ``L+1``. The next update, at ``L+18``, lowered the tap to 0x7FB, and
       the bit stayed set. A write of ``TARGET1`` = 0x800 sets ``TARGET_SAT``
       the same way, and a store write to the live index whose set buffer
       holds a limit value sets ``TAP_SAT`` through the live registers' take,
       17 edges before any update. The specification says that none of these
       sets a bit. All three were run in the simulator on the patched copy
       with a directed probe that is not kept.
     - moderate
     - Fixed in eco/sat_status/rtl.patch before the layout run. The control unit
       also registers the tap write (tap_written) and the target writes
       (g1_written, g2_written) of each edge, leaves the written register out of
       the compare one edge later, and notes no update edge while a set is taken
       (tap_update && !take). Saturation status in the specification and the SAT
       paragraph of the interface state the rule.
     - bench limits: with adaptation on, port writes of limit values into a tap
       and TARGET1 and a store write of limit values to the live index, each
       executed at an update's edge, must leave SAT at 0; it failed on the first
       form of the patch (core cycle 22934, reg_rdata 1 against the model's 0)
       and passes now; the ECO's planted fault flag_set_by_write
   * - R22
     - The method moves the data inputs of ``u_csr.read_data[0]`` and
       ``[1]`` to their cones from the patched netlist, 130 cells each, which
       rebuild the bit's whole read multiplexer. In the release layout (run
       r09) each bit's old input comes from a gate with no other load
       (``u_csr._1015_`` and ``u_csr._1040_``, AO32), so the sweep of step 1
       removes these and 57 gates behind them, 59 start cells in all. The
       ``placement`` item of ``[frozen]``, which must be kept, fails on any
       removed start cell. ``scripts/eco_cones.py`` reads only the patched
       netlist, whose gates have other names, so its estimate of the cells
       removed cannot count them before the run.
     - moderate
     - Fixed before the layout run. The read data registers take SAT through a
       hand patch in the ECO script that ORs each bit into the old next state,
       gated by the release's read capture enable (u_csr._0098_, checked to feed
       both registers) and a decode of 0x06. The register list names only the
       new registers, so no gate is left without a load.
     - ECO run r10: cells removed 0, frozen placement 0 changes, goals
       cells_removed 0 (at most 0); eco-equivalence proves the ECO's netlist
       equal to the patched RTL
   * - R23
     - Step 3 hangs a new register on the nearest leaf net of its clock's
       tree, and the tree of ``clk_core`` includes the leaves behind the
       clock gates. Between the read data registers and the store and
       adaptation registers that feed the update flags (about x 141, y 70 um
       in the release layout), the nearest registers are on
       ``clknet_leaf_1_u_fir__01023_``, behind the tap gate of reader 1,
       group 1, and on ``clknet_leaf_6_u_store__0267_``, behind the store's
       save gate. A register on the first gets an edge only while that group
       is written, taken or updated. ``tap_updated`` there holds 1 after the
       last update, so a later port write of a limit value to a tap of
       another group sets ``TAP_SAT``, and a ``SAT`` register there misses a
       clear while no update runs. On the second a register gets an edge only
       at a switch.
     - moderate
     - Fixed before the layout run. A leaf counts only if it reaches the clock
       port through buffers and inverters, and the ECO report names each new
       register's leaf.
     - ECO run r10: all seven registers on clknet_leaf_*_clk_core leaves, none
       behind a gate; eco-equivalence (clock gates proved as enables)
   * - R24
     - Step 4 routes every net whose pins changed, and a leaf that gains a
       new register is such a net. For a register beside
       ``u_csr.read_data[0]`` the leaf is ``clknet_leaf_96_clk_core``, which
       has 18 clock pins of the release. Routing that net again moves their
       clock wire and their arrival, which touches the clock tree beyond the
       new registers. The ``clock_tree`` item of ``[frozen]`` compares cells,
       places and sinks, with the new registers excepted, so it still passes.
     - moderate
     - Not fixed as proposed. The ECO removes the wire of every net whose pins
       changed, so that the detailed router takes it from the new guides, and a
       leaf that gains a register is therefore routed again whole. The clock
       check compares the trees instead: at SS the core clock's insertion moved
       from 278.0 / 284.3 / 296.7 ps (min, mean, max) to 278.2 / 284.5 / 296.8
       ps with the skew at 18.7 ps both times, and at FF the skew went from 19.3
       to 19.1 ps. doc/eco.rst states the effect. No table of arrivals per
       register is made.
     - clock check of both layouts in ECO run r10; sign-off slack and clocks
   * - R25
     - *Saturation status* says that the loop gains only the input load of
       one compare gate on each coefficient bit. In the patched copy's
       synthesis (``make eco-synth``) 202 of the 240 coefficient bits (216
       of taps, 24 of targets) feed two gates of the compare and 38 feed one,
       and 44 cells of the compare's cone also sit in the coefficient
       registers' own next-state logic, which the cone method copies. Each of
       the 240 register outputs also gains a branch wire and changes pins, so
       step 4 routes these nets of the loop again.
     - minor
     - Fixed in the specification, which now gives one or two gate inputs on
       each coefficient register's output. The ECO places every new gate that
       reads an existing register beside it, and the cones reuse nets of the
       control unit only (ECO_REUSE). Run r10 measured the cost: the loop's
       worst setup slack at SS went from 161.2 to 149.6 ps by the flow's
       extraction (15.0 ps lost with the gates near the control unit), and the
       take path of a port store write into the taps, whose logic the cone
       copies, from +148.2 to +115.8 ps at sign-off.
     - run r10's slack table (make eco-path-compare, scripts/endpoint_slack.py
       on both sign-off runs); sign-off slack
   * - R26
     - Step 3 reports the new chain lengths but writes no chain file. The scan
       shift simulation reads each chain's order and length from the flow
       variant's ``scan_chains.txt`` and expects the complement at
       ``scan_out`` for an odd length. With the new registers beside their
       fan-in in the release layout, both ``SAT`` bits go into chain 3
       between ``read_data[0]`` and ``read_data[1]`` and the update flags
       into chains 4 and 5 (653 to 655, 654 and 654 flops). The ECO's variant
       has no chain file, and the release's file is one or two flops short on
       those chains, so the run cannot start or fails. The step also picks the
       link that the register "shortens least", while an inserted register can
       only lengthen a link.
     - minor
     - Fixed before the layout run. The ECO writes its variant's
       scan_chains.txt, takes only links of core clock chains, and doc/eco.rst
       says that a register goes where it lengthens a link least.
     - scan shift simulation of the ECO's netlist with chain 3 at 660 flops, and
       its cut-chain self-test, in make eco-check-own
   * - R27
     - The method builds the hand-off views of the newest release only. After
       the ECO, ``make handoff`` writes release 1.1's views, and no variable or
       target is named that still writes release 1.0's, which chip integration
       holds as signed off. The read-back of release 1.1's views is not named
       either.
     - minor
     - Fixed. make handoff and make handoff-check take RELEASE=1.0 for the views
       of release 1.0 (into build/handoff_1.0), and build release 1.1's by
       default. The README and doc/eco.rst name the variable.
     - make handoff and make handoff-check for both releases (ECO run r10)
   * - R28
     - Only 6 of the store's 531 registers are ungated. The store registers
       that exchange data with a macro are mostly staging and write-back
       registers behind the stage and save gates, so the plan's rule (the leaf
       that clocks most of them) would feed the macro from a gated net. The
       stage gate passes only the third edge of a load, so the macro would miss
       the read edge and the staging register would take stale read data, and
       port store reads and writes would get no macro edge at all.
     - serious
     - Fixed before the layout. The macros are sinks of the store's root, whose
       net reaches the pin through buffers only, and the tree builder builds
       their subtree with the store's ungated registers. The macro clock check
       fails a macro behind a clock gate.
     - ``make check-macro-clock`` (run r11); its self-test case with a macro
       behind a gate; sign-off ``gatesim`` and ``equiv``
   * - R29
     - A gate could move only up its unit's subtree, to the unit's root. The
       store's root carries 6 registers and 4 gate pins, while the stage
       gate's subtree is 130 to 150 ps deep, so with the store's mean set to
       the global mean, ``hz_ready`` and ``state`` would sit about 120 ps
       early, past sign-off's 47 ps port window and the 30 ps skew limit.
       Adaptation (86 of 98 registers gated) is the same case.
     - serious
     - Fixed before the layout. A gate may move up to the trunk. The balance
       pads every root first, then moves and pads each gate, in two rounds,
       and balances by each head's own subtree, so the store's ungated
       registers and its gated ones both land on the target. Gates never hang
       on a pad chain, which their load would slow.
     - ``make check-clock`` per register at SS and FF (run r11); sign-off
       port skew
   * - R30
     - With the macros fed from the nearest store leaf, the feeds would run 26
       to 113 um (release 1.1: 3 to 45 um), and the macro clock would trail its
       data registers by about 35 to 45 ps at FF, against 27 to 36 ps of hold
       slack into the macros in release 1.1.
     - moderate
     - Fixed by R28's change: the tree builder builds the macros' own subtree
       below the store root, balanced with the store's registers, and the
       balance times the root with the macros among its sinks.
     - sign-off hold at FF into the macros, and the hold buffers of the
       repair (run r11)
   * - R31
     - After the fold, ``eco-src`` applies release 1.1's patch to sources that
       already hold it, so the patched copy equals rtl/ and the ECO's
       equivalence self-test, run by ``make signoff``, fails. ``make handoff
       RELEASE=1.0`` would write release 1.2's layout as release 1.0's views.
     - moderate
     - Fixed. The ECO's targets need an ``ECO_NAME`` and are left out of
       ``make test`` and ``make signoff``. Earlier releases are built at their
       own commits by ``make release-views``, and ``make release-fold-check``
       compares release 1.1's patched copy with the sources.
     - ``make release-views RELEASE=1.1`` and ``make release-fold-check``
       (run r11)
   * - R32
     - Scan chains are stitched by place, so a link can join registers on two
       roots. Such a link keeps only the trunk's pessimism credit (about 6 ps
       at FF, against 17 ps on the worst shift hold path of release 1.1).
     - moderate
     - The repair's hold margin covers it. The record counts the hold buffers
       against release 1.1's.
     - sign-off shift hold at FF, the scan shift simulation (run r11)
   * - R33
     - Paths between roots lose reconvergence credit (about 18 ps on the
       path from ``decision[0]`` to ``block_magnitude[7]``), and one pair of
       runs cannot decide whether the 40 ps repair margin is still needed,
       since two netlists 0.5% apart ended 52 ps apart without it in run r08.
     - moderate
     - The record gives both runs of the margin trial with the cross-root
       worst paths, and keeps the margin.
     - run r11, margin trial
   * - R34
     - Roots are balanced by their means at SS only, each subtree within the
       tree builder's 30 ps bound. Long trunk branches are wire, which does not
       shrink at FF like the cells of the pads, so the spread at FF and the
       core-wide maximum less minimum are not bounded by the plan.
     - minor
     - The clock check reports every register's arrival and the skew at SS
       and FF, and the detector check times every register pair inside the
       detector.
     - ``make check-clock`` and ``make check-detector-skew`` (run r11)
   * - R35
     - The clock pin (124.19, 0.04) lies under the south macro
       ``g_bank[0].g_slice[1]``, 1.34 um inside its west edge, with no
       channel above it. Without a buffer at the pin, the chip's driver
       would see about 11 fF and the block's insertion delay would depend on
       it.
     - minor
     - Fixed before the layout. An input buffer stands in the channel west of
       the macro, at (121.0, 3.2), and the trunk runs north from it.
     - sign-off clock figures and port skew (run r11)
   * - R36
     - The plan measured the tap update loop from a coefficient bit to
       itself (+137.5 ps at global route). The loop's paths also run from bit
       to bit of one coefficient through the carry, which read +105.4 ps, and
       +30.1 ps at placement, under the repair's 40 ps margin. Release 1.2's
       +137.7 ps was already the bit-to-bit figure, so the loop lost 28 ps at
       800 ps. Nothing checked that the loop takes no skew credit.
     - moderate
     - The path class report finds the loop's registers by their fan-in and
       reports the paths between them, from each to itself and into them. It
       fails when a path between them takes more than 5 ps of skew credit,
       and its self-test fails a two-bit loop clocked 30 ps apart. The stage
       budget gives the loop about 500 ps. A stronger coefficient flop is the
       loop's fallback.
     - ``make path-classes`` at each stage and ``make path-classes-signoff``
       (run r12); ``make path-classes-selftest``
   * - R37
     - The baseline's repair after the tree started at -441.7 ps on the
       flow's own ``scan_en`` paths into chain 7 and ended on them at global
       route, so its cell count and SLVT share describe a repair that chased
       a path neither sign-off mode has. The ``scan_en`` tree took 727 cells
       at global route in the baseline and 1,369 (1,245 SLVT) in the first
       attempt, which timed it into chains 0 to 6 against 800 ps.
     - moderate
     - The plan's figures come from the first attempt, with the chain 7 paths
       timed against ``clk_reg``. The second attempt bounds the free enable's
       setup by the shift mode's 4 ns port budget, with its reason in the
       constraints, and keeps its hold timed.
     - cell count, SLVT share and the ``scan_en`` tree of attempts 1 and 2
       (run r12); sign-off ``slack`` in both modes
   * - R38
     - The block magnitude's fallback took the eight levels from the target
       registers beside the decisions. Registered there, they would hold the
       targets of the cycle before the error's, so with ``TARGET_ADAPT`` set,
       every error, ``update_sign``, ``block_magnitude`` and ``ERR_SUM`` would
       use a target one step stale, and ``converge``, ``workload`` and
       ``restart`` would fail against the model.
     - moderate
     - The fallback now loads the levels from the targets' next values
       (take, write or step). It was not needed.
     - bench ``converge``, ``workload`` and ``restart`` would cover it;
       not built (no class missed)
   * - R39
     - The add-compare-select fallback was not sized. Registered pair sums
       for all seven two-step pairs cost 784 flops (44% more than the
       detector's 1,776) and about 420 um2, past the 355 um2 left in the
       outline's utilization band, and add about 800 sinks to the detector's
       root, whose adverse skew was 18.5 ps against 20.
     - moderate
     - The fallback is limited to the pairs that the report shows short, at
       most the two into ``forward_c3`` and ``backward_c1`` (224 flops), with
       the floorplan and detector skew checks. It was not needed.
     - ``make check-floorplan`` and ``make check-detector-skew`` would cover
       it; not built (no class missed)
   * - R40
     - The class table left out worse paths: the branch-metric stage (-2.6 ps
       at placement), the coefficient registers into ``middle`` (+2.9 ps at
       placement), ``hz_switch`` into the index clock gate (+71.7 ps at
       global route), and the paths into the tap loop from ``mu_tap``. The
       FIR final add (-34.7 ps) and the decision (-28.0 ps), both short at
       placement, had no fallback.
     - moderate
     - The specification gives these paths. The path class report gives the
       worst path into each unit, at the ports and into the tap loop from
       anywhere. The final add and the decision keep the repair's margin as
       their fix, since both met at global route with more than 60 ps.
     - ``make path-classes`` at each stage (run r12)
   * - R41
     - The plan quoted the SLVT share after the tree (15.0%), but the repair
       at global route adds more: the baseline had 17.7% there, and release
       1.2 gained 4.5 points in that repair.
     - minor
     - The SLVT share is given at each stage and at the final netlist, and
       the plan warns above 23% after the tree.
     - ``check_slvt`` on each stage's netlist (run r12)
   * - R42
     - At 0.800 ns the bench's register clock edges fall 201 ps after a core
       edge on every cycle, since four register periods are exactly five
       core periods, so the handshake and reset cases (R3, R13) run at one
       phase only. At 0.942 ns the phase took 471 values.
     - minor
     - ``make sim`` also runs ``resets``, ``store_reset``, ``restart`` and
       ``reset_switch`` at 0.802 ns, where the phase steps through 401
       values.
     - ``make sim`` (16 runs)
   * - R43
     - The power, IR and integration figures of the specification and the
       integration notes were release 1.2's at 941 ps. The cells' power at
       SS by default activity read 147 mW at the grade's global route
       against 115 mW for release 1.2.
     - minor
     - The integration notes and the record take power, drop, mean arrival
       and port timing from the release 1.3 sign-off.
     - sign-off ``power``, ``ir`` and ``clocks`` (run r12)
   * - R44
     - A macro's gate (``ICGx2`` RVT) cannot drive the macro's 25 fF clock
       pin on its own. With no tree on the gate's net and the gate left
       where placement put it, 5 to 149 um from its pin, the tree builder
       reported 634 ps of slew on the store's root, and the gate alone gives
       about 120 ps of delay at SS even beside the pin.
     - serious
     - Each macro gate's net gets a tree from the tree builder, which
       buffers it, and the flow takes every clock gate in LVT
       (flow/clock_tree.tcl). Before the tree is built, each gate is
       stood at its macro's clock pin, so its net stays short, and the
       tree builder balances the gates' clock pins. Left where placement
       put them, by the store's root, the gates spread their macros'
       clocks over 73 ps. The store's root takes the clock from the input
       buffer ahead of the trunk buffer (``CLOCK_EARLY_REGIONS``), which
       gives back the depth that the far gates add. The macro clock check
       fails a gate more than 5 um from its pin (1.27 to 2.61 um in
       run r13).
     - sign-off ``electrical`` and ``clocks``, ``make check-macro-clock``
       (run r13)
   * - R45
     - The store's root was balanced on its six registers while its macros
       hang one gate and a tree below it, so in the first attempt
       ``u_store.state[0]`` arrived 70.5 ps before the mean at SS against
       sign-off's port window of 40 ps, and the core skew read 81.7 ps.
     - serious
     - A root with macros below is timed by its macros, through their gates,
       and the registers on each of its nets are then padded together to the
       target that every head's registers reach (flow/clock_heads.tcl,
       flow/clock_balance.tcl). Macros and store registers then share the
       arrival as in release 1.3.
     - ``make check-clock``, sign-off ``clocks`` (run r13)
   * - R46
     - With the macros clocked one gate delay after their data registers,
       hold at about 270 macro inputs at FF would need about 50 ps more
       delay, and the 8 ps ECO margin was measured where tree buffers, not
       gates, drove the macro clocks. The plan's table and text disagreed on
       the hold buffers.
     - minor
     - R45's fix removes the offset. The plan states the hold buffers that
       the layout adds, and the record gives the hold buffers and the worst
       hold slack at the macro inputs by sign-off's extraction.
     - sign-off ``slack`` (run r13)
   * - R47
     - The plan's table and totals still held the detector's sample line
       ring, which the first attempt had taken out again, and the clock tree
       and clock gating sections, a flow comment and a help line still
       described ungated macros.
     - minor
     - The plan gives the ring as tried and taken out, with its reason: its
       six gates hung high on the detector's branch, and the detector's worst
       adverse skew read 38.1 ps against 20. The other texts describe the
       gated macros.
     - reading of the specification (run r13)
   * - R48
     - The macro clock check passed one gate shared by several macros, a
       gate at any distance from its macro, and inverters in the clock, and
       three of its reasons had no self-test case.
     - minor
     - A macro's gate must clock that macro alone, with a self-test case of
       two macros on one gate. The distance and inverter cases are not
       checked and are listed as open in the record.
     - ``make check-macro-clock-selftest``
   * - R49
     - A used spare cannot be edited. Its gates and its tie net are kept
       from every change, so lifting an input off the tie stops with
       ODB-0370 (``spare_07_nand``, tried on release 1.4's placement with the
       modules added) and connecting a pin to a kept net with ODB-0373. The
       plan's spare check compares every spare's tie with placement, so it
       would also fail each spare that an ECO uses.
     - serious
     - The metal-only script takes the list of spares that the fix uses,
       lifts the keep from those cells and their module's tie net only,
       restores it after routing, and writes the list in its report. The
       spare check reads that list, checks every other spare unchanged, and
       checks a used spare's master, place and orientation.
     - ``make check-spares`` and its self-test (a used spare that the list
       leaves out), the metal-only targets in flow/metal_eco.mk; run r14
   * - R50
     - A used spare register gets no hold repair. The flow's hold buffers
       (1,412 in release 1.4) were placed for the paths that the base has,
       and a spare's data input has no path until the ECO. With a spare
       register at each of the 53 modules, clocked from the nearest ungated
       leaf and fed straight from the nearest register of another leaf, hold
       at FF read under the ECO's 8 ps margin at 6 of the 47 that had a
       path, and -3.1 ps at worst (``eq_sample[28]`` to the spare at module 39). The module's
       inverter pair, which the plan names for hold, gained only 4.7 ps
       there (+1.6 ps), because the slower edge raised the hold time.
     - serious
     - The plan gives the hold budget of a fix: the ECO times hold at FF
       with its 8 ps margin before routing, a fix whose path is short uses
       a spare gate of its own cone or of the next module as delay, and
       each module holds one of the kit's hold buffers (``HB2xp67``, which
       the flow's own repairs do not use) as a further spare, checked to add
       at least 8 ps at FF. The sentence that a used spare meets hold as any
       register does is taken out.
     - hold at FF by the metal-only targets before routing, sign-off
       ``slack`` of the ECO; run r14
   * - R51
     - Spare registers join the tree by name. ``spare_NN_reg`` belongs to no
       region, so each joins the nearest root but the store's. On release
       1.4, 9 would hang on the adaptation root (16 ungated registers, all
       its registers within 49 um) and 11 on the control root, up to 91 and
       94 um away. Those subtrees grow, and the project's clock check counts
       every register of ``clk_core``, spares too, in the core skew (24.7 ps
       against 30).
     - serious
     - The spare registers are kept off the clock while the tree is built
       and balanced, and each then hangs on the ungated leaf net of the
       register nearest it, outside the store's part of the tree
       (flow/spare_clocks.tcl). Hung on the nearest region's root instead,
       the spares deepened the aligners' and control subtrees, and the core
       skew read 37.2 ps at SS (run record r14, trial C). The clock check keeps the
       spares in the skew.
     - ``make check-clock`` at SS and FF with the spares, sign-off
       ``clocks``; run r14
   * - R52
     - The register port's front end has no spare register of its clock. The
       script gave ``u_regs`` 4 modules, whose registers take ``clk_core``,
       while ``u_regs`` runs on ``clk_reg`` (78 registers, chain 7). A fix
       there would capture ``clk_reg`` data in a ``clk_core`` register,
       a crossing without a scheme. ``SPARE_UNITS`` names ``u_csr`` as the
       register port and leaves ``u_regs`` out.
     - serious
     - The register port in ``SPARE_UNITS`` is ``u_csr`` with ``u_regs``.
       Each spare register takes the clock of the register nearest it, from
       that clock's port net, so a module by ``u_regs`` clocks its register
       on ``clk_reg``, and the stitching puts it in chain 7.
     - ``make check-spares`` (clock of each spare register against its unit),
       sign-off ``crossings``; run r14
   * - R53
     - The tap update (step add, sign select, saturate) of the 216
       coefficient registers lives in the FIR array's tap slices
       (``u_fir.g_reader[*].g_tap[*].u_tap``), so modules there count for
       ``u_fir``, and the modules counted for ``u_adapt`` (3 of 53) stand at
       the east end, away from the adaptation fixes that change the update.
       The share loop also never checks a unit again after a later unit adds
       modules (``u_csr`` ended at exactly its 4 of 53).
     - minor
     - A unit is given by an expression of instance names, and adaptation
       is ``u_adapt`` with the tap slices. The own spare check counts every
       unit's modules against its share on the final layout, so a unit that
       a later unit's modules leave short fails there.
     - ``make check-spares`` (modules by unit against the shares); run r14
   * - R54
     - A used spare register stays out of the chains, which breaks full
       scan. In shift its scan enable stays on the tie, so it takes its data
       input on every shift edge and starts each capture in a state that the
       pattern does not set, an unknown for every register that it feeds, not
       only a few tens of faults. The reason given (a longer chain changes
       the program) does not hold, because any logic fix changes the
       expected responses, so the program is generated again anyway.
     - serious
     - Spare modules are placed before the chains are stitched, and their
       registers join the chains like every register, with ``scan_en`` on
       their scan enable and their data input on the tie. A used spare then
       changes only its data input, and the chain lengths are the base's.
     - ``make scan-sim`` and its self-test on the base and on the ECO's
       netlist; run r14
   * - R55
     - One module cannot hold a register with an enable and a synchronous
       reset. Stored inverted, so that ``QN`` gives the true value, it needs
       ``inv0`` for the select, ``ao22`` for the hold, ``inv1`` for the
       reset's polarity and ``nand``, which leaves no inverter and no
       constant 1 (the module has no tie-high) for the fix's own logic. The
       next module lies up to 24 um further.
     - minor
     - The plan gives this register as a case that takes further gates from
       the next module, within about 24 um, and a constant 1 from the tie
       through an inverter. The module keeps its kinds, since the reach and
       the unit shares, not one module, set what a fix can use.
     - ``make check-spares`` (kinds a module); run r14
   * - R56
     - A fix in the tap update loop cannot close through a module. On
       release 1.4 the loop keeps +47.0 ps at sign-off (+40.2 ps at
       ``g_reader[1].g_tap[1]`` coefficient bit 4 by the flow), and one LVT
       ``BUFx2`` at the nearest module, 16 um away, took that end from
       +38.0 to -3.3 ps at SS on placement estimates. The plan bounds only
       the distance to a register.
     - serious
     - The plan states that a fix on a path class within 50 ps of the
       repairs' margin takes a metal-only ECO only if the path class report
       passes on the ECO's extraction, and otherwise release 1.1's method
       with a resized or added cell.
     - ``make path-classes`` on the ECO layout in flow/metal_eco.mk, sign-off
       ``slack``; run r14
   * - R57
     - The power estimate takes the mean of all registers (6.44 mW over
       4,665, 1.38 uW), which mixes gated registers (``u_csr`` median
       0.025 uW) with busy ones, and leaves out the tree. A spare register
       with its clock running and its data held takes 1.13 to 1.16 uW by
       sign-off (RVT ``SDFHx1`` registers whose outputs never switch in
       r13), as the Liberty's clock pin energy gives (0.48 fJ from each
       rail an edge pair at 20 ps, 1.2 uW at 1.25 GHz), and the tree adds
       about 0.84 uW for each ungated sink (2.61 mW in 342 tree cells for
       3,111). 53 modules take about 0.11 mW, plus 0.004 mW of leakage at
       SS (the plan quotes TT), against the 0.21 mW left.
     - minor
     - The plan gives about 2 uW a spare register with its share of the
       tree, 0.11 mW in all, and the leakage at SS. If the cells pass 17.9
       mW, the spare registers of each region move behind one clock gate
       with its enable tied low.
     - ``make power-split`` and sign-off ``power`` (goal of 72.0 mW and the
       cells' 17.9 mW); run r14
   * - R58
     - The base-layer comparison lists drawing layers only. Release 1.4's
       GDS also has the well and substrate pin layers (1/251 and 3/251,
       106,924 shapes each, in 263 masters) and one shape on 235/0 in the
       top cell, which the map does not name. M1 (cells and rails), M8, V8,
       M9 and V9 sit in the changed row, so a moved rail or a changed cell
       M1 would pass. ``SDFH``, ``ICG`` and ``FA`` masters also carry M2 of
       their own (20/251), so M2 is not the router's alone.
     - minor
     - The comparison takes every layer and datatype found in either GDS
       and requires all but the routed layers, M1 to M7 and V1 to V7, to XOR
       to nothing, so the grid's M8, V8, M9 and V9 are compared. M1 counts
       as routed because a new via lands its enclosure on a pin's M1, and a
       change to a cell's own M1 comes only with a change of its master or
       place, which the instance check and the base layers catch. Cells and
       places are also in sign-off's ``[frozen]`` table.
     - the base-layer target in flow/metal_eco.mk with self-tests (an LVT to
       RVT swap, a shifted rail shape); run r14
   * - R59
     - The plan names its own checks but not the ECO's sign-off
       configuration. Release 1.1's method keeps ports, pins, pin order,
       outline, placement and clock tree in ``[frozen]``; a metal-only ECO
       also needs ``base_layers``, and must not keep ``logic`` or
       ``netlist``, which a used spare changes. By sign-off's own notes,
       unconnected spares need no ``[[allow]]`` entry for ``structure``,
       ``equiv`` or ``rtl``, and a listed name that matches nothing fails.
     - minor
     - The plan names ``signoff/hyades_eq_NAME.toml`` with ``[frozen]``
       keeping ``base_layers``, ``placement``, ``ports``, ``pins``,
       ``pin_order``, ``outline`` and ``clock_tree``, ``files.synth`` the
       patched copy's netlist, and no entries for spares.
     - sign-off of the first metal-only ECO with its own configuration;
       run r14 for the base
   * - R60
     - The plan's 33 modules for 1% count the tie as a spare. A module has
       10 spares and a tie, so 1% of about 36,000 cells takes 36 modules
       (33 give 330 spares, 0.9%). The script reads
       neither ``SPARE_TIE_FANOUT``, ``SPARE_TIE_REACH`` nor
       ``SPARE_MIN_SHARE``, so the tie limits and the 1% are not enforced.
       On release 1.4 it gave 53 modules, 530 spares (1.47% of 36,169), ties
       of 22 inputs within 3.4 um, and every register within 23.5 um of each
       kind.
     - minor
     - The plan's counts are corrected (11 spares a module with the hold
       cell of R50, so 33 modules give 1%), and spares.tcl fails on a tie
       over its fan-out or reach and on fewer spares than
       ``SPARE_MIN_SHARE`` percent of the cells.
     - ``make check-spares`` (count, ties, reach a kind on the final
       layout); run r14
   * - R61
     - The method does not say how a patched cone becomes spare kinds.
       Synthesis maps it to any cell of the kit, and nothing counts the free
       spares of each kind within reach before routing, or says what
       follows when they are short.
     - minor
     - The cone is synthesized again with every cell but the spare kinds
       barred, the script fails when a kind runs short within 30 um of the
       cone, and the fix then goes by release 1.1's method.
     - the mapping target in flow/metal_eco.mk; first metal-only ECO
   * - R62
     - Release 1.6 has no bench or model change. ``eco/err_count`` holds no
       ``bench.patch`` and no faults, and the ECO's sign-off configuration
       lists no ``[[fault]]``. The patched copy therefore runs release 1.5's
       bench, which expects ``ID`` to read ``0x48455109`` and ``CTRL`` to
       read 0 after a write of ``0xFFFFFFF0``. All 12 runs of the design's
       list fail on the patched RTL at the first ``ID`` read (``limits`` at
       core cycle 109, ``dut 48455119 model 48455109``), so
       ``metal-eco-sim``, the workload and sign-off's ``bench``,
       ``gatesim``, ``coverage``, ``mutants`` and ``power`` cannot pass, and
       no run checks ``ERR_COUNT`` itself.
     - serious
     - Add ``eco/err_count/bench.patch``. The model gives ``ID`` with
       ``REVISION`` 1, reads and writes ``CTRL`` bit 4, clears it on a core
       reset, and counts a block into ``ERR_SUM`` once when any of the three
       bits is set in cycle ``E+6``. The ``limits`` test expects ``0x10``
       after its write of ``0xFFFFFFF0`` and clears the bit again. A new
       run, ``err_count``, counts with ``ERR_COUNT`` alone and checks that
       no tap, target or ``SAT`` bit changes, sets all three bits and checks
       a single count, switches ``ERR_COUNT`` on and off in mid-traffic, and
       resets the core in mid-count with a ``CTRL`` read in the first cycle
       after the reset. Fault patches under ``eco/err_count/faults``, each
       listed in the configuration with ``fails = "bench"``: ``ERR_COUNT``
       ORed into ``update_go``, ``ERR_COUNT`` marking the block without
       opening the error stage's gate (a stale magnitude is counted), and
       ``ERR_COUNT`` left out of the core reset. The release's own faults
       that still apply to the patched copy are listed as well.
     - bench ``err_count`` and ``limits`` on the patched RTL and on the
       ECO's netlist (``make metal-eco-sim``); sign-off ``faults`` of
       ``signoff/hyades_eq_err_count.toml``
   * - R63
     - Nothing builds or signs off release 1.6 in ``make signoff``, which
       must rebuild every level with its ECOs and run the project's own
       scripts. The target runs only ``signoff/hyades_eq.toml`` and the path
       classes. No target runs ``metal-eco-final`` and ``metal-eco-check``
       for ``err_count``, its sign-off, the scan shift and four-state reset
       simulations on its netlist, ``make check-spares`` with its used spares,
       or the path classes on its extraction (R56 names that target in
       flow/metal_eco.mk, which has none). One GDS serves both products, but
       only release 1.5 is timed and powered at 941 ps.
     - moderate
     - ``make signoff`` also runs, for ``ECO_NAME=err_count``:
       ``metal-eco-final`` and ``metal-eco-check``, ``signoff run
       signoff/hyades_eq_err_count.toml``, ``scan-sim`` and ``reset-sim`` on
       the ECO's final netlist, ``check-spares`` with the 13 used spares
       listed, and ``path-classes`` on the variant's extraction. A 941 ps
       configuration for the ECO's layout gives its timing, power and drop
       as ``signoff-941`` does for the release.
     - the run record of release 1.6
   * - R64
     - The rehearsal's ``equiv`` left ``u_viterbi.decision[0]`` undecided
       because ``files.synth`` was a new synthesis of the patched copy,
       which restructured the detector (``u_viterbi`` 10,613 cells against
       10,501, that cone 146 against 133). The plan now compares the layout
       with release 1.5's synthesis carrying the same hand patch, with
       ``err_count`` under the name ``spare_33_reg``, so that every cone but
       the four patched ones is the release's on both sides. That netlist is
       EQUIVALENT to the patched RTL (1,431 compare points in 58 s), and so
       is the ECO's netlist (63 s), so the chain to the RTL holds. Nothing checks, however,
       that the layout descends from the synthesis that the golden netlist
       is built from. ``metal-eco-golden`` always reads this build's
       synthesis, while ``METAL_ECO_BASE`` may name another build's layout.
       For release 1.6 they agree, since ``rtl/``, the synthesis script,
       ``flow/config.mk``, ``constraints/`` and ``design.json`` are unchanged
       since release 1.5's commit.
     - minor
     - ``metal-eco-golden`` takes the synthesis of the release that it
       patches (``METAL_ECO_BASE_SYNTH``, by default this build's) and fails
       when a register or a gate of the release's final netlist, other than
       buffers, inverters, hold cells, ties, fill, taps and spares, is
       missing from it under the same name.
     - ``make metal-eco-golden``; sign-off ``equiv`` of release 1.6 with no
       point left in ``points.txt``
   * - R65
     - doc/eco.rst does not describe the method as release 1.6 uses it. Its
       table of binding kinds lacks ``pin`` and ``to_pin``, which ``hand.txt``
       uses for the release's decode nets and the clock gate's enable. Its stages lack ``metal-eco-slack`` and the
       slack floor of 100 ps. Its checks lack ``metal-eco-golden`` and
       ``metal-eco-golden-equivalence``, and it does not say that sign-off's
       ``files.synth`` is the golden netlist. The comment on ``nets_rerouted``
       in ``signoff/hyades_eq_err_count.toml`` quotes the rehearsal's 33
       nets, while this ECO touches 27.
     - minor
     - doc/eco.rst gives the two kinds, the slack stage and its floor, and
       the golden netlist with its proof, and names it as sign-off's
       ``files.synth``. The comment gives this ECO's 27 nets.
     - reading of doc/eco.rst against flow/metal_eco.mk
   * - R66
     - The patch on the layout, examined and found sound by the flow's
       figures. ``ERR_COUNT`` reaches the error stage's gate enable through
       ``spare_33_inv0`` and ``spare_33_ao22``, in the spare register's own
       module 14 um from the gate, with +421.3 ps of setup at SS. The enable's
       worst path is the release's own term (+403.8 to +327.6 ps), and its
       hold at FF is +95.2 ps. ``block_valid`` takes ``spare_30_ao21``,
       14.6 um away, at +347.2 ps (+397.5 before) and +66.2 ps of hold. The
       spare register's reset and write come from ``spare_37``,
       ``spare_55`` and ``spare_34`` at +113.0 ps of setup, and its hold at
       FF is +75.8 ps at its data input and +27.7 ps at its scan input. It
       keeps chain 3 position 454, between ``u_adapt.target_plus1`` and
       ``u_adapt.block_magnitude[5]``, with the release's scan enable and
       scan input, on the ungated leaf ``clknet_leaf_1_clknet_root_control8992``.
       ``ID`` bit 4 reads the decode ``u_csr._1150_`` through
       ``spare_30_nor`` 2.7 um from its driver, and the decode falls from
       +38.5 to +27.7 ps. The worst setup of the block moves from +36.0 to
       +26.6 ps, at ``u_csr.read_data[4]`` through its old next state and
       ``spare_33_ao21``, and hold at FF stays +10.5 ps. With ``ERR_COUNT``
       clear, the 402.9 um of new wire switches only with register port
       accesses and the spare register was clocked already, so the workload
       power should change by a few uW, though it has not been measured.
     - none
     - None. The figures are the flow's, without sign-off's OCV, and the
       power rests on the workload, which R62 blocks.
     - sign-off ``slack`` and ``power`` of release 1.6 (R63), ``make
       scan-sim`` on its netlist
   * - R67
     - The function of the change, examined on the patched RTL and found
       sound. With ``ERR_COUNT`` alone, the error stage's registers run, but
       ``update_sign`` and ``update_phase`` reach the tap slices only
       through their copies, which are clocked by ``update_go`` (``TAP_ADAPT``
       and the hold-off). ``target_plus1`` and ``target_plus2`` reach the
       targets only through the target command copy, clocked by
       ``target_go``, and ``block_magnitude`` reaches ``ERR_SUM`` only under
       ``block_valid``. ``SAT`` is set only by ``tap_update`` and
       ``target_update``, which come from those copies. ``block_valid`` is
       one bit whatever bits are set, so no block is added twice.
       ``err_count`` and the control registers take a ``CTRL`` write at the
       same edge, because the spare register's write is the control gate's
       enable with ``CTRL`` addressed, so a write that changes several bits
       at once switches the error gate, ``block_valid`` and the update
       enables for the same block ``E+6``. A block is never counted with a
       stale magnitude, because the gate enable and ``block_valid``'s next
       state take ``err_count`` in the same cycle. During a core reset the
       gate enable is held at 1 by its reset term and ``block_valid``'s next
       state at 0, so an unknown ``err_count`` before the first reset edge
       reaches neither.
       Every ``CTRL`` write is an event whatever its data, and the ``SAT``
       and ``ERR_SUM`` clears are untouched.
     - none
     - None.
     - bench ``err_count`` (R62); ``make metal-eco-equivalence`` and
       ``metal-eco-golden-equivalence`` (both EQUIVALENT from reset)
   * - R68
     - The hold repair after the trim and in the ECO took the router's
       option that pads only ends under the margin. The router otherwise
       also pads ends that meet the margin narrowly, for coupling and
       variation: in build b24 the repair after the trim found no end under
       the margin, reported 123 ends too narrow for coupling and variation,
       and put in 67 buffers. Sign-off does not model coupling, and the
       ECO's removal of hold buffers at 8 ps and 2 ps would then take out
       exactly that padding. An end with 8 to about 16 ps of hold at FF next
       to a switching net passes sign-off and can fail in the chip.
     - serious
     - The option is dropped. Every hold repair keeps the router's padding
       of narrow ends, and the ECO repairs hold again after it takes out any
       buffer, so that an end the router judges narrow gets its padding
       back. The plan says so beside the margins.
     - run r16: the ECO's log (narrow ends padded after the buffers taken
       out), hold buffers and sign-off hold at FF of the release
   * - R69
     - The plan's causes rest on the buffers alone. The router's log of each
       repair of release 1.5 gives 737, 110, 9 and 1 ends under the margin,
       against 841, 732, 127 and 124 ends padded, so at least 967 ends met
       the margin when they were padded, and the store root's pad explains
       at most 110 of the 420 macro inputs padded at global route. The
       folded sources on the old flow give 1,530 buffers, not 2,565.
     - minor
     - The plan's table gives the ends under the margin at each repair, the
       padding of narrow ends as the common cause, and build b24's 1,530 as
       the baseline of the new placement.
     - the specification's *Hold repair*; ``make hold-origin`` on each
       layout of run record r16
   * - R70
     - The trim is not the last move of the heads. The settle after routing
       pads the 16 aligner row gates (about -14 to +10 ps at SS) and moves
       ``u_store.u_gate_live`` by about 20 ps, in builds b23 and b24, and in
       b23 the worst hold at FF fell from 10.4 to 3.9 ps across it. Ends
       repaired to exactly 10 ps at the trim then fall under 8 ps, and one
       mend on the extracted wires may not be enough, so the ECO stops.
     - minor
     - The ECO repairs hold after the settle with the router's padding of
       narrow ends (R68) and mends on the routed and extracted wires up to
       three times. The record gives the ECO's hold buffers.
     - run r16, the ECO's log
   * - R71
     - ``move_gates`` moves a late padded gate up its branch and leaves its
       pads driving nothing, and ``unpad_head`` runs only after it. Build
       b23 keeps ``clkpad9219`` on the store's root net and ``clkpad9224``
       on a store leaf with no load, and b24 keeps three such pads in its
       final layout.
     - minor
     - A gate loses its pads while that brings it nearer before it is
       moved, and the balance removes every pad left driving nothing,
       with a count in the log.
     - run r16, the tree stage's log (pads that drove nothing removed)
   * - R72
     - The insertion stops at 56 modules or more, so reach and the unit
       shares can give more than 56, and a share checked after the last
       top-up can add one. The integration notes list 56 places and the
       power target budgets 56 spare registers.
     - minor
     - The plan says at least 56. The flow logs the count, and the record
       and the integration notes give the count of the release.
     - run r16, the placement log and ``make check-spares``
   * - R73
     - The plan called ``u_csr.err_count`` an ordinary register of the
       control registers. It stays on the ungated core clock with the
       ``CTRL`` write as its enable, as release 1.6's patch made it for the
       spare register's leaf, and its comment still gives that reason. It
       costs about 2 uW on the workload beside a gated register, which the
       power target does not budget.
     - minor
     - The plan describes it as it is. The RTL keeps release 1.6's text,
       since the fold check requires the sources to equal release 1.6's
       patched copy file for file.
     - ``make release-fold-check``
