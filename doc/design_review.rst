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
     - Not fixed in release 1.0. Neither a bar on gate copies nor a
       dont_touch on the buffer stopped the copying. The specification now
       describes the tree as built, and the 40 ps repair margin, not the
       branch, carries the detector's slack (run record r08).
     - run r09 (setup +70.4 ps at SS); open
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
     - Not fixed in release 1.0, because the timing holds: hold at FF into
       those macros is 27.2 to 36.4 ps and setup at SS at least 253.5 ps.
     - run r09; open
   * - R20
     - The outline section derived the core from the synthesized area, while
       the floorplan keeps the outline of the RTL freeze. The two agree only
       while the cell area stays between 3,956 and 4,552 um2, and ``TAPS`` 7
       would start at about 50.8%.
     - minor
     - The outline section now states that the outline is fixed and gives
       the band, outside which the floorplan check fails.
     - floorplan check in ``make test``
