# Hyades-EQ

Hyades-EQ is the two-reader adaptive equalizer of a hard disk drive read
channel, between timing recovery and the main detector. Every cycle of its
1.0625 GHz core clock it aligns four 6-bit samples of each of two readers,
filters both with one shared 9-tap-per-reader FIR array into four 10-bit
equalized samples (4.25 GS/s), decides them with a sliding-block tentative
Viterbi detector against a three-tap partial-response target, and adapts the
taps and the target by sign-sign LMS. A store of 16 single-port
`fakeram_256x64` macros keeps one coefficient set for each head and zone. The
block is one flat level, `hyades_eq`, on ASAP7.

![Hyades-EQ release 1.2 after routing in run r11, 248.40 by 126.36 um: store macros in two rows, standard cells coloured by unit, pins on the four edges](doc/images/layout.png)

*The routed layout of release 1.2 (run r11), north up, with no power grid
drawn. The 16 store macros (blue-grey) stand as back-to-back pairs in two
rows. Standard cells are coloured by unit: detector red, FIR array blue,
adaptation yellow, aligners purple, store logic green and other logic grey.
Fill is light grey and the pins are red. doc/images/clock_tree.png draws the
core clock's nets by level over the same floorplan.*

## Status

Release 1.2 is commit 16c5538. It has the function of release 1.1 (the
register `SAT` at 0x06 included), folded into the sources and synthesized
afresh, in a new layout with the outline, pins, macro places and power grid
of release 1.1. Its clock tree is built from the floorplan's data flow: a
trunk from the pin to one root at the centre of each region, balanced by
script, with the store's macros on the store's root (doc/specification.rst,
*Clock tree*). Run r11 (runs/r11-release-1.2.rst) ran `make signoff` in a
clean checkout of that commit with an empty build folder: SIGNOFF PASS in
both modes (`func` and `shift`), 29 checks, with the project's own checks
passing before it. The views were then built and read back with `make
handoff` and `make handoff-check`, which also compares the abstract's outline
and pins with release 1.1's.

Earlier releases stay buildable at their own commits: release 1.1 is commit
8416a85 (run r10), a functional ECO on release 1.0 (doc/eco.rst), and release
1.0 is commit 999ca6f (run r09). `make release-views RELEASE=1.1` (or `1.0`)
builds and reads back a release's views in a work tree of its commit.

