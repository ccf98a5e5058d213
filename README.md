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

![Hyades-EQ release 1.5 after routing in run r14, 248.40 by 126.36 um: store macros in two rows, standard cells coloured by unit, spare modules in magenta, pins on the four edges](doc/images/layout.png)

*The routed layout of release 1.5 (run r14), north up, with no power grid
drawn. The 16 store macros (blue-grey) stand as back-to-back pairs in two
rows. Standard cells are coloured by unit: detector red, FIR array blue,
adaptation yellow, aligners purple, store logic green and other logic grey.
The 56 spare modules are drawn in magenta, enlarged. Fill is light grey and
the pins are red. doc/images/clock_tree.png draws the core clock's nets by
level over the same floorplan.*

## Status

Release 1.5 is commit 3908b47, release 1.4 laid out again with spare cells
in its base layers. It has release 1.4's function cycle for cycle, its 800
ps period, outline, pins, macro places and power grid. 56 modules of eleven
spare cells and a tie cell each stand among the registers, so that a logic
fix found after the masks can be taken in the metal and via layers alone;
the metal-only ECO method that maps a change onto them is in doc/eco.rst,
with its checks and a rehearsal (doc/specification.rst, *Spare cells and
metal-only ECOs*). Run r14 (runs/r14-release-1.5.rst) ran `make signoff` in
a clone of that commit beside the project whose build folder began empty. It
gave SIGNOFF PASS in both modes (`func` and `shift`), 29 checks, with the
goals of at most 72.0 mW of power and 800 ps of period, the project's own
checks passing before it (the spare check among them) and the path class
report on sign-off's extraction after it. The views were then built and read
back with `make handoff` and `make handoff-check`, which compares the
abstract's outline and pins with release 1.4's.

The rehearsal (`eco/holdoff_seen`, a sticky hold-off bit in `SAT`) took 13
gates and a register from 6 spare modules on release 1.5's routed database,
with 300 um of wire and no instance, base layer or filler changed. Its own
checks passed, each seen failing on a bad ECO; its sign-off is in the run
record.

Release 1.5's layout also serves the 4.25 GS/s product: `make signoff-941`
passed sign-off's timing, power and drop checks with the core clock at 941
ps (66.08 mW on the workload), so doc/integration.rst names release 1.5 for
both products. Release 1.4 (commit c5de1fa, run r13), the power recovery of
the 1.25 GHz grade, stays buildable at its commit. Release 1.3 (commit 951c4dd, run r12) and release 1.2, the
1.0625 GHz grade (commit 16c5538, run r11), stay buildable at their commits,
as do release 1.1 (commit 8416a85, run r10), a functional ECO on release 1.0
(doc/eco.rst), and release 1.0 (commit 999ca6f, run r09). `make
release-views RELEASE=1.4` (or `1.3`, `1.2`, `1.1`, `1.0`) builds and reads
back a release's views in a work tree of its commit; release 1.4's and 1.3's
were rebuilt so and matched their runs (runs/r13-release-1.4.rst).

What is closed in release 1.5: every target in the table below, the power
goal of 72.0 mW on the workload (68.80 mW), 4.8 pJ a sample at most with the
macros counted once (4.16 pJ), and the cells' own target of 17.9 mW at most
(17.85 mW), with the 29 checks of the sign-off and the project's own checks
of the floorplan, the clock tree (skew, the detector's skew, each macro
clocked through its own gate within 5 um of its pin and through an even
number of inversions), the spare cells (share, kinds, reach, unit shares,
ties, untouched since placement), the SLVT share, the scan chains, the reset
and the withdrawn shape. R49 to R61, from the review of the spare plan, are
fixed or covered (doc/design_review.rst). The cause of the low transition
reading of release 1.4 was found and fixed in the flow: `scan_mode` was held
by case analysis in the flow's timing, which then gave its net no transition
(runs/r14-release-1.5.rst, *Transition correlation*).

What is open or rests on estimates:

- The cells' figure is 17.85 mW against 17.9 mW, a margin of 0.05 mW. The
  spares' registers take 0.06 mW with their clock running, and the tree 0.21
  mW more than in release 1.4.
- The threshold recovery swaps where 36 ps of setup slack remain at SS, so
  the worst setup slack is +39.1 ps (+43.5 ps in release 1.4).
