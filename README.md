# Hyades-EQ

Hyades-EQ is the two-reader adaptive equalizer of a hard disk drive read
channel, between timing recovery and the main detector. Every cycle of its
1.25 GHz core clock it aligns four 6-bit samples of each of two readers,
filters both with one shared 9-tap-per-reader FIR array into four 10-bit
equalized samples (5.0 GS/s), decides them with a sliding-block tentative
Viterbi detector against a three-tap partial-response target, and adapts the
taps and the target by sign-sign LMS. A store of 16 single-port
`fakeram_256x64` macros keeps one coefficient set for each head and zone. The
block is one flat level, `hyades_eq`, on ASAP7.

![Hyades-EQ release 1.4 after routing in run r13, 248.40 by 126.36 um: store macros in two rows, standard cells coloured by unit, pins on the four edges](doc/images/layout.png)

*The routed layout of release 1.4 (run r13), north up, with no power grid
drawn. The 16 store macros (blue-grey) stand as back-to-back pairs in two
rows. Standard cells are coloured by unit: detector red, FIR array blue,
adaptation yellow, aligners purple, store logic green and other logic grey.
Fill is light grey and the pins are red. doc/images/clock_tree.png draws the
core clock's nets by level over the same floorplan.*

## Status

Release 1.4 is commit c5de1fa, release 1.3 with its power recovered. It has
release 1.3's function cycle for cycle, its 800 ps period, outline, pins,
macro places and power grid. Each store macro is clocked through its own
gate, opened by its bank's accesses; the register port's idle registers and
the aligners' history rows sit behind gates of their own; and the layout
takes cells to a higher threshold where 40 ps of setup slack remain
(doc/specification.rst, *Workload power*). Run r13
(runs/r13-release-1.4.rst) ran `make signoff` in a clone beside the project
whose build folder began empty; the clone was brought forward to that commit,
and the build was redone from the ECO stage on, whose script alone had
changed. It gave SIGNOFF PASS in both modes (`func` and `shift`), 29 checks,
with the goals of at most
72.0 mW of power and 800 ps of period, the project's own checks passing
before it and the path class report on sign-off's extraction after it. The
views were then built and read back with `make handoff` and `make
handoff-check`, which now also reads the netlist, the SPEF and both modes'
constraints and compares the abstract's outline and pins with release 1.3's.