What is closed in release 1.2: every target of the specification in the table
below, the 29 checks of the sign-off, and the project's own checks of the
floorplan, the clock tree (skew, the detector's skew between every pair of
its registers, each macro's clock feed), the SLVT share, the scan chains, the
reset and the withdrawn memory shape. Review items R15 (the detector's
branch copied across the tree) and R19 (macros on detector drivers) are
closed, and R28 to R35, from the review of the clock plan, are fixed
(doc/design_review.rst). The final netlist is proved equal to the folded RTL
by the project's own proof.

What is open or rests on estimates:

- The store macro has a typical view only. Paths to and from the macros are
  timed with its typical delays and a 10% derate. doc/integration.rst lists
  what this affects.
- The IR drop is static and is fed at the block's own M9 pins. The chip grid's
  drop comes on top.
- ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The DRC deck ran on 65 of the die's 325 windows, and about 70,800 markers in
  12 rules that stock blocks break too are not judged.
- The sign-off proves the synthesized netlist equal to the RTL with scan held
  off, which the project's scan shift simulation covers, and 41 of 4,659
  registers' next states rest on 64 random runs of 20,000 cycles, not on a
  proof. The project's own proof of the final netlist against the RTL leaves
  no point open.
- The sign-off's power adds the limits' 3 mW a macro to the macro's typical
  view, so its total counts the macros at 95.7 mW, twice the specification's
  48 mW (the row in signoff/pending). The IR drop is computed at that power.
- The saturation of `ERR_SUM` is reached only by `make sim-long`, and the
  stop of updates from edge `C+4` to *L* of a register write is seen only by
  a check bound into the RTL. Both run in the simulator in `make test`, not in
  the sign-off's bench, which may not reach inside the design.
- Three mutants of the sign-off's default draw survive its mutant check,
  because no output can show them. The checks bound into the RTL fail on each
  of them in the simulator (`make sim-checks-selftest`).
- `TAPS` other than 9 is tested only on edited copies in the simulator.
- The clock tree is balanced at SS only (skew 21.9 ps at SS and 15.7 ps at FF
  by the project's check), and its trim can only add or take off a pad, so a
  late head without a pad stays late by up to about 9 ps.
- Hold at FF is +9.1 ps, against +10.2 ps in release 1.1, on a scan link
  between two roots. The SLVT share rose from 11.6% to 14.7%.
- The 40 ps repair margin is shown to be still needed by one pair of runs on
  one netlist (runs/r11-release-1.2.rst).

## Targets and results

| Target (specification) | Limit | Release 1.2, run r11 | Release 1.1, run r10 |
|---|---|---|---|
| Throughput | 4 samples a cycle, no stall | 4.00 (bench `workload`) | 4.00 |
| Later reader to output | at most 8 cycles, constant | 6 in every run and offset | 6 |
| Output to adapted tap | at most 10 cycles | 9 | 9 |
| Set load, request to staging | at most 4 cycles | 3 | 3 |
| Core clock 941 ps at SS with OCV, 28 ps uncertainty | setup slack >= 0, and at least release 1.1's +70.3 ps | +112.9 ps | +70.3 ps |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | +9.1 ps | +10.2 ps |
| Scan shift at 100 MHz | setup and hold slack >= 0 | +5,535 ps, +9.1 ps | +5,459 ps, +10.2 ps |
| Port budgets (375, 425, 450 ps, 2.0 ns) | met from the mean arrival, port registers within 47 ps of it | met, port registers within 9.7 ps of it | met, within 7.0 ps |
| Core clock skew at SS | at most 30 ps (own check) | 21.9 ps | 18.7 ps |
| Mean clock arrival at SS | no later than release 1.1's | 218.5 ps | 286.1 ps |
| Clock tree power on the workload | no more than release 1.1's | 2.54 mW | 2.61 mW |
| Detector, worst adverse skew at SS | at most 20 ps (own check) | 18.2 ps | 45.0 ps |
| Macro clock feeds | every macro from the store's part of the tree (own check) | 16 of 16 | 0 of 16 |
| Outline | at most 31,400 um2, pins of release 1.1 | 31,388 um2 (248.40 by 126.36 um), 203 pins as in release 1.1 | 31,388 um2 |
| Starting utilization | 52% | 52.2% (own check) | 52.2% |
| SLVT share | at most 28% | 14.7% (own check) | 11.6% |
| Static IR drop at SS | at most 3% a rail | 0.55% (3.5 mV) | 0.55% (3.5 mV) |
| DRC, LVS | clean | 0 violations, LVS clean by tracing | the same |
| Withdrawn 256x128 shape | in no view or netlist | none (own check) | none |

"Own check" marks a figure of the project's own checks, which `make signoff`
runs before the sign-off. The release 1.1 figures of the clock, detector and
macro checks come from the same checks run on run r10's layout. Power at SS
on the bench's workload is 112.2 mW in release 1.2 and 112.0 mW in release
1.1 (doc/integration.rst gives its split). runs/index.rst lists the earlier
runs.

## Using the repository

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout and
Verilator, and four team tools for synthesis, place and route, simulation and
equivalence. tools/README.rst names them, gives their versions and tells which
tool runs each step.

| Command | What it does |
|---|---|
| `make test` | what CI runs: a check that every tool is installed, sign-off's lock, design, bench, coverage and mutant checks, the bench in the simulator with the bound checks and their self-test, the ERR_SUM saturation run and its self-test, the flow through placement with the floorplan, scan, reset and withdrawn-shape checks and the self-tests of every own check, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan and placement into build/flow |
| `make place-report` | the same, with slack, congestion and a picture |
| `make equivalence` | equivalence of the last netlist with the RTL |
| `make early` | early sign-off of the placed design |
| `make sim` | every bench run in the simulator, with the checks bound into the RTL |
| `make sim-long` | the ERR_SUM saturation run in the simulator, about 50 s |
| `make eco` | the post-route timing ECO on the routed database, with its report in build/flow/reports/eco.rpt |
| `make final-report` | clock tree, routing, ECO, GDS, report and pictures |
| `make clock-report` | the trunk, roots, clock gates and pads of the clock tree with their arrivals at SS and FF |
| `make clock-image` | the core clock's nets by level over the floorplan |
| `make check-detector-skew`, `make check-macro-clock` | the detector's worst adverse skew over every pair of its registers, and each macro's clock feed |
| `make detector-report` | the detector's register placement, clock arrivals and worst paths of one stage's database |
| `make signoff` | the project's own checks and the whole sign-off (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and standalone constraints in build/handoff |
| `make handoff-check` | the hand-off views read back: standalone against project constraints, the block in a top at each corner, the LEF against the GDS, and the outline and pins against release 1.1's |
| `make release-views RELEASE=1.1` | an earlier release's views (1.0 or 1.1), built and read back in a work tree of its commit under build/releases, with their checksums |
| `make release-fold-check` | release 1.1's patched copy against rtl/, tb/ and model/, file for file |
| `make eco-final ECO_NAME=NAME` | a functional ECO on the routed database, by the method of doc/eco.rst; release 1.1 was its last run |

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
  for the next ECO to follow.
- doc/rebank.rst: the store rebanked from the withdrawn 256x128 macro to
  sixteen 256x64 macros.
- doc/verification.rst: the bench runs, coverage, mutants and known gaps.
- doc/integration.rst: placing the block in the SoC, budgets, clocks, resets,
  scan chains, power, the hand-off views and their checks.
- runs/: the table of runs and a record of each run that decided something.
