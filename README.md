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

![Hyades-EQ release 1.6 in run r15, 248.40 by 126.36 um: store macros in two rows, standard cells coloured by unit, spare modules in magenta with the 13 spares used by release 1.6 in black, pins on the four edges](doc/images/layout.png)

*The layout of release 1.6 (run r15), north up, with no power grid drawn.
The 16 store macros (blue-grey) stand as back-to-back pairs in two rows.
Standard cells are coloured by unit: detector red, FIR array blue,
adaptation yellow, aligners purple, store logic green and other logic grey.
The 56 spare modules are drawn in magenta, enlarged, and the 13 spares that
release 1.6 connects in black, in five modules by the register port. Fill
is light grey and the pins are red.*

## Status

Release 1.6 is commit c0c6883. It adds `ERR_COUNT` (`CTRL` bit 4), which
lets `ERR_SUM` count with the coefficients frozen, and a revision field in
`ID` (doc/interface.rst). It was taken after release 1.5's masks as a
metal-only ECO on release 1.5's spare cells (`eco/err_count`, doc/eco.rst):
12 spare gates and a spare register in 5 modules, 27 nets and 403 um of wire,
with every cell, fill cell, tap, pin and base layer of release 1.5 unchanged
and the masks M2 to M7 and V1 to V6 made again.

Run r15 (runs/r15-release-1.6.rst) ran `make signoff SIGNOFF_ARGS=--record`
in a clone of that commit whose build folder began empty. It rebuilt release
1.5 to GDS and signed it off, then made the ECO on it and signed off release
1.6, each with the project's own checks before it and the path class report
after it. Both gave SIGNOFF PASS in both modes, release 1.6 with its
`[frozen]` table against release 1.5 and no cell added, removed, moved or
resized. `make signoff-941` passed on release 1.6's layout, so one GDS still
serves both products (doc/integration.rst).

What is closed in release 1.6: every target in the table below; the ECO's
checks (instances, base-layer XOR, routing, the patched bench on its netlist,
its netlist and the netlist that sign-off's equivalence reads both proved
equal to the patched RTL, the spare check with the used spares listed), each
seen to fail on a bad ECO; sign-off's `equiv` deciding every point, which the
rehearsal's had not; and R62 to R67 of the review (doc/design_review.rst).

What is open or rests on estimates:

- The cells' figure is 17.85 mW against 17.9 mW in both releases, and the
  spare registers take 0.06 mW with their clock running.
- The macros' power is their view's, and sign-off adds the limits' 3 mW a
  macro as the specification's IR assumption of 16 active macros (the row in
  signoff/pending). The store macro has a typical view only.
- The IR drop is static and fed at the block's own M9 pins. ASAP7 has no LVS
  deck, so sign-off traced the GDS's metal and vias to the cells' pins. The
  DRC deck ran on 65 of the die's 325 windows.
- Sign-off's `rtl` check leaves 13 register next states of release 1.6 (12
  of release 1.5) to random runs; the project's own proofs leave none.
- Three mutants of sign-off's default draw survive in both releases, and the
  patched bench's replay checks of `ERR_COUNT` hold only at 800 ps.
- `TAPS` other than 9 is tested only on edited copies, and the clock tree is
  balanced at SS only.

## Targets and results

| Target (specification) | Limit | Release 1.6, run r15 | Release 1.5, run r15 |
| --- | --- | --- | --- |
| Power on the workload at SS, 800 ps | at most 72.0 mW by sign-off (goal) | 68.80 mW | 68.80 mW |
| Energy a sample, macros counted once | at most 4.8 pJ at 5.0 GS/s | 4.16 pJ | 4.16 pJ |
| Cells on the workload | at most 17.9 mW (own figure, `make power-split`) | 17.85 mW | 17.85 mW |
| Throughput | 4 samples a cycle, no stall | 4.00 (bench `workload`) | 4.00 |
| Later reader to output | at most 8 cycles, constant | 6 in every run and offset | 6 |
| Output to adapted tap | at most 10 cycles | 9 | 9 |
| Set load, request to staging | at most 4 cycles | 3 | 3 |
| Core clock at SS with OCV, 28 ps uncertainty | setup slack >= 0 at 800 ps | +38.3 ps | +39.1 ps |
| Tap update loop in one cycle | setup slack >= 0, no skew credit | +45.2 ps, 0.3 ps of credit | +45.2 ps, 0.3 ps of credit |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | +10.5 ps | +10.5 ps |
| Scan shift at 100 MHz | setup and hold slack >= 0 | +5,629 ps, +10.5 ps | +5,629 ps, +10.5 ps |
| Port budgets (375, 425, 450 ps, 2.0 ns) | met from the mean arrival, port registers within 40 ps of it | met, within 8.1 ps | met, within 8.1 ps |
| Core clock skew at SS | at most 30 ps (own check) | 17.6 ps (19.1 ps at FF) | 17.6 ps (19.1 ps at FF) |
| Detector, worst adverse skew at SS | at most 20 ps (own check) | 16.3 ps | 16.3 ps |
| Macro clocks | each macro through its own gate from the store's part of the tree (own check) | 16 of 16, gates within 5 um of their pins | 16 of 16 |
| Spare cells | at least 1% of the cells, in modules of every kind, every register within 30 um of one (own check) | 13 used, 603 left, the rest untouched | 616 in 56 modules, 1.78% with ties |
| Metal-only change | base layers, pins and outline of release 1.5, no cell added, moved or resized (sign-off `frozen` and goals) | 0 changes, 29 nets rerouted, 12 masks new | n/a |
| Outline | 248.40 by 126.36 um, pins of release 1.5 | 31,388 um2, 203 pins as in release 1.5 | 31,388 um2, 203 pins as in release 1.4 |
| Starting utilization | 52% +- 1 point | 52.3%, release 1.5's floorplan | 52.3% (own check) |
| SLVT share | at most 28% | 2.5% (own check) | 2.5% |
| Cells | at most 60,000 | 37,769 | 37,769 |
| Static IR drop at SS | at most 3% a rail | 0.30% (1.9 mV) | 0.30% (1.9 mV) |
| DRC, LVS | clean | 0 violations, LVS clean by tracing | the same |
| Withdrawn 256x128 shape | in no view or netlist | none (own check) | none |