- The metal-only rehearsal's worst setup slack at SS is +8.1 ps by the
  flow's extraction, and its equivalence proof needs the used spare register
  renamed after its register in a copy of the netlist.
- The macros' saving is their view's. The view charges the clock pin on
  every edge whatever the chip enable and gives no standby figure.
- The sign-off's power adds the limits' 3 mW a macro, 48 mW, to the macros'
  own view; with gated macros this is the specification's IR assumption of
  16 active macros rather than a count of the view (the row in
  signoff/pending). The IR drop is computed at that power.
- The store macro has a typical view only. Paths to and from the macros are
  timed with its typical delays and a 10% derate.
- The IR drop is static and is fed at the block's own M9 pins.
- ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The DRC deck ran on 65 of the die's 325 windows, and about 71,000 markers
  in rules that stock blocks break too are not judged.
- Sign-off's rtl check leaves 12 register next states to random runs; the
  project's own proof of the final netlist against the RTL leaves no point
  open.
- Three mutants of the sign-off's default draw survive, and the bank compare
  in control logic; the checks bound into the RTL and the store's bank check
  fail on them in the simulator.
- The saturation of `ERR_SUM` is reached only by `make sim-long`, and
  `TAPS` other than 9 is tested only on edited copies in the simulator.
- The clock tree is balanced at SS only.

## Targets and results

| Target (specification) | Limit | Release 1.5, run r14 | Release 1.4, run r13 |
| --- | --- | --- | --- |
| Power on the workload at SS, 800 ps | at most 72.0 mW by sign-off (goal) | 68.80 mW | 68.64 mW |
| Energy a sample, macros counted once | at most 4.8 pJ at 5.0 GS/s | 4.16 pJ | 4.13 pJ |
| Cells on the workload | at most 17.9 mW (own figure, `make power-split`) | 17.85 mW | 17.69 mW |
| Throughput | 4 samples a cycle, no stall | 4.00 (bench `workload`) | 4.00 |
| Later reader to output | at most 8 cycles, constant | 6 in every run and offset | 6 |
| Output to adapted tap | at most 10 cycles | 9 | 9 |
| Set load, request to staging | at most 4 cycles | 3 | 3 |
| Core clock at SS with OCV, 28 ps uncertainty | setup slack >= 0 at 800 ps | +39.1 ps | +43.5 ps |
| Tap update loop in one cycle | setup slack >= 0, no skew credit | +45.2 ps, 0.3 ps of credit | +47.0 ps, 0.3 ps of credit |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | +10.5 ps | +10.1 ps |
| Scan shift at 100 MHz | setup and hold slack >= 0 | +5,629 ps, +10.5 ps | +5,473 ps, +10.1 ps |
| Port budgets (375, 425, 450 ps, 2.0 ns) | met from the mean arrival, port registers within 40 ps of it | met, within 8.1 ps | met, within 9.4 ps |
| Core clock skew at SS | at most 30 ps (own check) | 17.6 ps (19.1 ps at FF) | 24.7 ps |
| Detector, worst adverse skew at SS | at most 20 ps (own check) | 16.3 ps | 16.2 ps |
| Macro clocks | each macro through its own gate from the store's part of the tree (own check) | 16 of 16, gates within 5 um of their pins | 16 of 16 |
| Spare cells | at least 1% of the cells, in modules of every kind, every register within 30 um of one, the listed units at least their share (own check) | 616 in 56 modules, 1.78% with ties, 22.8 um at worst | none |
| Outline | 248.40 by 126.36 um, pins of release 1.4 | 31,388 um2, 203 pins as in release 1.4 | 31,388 um2, 203 pins as in release 1.3 |
| Starting utilization | 52% +- 1 point | 52.3% (own check) | 52.3% |
| SLVT share | at most 28% | 2.5% (own check) | 3.6% |
| Cells | at most 60,000 | 37,769 | 35,586 |
| Static IR drop at SS | at most 3% a rail | 0.30% (1.9 mV) | 0.47% (2.9 mV) |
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
| `make check-spares` | the spare modules of the final layout against their targets, and unchanged since placement (`check-spares-placed` on the placed layout, `check-spares-selftest` on bad copies) |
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