Release 1.4's layout also serves the 4.25 GS/s product: `make signoff-941`
passed sign-off's timing, power and drop checks with the core clock at 941
ps (65.95 mW on the workload, against release 1.2's 112.2 mW), so
doc/integration.rst names release 1.4 for both products.

Release 1.3 (commit 951c4dd, run r12) and release 1.2, the 1.0625 GHz grade
(commit 16c5538, run r11), stay buildable at their commits, as do release
1.1 (commit 8416a85, run r10), a functional ECO on release 1.0 (doc/eco.rst),
and release 1.0 (commit 999ca6f, run r09). `make release-views RELEASE=1.3`
(or `1.4`, `1.2`, `1.1`, `1.0`) builds and reads back a release's views in a
work tree of its commit.

What is closed in release 1.4: every target in the table below, the power
goal of 72.0 mW on the workload (68.64 mW), 4.8 pJ a sample at most with the
macros counted once (4.13 pJ), and the cells' own target of 17.9 mW at most
(17.69 mW), with the 29 checks of the sign-off and the project's own checks of
the floorplan, the clock tree (skew, the detector's skew, each macro clocked
through its own gate from the store's part of the tree), the SLVT share, the
scan chains, the reset and the withdrawn shape. The store macro clocks are
checked against their chip enables in simulation (`make store-clock-sim`).
R44 to R48, from the review of the power plan, are fixed or covered
(doc/design_review.rst). The hand-off read-back reads all eight views.

What is open or rests on estimates:

- The macros' saving is their view's. The view charges the clock pin on
  every edge whatever the chip enable and gives no standby figure, so a
  memory with a datasheet may save less when it is clocked with its chip
  enable low.
- The sign-off's power adds the limits' 3 mW a macro, 48 mW, to the macros'
  own view; with gated macros this is the specification's IR assumption of
  16 active macros rather than a count of the view (the row in
  signoff/pending). The IR drop is computed at that power.
- The threshold recovery spends the setup slack above the repairs' 40 ps
  margin, so the worst setup slack at SS sits near it (+43.5 ps against +67.0
  ps in release 1.3). The repairs' margins themselves are release 1.3's.
- The gated tree is longer and took more hold buffers: the mean arrival at
  SS is 244.9 ps (225.4 ps) and the hold buffers number 1,412 (1,619).
- The detector's sample line stays a shift register: its ring was tried and
  taken out for the detector's skew.
- The flow's own timing read one long net's transition at a third of what
  sign-off and the Liberty give. The cause was not found; the ECO takes weak
  buffers and inverters on nets over 30 fF to x4 instead.
- The store macro has a typical view only. Paths to and from the macros are
  timed with its typical delays and a 10% derate. doc/integration.rst lists
  what this affects.
- The IR drop is static and is fed at the block's own M9 pins. The chip grid's
  drop comes on top.
- ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The DRC deck ran on 65 of the die's 325 windows, and about 70,000 markers in
  rules that stock blocks break too are not judged.
- Sign-off's rtl check leaves some registers' next states to random runs, not
  to a proof; the project's own proof of the final netlist against the RTL
  leaves no point open.
- Four mutants of the sign-off's default draw survive its mutant check. The
  checks bound into the RTL fail on three of them in the simulator (`make
  sim-checks-selftest`), and the store's bank check on the fourth, the bank
  compare (`make store-clock-sim-selftest`).
- The macro clock check does not bound a gate's distance from its macro, and
  counts inverters in the clock as repeaters.
- The saturation of `ERR_SUM` is reached only by `make sim-long`, and the
  stop of updates from edge `C+4` to *L* of a register write is seen only by
  a check bound into the RTL. Both run in the simulator in `make test`.
- `TAPS` other than 9 is tested only on edited copies in the simulator.
- The clock tree is balanced at SS only, and its trim can only add or take
  off a pad.

## Targets and results

| Target (specification) | Limit | Release 1.4, run r13 | Release 1.3, run r12 |
|---|---|---|---|
| Power on the workload at SS, 800 ps | at most 72.0 mW by sign-off (goal) | 68.64 mW | 123.7 mW |
| Energy a sample, macros counted once | at most 4.8 pJ at 5.0 GS/s | 4.13 pJ | 15.1 pJ |
| Cells on the workload | at most 17.9 mW (own figure, `make power-split`) | 17.69 mW | 19.9 mW |
| Throughput | 4 samples a cycle, no stall | 4.00 (bench `workload`) | 4.00 |
| Later reader to output | at most 8 cycles, constant | 6 in every run and offset | 6 |
| Output to adapted tap | at most 10 cycles | 9 | 9 |
| Set load, request to staging | at most 4 cycles | 3 | 3 |
| Core clock at SS with OCV, 28 ps uncertainty | setup slack >= 0 at 800 ps | +43.5 ps | +67.0 ps |
| Tap update loop in one cycle | setup slack >= 0, no skew credit | +47.0 ps, 0.3 ps of credit | +116.7 ps, 0.5 ps of credit |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | +10.1 ps | +10.2 ps |
| Scan shift at 100 MHz | setup and hold slack >= 0 | +5,473 ps, +10.1 ps | +5,517 ps, +10.2 ps |
| Port budgets (375, 425, 450 ps, 2.0 ns) | met from the mean arrival, port registers within 40 ps of it | met, within 9.4 ps | met, within 5.6 ps |
| Core clock skew at SS | at most 30 ps (own check) | 24.7 ps | 14.8 ps |
| Detector, worst adverse skew at SS | at most 20 ps (own check) | 16.2 ps | 18.4 ps |
| Macro clocks | each macro through its own gate from the store's part of the tree (own check) | 16 of 16 | not gated |
| Outline | 248.40 by 126.36 um, pins of release 1.3 | 31,388 um2, 203 pins as in release 1.3 | 31,388 um2 |
| Starting utilization | 52% +- 1 point | 52.3% (own check) | 52.6% |
| SLVT share | at most 28% | 3.6% (own check) | 14.5% |
| Cells | at most 60,000 | 35,586 | 36,267 |
| Static IR drop at SS | at most 3% a rail | 0.47% (2.9 mV) | 0.60% (3.8 mV) |
| DRC, LVS | clean | 0 violations, LVS clean by tracing | the same |
| Withdrawn 256x128 shape | in no view or netlist | none (own check) | none |

"Own check" marks a figure of the project's own checks, which `make signoff`
runs before the sign-off. The power figures include the 48 mW that sign-off
adds for the macros; the cells' figure is `make power-split`'s total on the
sign-off run less the macros' view. The tap loop's figures are the path class
report's on sign-off's SS extraction. runs/index.rst lists the earlier runs.

## Using the repository

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout and
Verilator, and four team tools for synthesis, place and route, simulation and
equivalence. tools/README.rst names them, gives their versions and tells which
tool runs each step.

| Command | What it does |
|---|---|
| `make test` | what CI runs: a check that every tool is installed, sign-off's lock, design, bench, coverage and mutant checks, the bench in the simulator with the bound checks and their self-test, the store macro clock checks and their self-test, the ERR_SUM saturation run and its self-test, the platform race check and its self-test, the power split's self-test, the flow through placement with the floorplan, scan, reset and withdrawn-shape checks and the self-tests of every own check, the metal-only ECO's instance and base layer checks on small generated layouts, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan and placement into build/flow |
| `make place-report` | the same, with slack, congestion and a picture |
| `make equivalence` | equivalence of the last netlist with the RTL |
| `make early` | early sign-off of the placed design |
| `make sim` | every bench run in the simulator, with the checks bound into the RTL, and the crossing and reset runs again at 0.802 ns |
| `make sim-long` | the ERR_SUM saturation run in the simulator, about 50 s |
| `make store-clock-sim` | every bench run with each store macro's clock checked against its chip enable, and one bank an edge |
| `make power-split POWER_RUN=DIR` | a sign-off run's workload power by group and unit, each group found by query |
| `make eco` | the post-route timing ECO on the routed database, with its report in build/flow/reports/eco.rpt |
| `make final-report` | clock tree, routing, ECO, GDS, report and pictures |
| `make clock-report` | the trunk, roots, clock gates and pads of the clock tree with their arrivals at SS and FF |
| `make clock-image` | the core clock's nets by level over the floorplan |
| `make check-detector-skew`, `make check-macro-clock` | the detector's worst adverse skew over every pair of its registers, and each macro's clock feed |
| `make detector-report` | the detector's register placement, clock arrivals and worst paths of one stage's database |
| `make signoff` | the project's own checks, the whole sign-off (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) and the path classes on sign-off's extraction |
| `make signoff-941` | sign-off's timing, power and drop checks of the final layout with the core clock at 941 ps |
| `make path-classes PATH_STAGE=5_1_grt` | the worst path of each unit and path class at one stage, the tap loop found by query, with depth, wire share and skew |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and standalone constraints in build/handoff |
| `make handoff-check` | the hand-off views read back: standalone against project constraints, the block in a top at each corner, the netlist with its SPEF and both modes' standalone constraints at each corner, the LEF against the GDS, and the outline and pins against release 1.3's |
| `make release-views RELEASE=1.3` | a release's views (1.0, 1.1, 1.2, 1.3 or 1.4), built and read back in a work tree of its commit under build/releases, with their checksums |
| `make release-fold-check` | release 1.1's patched copy against rtl/, tb/ and model/, file for file |
| `make eco-final ECO_NAME=NAME` | a functional ECO on the routed database, by the method of doc/eco.rst; release 1.1 was its last run |
| `make metal-eco-final ECO_NAME=NAME METAL_ECO_BASE=DIR` | a metal-only ECO on the spare cells of the release in DIR, by the method of doc/eco.rst, to GDS |
| `make metal-eco-check ECO_NAME=NAME` | its instance, base layer, routing and equivalence checks; `make metal-eco-selftest` runs them on bad ECOs made from it |

build/ holds every result and is never committed. Each stage is redone only
when its inputs' content changes, the thread count (`NUM_CORES`) included, so
give every command of one build the same `NUM_CORES`. The runs in runs/ used
`NUM_CORES=8`.

## Documents

- doc/specification.rst: the design, its arithmetic, pipelines, store, clocks
  and sizes.
- doc/interface.rst: ports, registers, the register handshake, collisions and
  resets.
- doc/design_review.rst: faults found in the plan, their fixes and the tests
  that cover them.
- doc/eco.rst: how release 1.1 was made as a functional ECO on release 1.0,
  for the next ECO to follow, and the metal-only ECO on release 1.5's spare
  cells with its checks and rehearsal.
- doc/rebank.rst: the store rebanked from the withdrawn 256x128 macro to
  sixteen 256x64 macros.
- doc/verification.rst: the bench runs, coverage, mutants and known gaps.
- doc/integration.rst: placing the block in the SoC, budgets, clocks, resets,
  scan chains, power, the hand-off views and their checks.
- runs/: the table of runs and a record of each run that decided something.