"Own check" marks a figure of the project's own checks, which `make signoff`
runs before each sign-off. Of release 1.6's, the spare, scan, reset and
withdrawn-shape checks run there, and the clock, detector, macro clock and
SLVT checks ran on its layout after the sign-off in the same clone. The power figures include the 48 mW that sign-off
adds for the macros; the cells' figure is `make power-split`'s total on the
sign-off run less the macros' view. The tap loop's figures are the path class
report's on sign-off's SS extraction.

## Releases

The main line builds release 1.6 (`make release-layout`, `make handoff`).
Each earlier release stays buildable at its commit (`make release-views
RELEASE=1.5`), and runs/index.rst lists every run.

| Release | Commit | Run | Change |
| --- | --- | --- | --- |
| 1.6 | c0c6883 | r15 | `ERR_COUNT` and the `ID` revision, a metal-only ECO on release 1.5's spares |
| 1.5 | 3908b47 | r14 | release 1.4 laid out again with spare cells in its base layers |
| 1.4 | c5de1fa | r13 | power recovery of the 1.25 GHz grade |
| 1.3 | 951c4dd | r12 | the 1.25 GHz grade (800 ps) |
| 1.2 | 16c5538 | r11 | the 1.0625 GHz grade with `SAT` in the sources |
| 1.1 | 8416a85 | r10 | `SAT`, a functional ECO on release 1.0 |
| 1.0 | 999ca6f | r09 | first release |

## Using the repository

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout and
Verilator, and four team tools for synthesis, place and route, simulation and
equivalence. tools/README.rst names them, gives their versions and tells which
tool runs each step.

| Command | What it does |
|---|---|
| `make test` | what CI runs: a check that every tool is installed, sign-off's lock, design, bench, coverage and mutant checks, the bench in the simulator with the bound checks and their self-test, the store macro clock checks and their self-test, the ERR_SUM saturation run and its self-test, the platform race check and its self-test, the power split's self-test, the flow through placement with the floorplan, scan, reset and withdrawn-shape checks and the self-tests of every own check, the metal-only ECO's instance and base layer checks on small generated layouts, equivalence of the placed netlist with the RTL, the early sign-off, and release 1.6's patched bench on its RTL and on release 1.5's |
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
| `make signoff` | release 1.5 to GDS and its sign-off, then release 1.6's ECO and its sign-off, each with the project's own checks before it and the path classes on sign-off's extraction after it (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make release-layout` | release 1.6's layout: release 1.5's with the metal-only ECO `err_count` |
| `make signoff-941` | sign-off's timing, power and drop checks of release 1.6's layout with the core clock at 941 ps |
| `make path-classes PATH_STAGE=5_1_grt` | the worst path of each unit and path class at one stage, the tap loop found by query, with depth, wire share and skew |
| `make handoff` | release 1.6's GDS, LEF, Liberty for each corner, netlist, SPEF and standalone constraints in build/handoff |
| `make handoff-check` | the hand-off views read back: standalone against project constraints, the block in a top at each corner, the netlist with its SPEF and both modes' standalone constraints at each corner, the LEF against the GDS, and the outline and pins against release 1.5's |
| `make release-views RELEASE=1.5` | a release's views (1.0, 1.1, 1.2, 1.3, 1.4 or 1.5), built and read back in a work tree of its commit under build/releases, with their checksums |
| `make release-fold-check` | release 1.1's patched copy against rtl/, tb/ and model/, file for file |
| `make eco-final ECO_NAME=NAME` | a functional ECO on the routed database, by the method of doc/eco.rst; release 1.1 was its last run |
| `make metal-eco-final ECO_NAME=NAME` | a metal-only ECO on the spare cells of the release (release 1.5's layout by default), by the method of doc/eco.rst, to GDS, with the netlist that sign-off's equivalence reads |
| `make eco-sim ECO_NAME=NAME` | every bench run of an ECO's patched copy in the simulator; `make eco-bench-selftest` runs the patched bench on the release's RTL, which must fail |
| `make metal-eco-check ECO_NAME=NAME` | its instance, base layer, routing, patched bench and equivalence checks, and `metal-eco-check-own` its spare, scan and reset checks; `make metal-eco-selftest` runs them on bad ECOs made from it |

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
  and how release 1.6 was made as a metal-only ECO on release 1.5's spare
  cells, with the checks and the rehearsal, for the next ECO to follow.
- doc/rebank.rst: the store rebanked from the withdrawn 256x128 macro to
  sixteen 256x64 macros.
- doc/verification.rst: the bench runs, coverage, mutants and known gaps.
- doc/integration.rst: placing the block in the SoC, budgets, clocks, resets,
  scan chains, power, the hand-off views and their checks.
- runs/: the table of runs and a record of each run that decided something.
