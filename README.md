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

![Hyades-EQ release 1.1 after routing in run r10, 248.40 by 126.36 um: store macros in two rows, standard cells coloured by unit, the cells of the ECO in black, pins on the four edges](doc/images/layout.png)

*The routed layout of release 1.1 (run r10), north up, with no power grid
drawn. The 16 store macros (blue-grey) stand as back-to-back pairs in two
rows. Standard cells are coloured by unit: detector red, FIR array blue,
adaptation yellow, aligners purple, store logic green and other logic grey.
The 329 cells that the ECO of release 1.1 added are drawn larger, in black.
Fill is light grey and the pins are red.*

## Status

Release 1.1 is commit 8416a85. It adds the register `SAT` (address 0x06),
which tells the firmware that adaptation drove a tap or a target to a limit,
as a functional ECO on the routed layout of release 1.0: the outline, the
pins, the floorplan and the place of every cell of release 1.0 are unchanged,
and 329 cells were added (doc/eco.rst). Run r10 (runs/r10-eco-sat.rst)
ran `make signoff` in a clean checkout of that commit with an empty build
folder. It rebuilt release 1.0 byte for byte, signed it off again, applied the
ECO and signed off release 1.1. Both give SIGNOFF PASS in both modes (`func`
and `shift`), with the frozen table and the ECO's goals met, and the
project's own checks pass on both layouts. In the table below, the release
1.1 column comes from its sign-off in run r10, and the release 1.0 column from
run r09, which run r10 repeated figure for figure.

Release 1.0 is commit 999ca6f, signed off in run r09 (runs/r09-release.rst).
Its RTL, constraints and scripts are those that `make` still builds. Release
1.1's RTL and bench change are patches in eco/sat_status/, which `make
eco-src` applies to a copy in build/.

What is closed, for both releases: every target of the specification in the
table below, 29 checks of the release 1.0 sign-off and 30 of release 1.1's
(which adds the frozen table), and the project's
own checks of the floorplan, the clock tree, the SLVT share, the scan chains,
the reset and the withdrawn memory shape. For release 1.1 also the
equivalence of its netlist with the patched RTL, which the netlist of release
1.0 fails, and the review of the change (R21 to R27 in doc/design_review.rst).

What is open or rests on estimates, in both releases:

- The store macro has a typical view only. Paths to and from the macros are
  timed with its typical delays and a 10% derate. doc/integration.rst lists
  what this affects.
- The IR drop is static and is fed at the block's own M9 pins. The chip grid's
  drop comes on top.
- ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The DRC deck ran on 65 of the die's 325 windows, and about 69,000 markers in
  12 rules that stock blocks break too are not judged.
- The sign-off proves the netlist equal to the RTL with scan held off, which
  the project's scan shift simulation covers, and 35 of 15,234 compare points
  in release 1.0 and 46 of 15,255 in release 1.1 rest on 20,000 random cycles,
  not on a proof. None of release 1.1's are in the new logic, and the
  project's own proof (`make eco-equivalence`) found release 1.1's netlist
  equal to the patched RTL with no point left open.
- The sign-off's power adds the limits' 3 mW a macro to the macro's typical
  view, so its total counts the macros at 95.7 mW, twice the specification's
  48 mW (the row in signoff/pending). The IR drop is computed at that power.
- The saturation of `ERR_SUM` is reached only by `make sim-long`, and the
  stop of updates from edge `C+4` to *L* of a register write is seen only by
  a check bound into the RTL. Both run in the simulator in `make test`, not in
  the sign-off's bench, which may not reach inside the design.
- Three mutants of the sign-off's default draw survive its mutant check in
  both releases, because no output can show them. The checks bound into the
  RTL fail on each of them in the simulator (`make sim-checks-selftest`).
- `TAPS` other than 9 is tested only on edited copies in the simulator.
- R15 and R19 of doc/design_review.rst stay open in both releases: the tree
  builder copies the detector's clock branch into six drivers on different
  leaves, and four macros hang on detector drivers. The timing holds, and the
  ECO of release 1.1 did not touch the clock tree beyond its new registers.

Open in release 1.1 only:

- The random bench runs never read `SAT` at 1, because adaptation pulls a tap
  near a limit back inward. The directed cases in `limits` and `resets` set
  and read both bits.
- The leaf nets that gained an ECO register were routed again whole, and the
  clock arrival of every core clock register of release 1.0 moved by up to
  1.7 ps at SS (`make eco-clock-compare`).
- The new logic adds no gate to the tap update loop, but it loads the outputs
  of the registers that it reads. The loop's worst setup slack at SS fell from
  161.2 to 149.6 ps by the flow's extraction, and the path of a port store
  write into the taps, whose take logic the ECO copied onto the store's
  `live_index` registers, from +148.2 to +115.8 ps at sign-off. The block's
  worst path is unchanged (runs/r10-eco-sat.rst).

## Targets and results

| Target (specification) | Limit | Release 1.1, run r10 | Release 1.0, run r09 |
|---|---|---|---|
| Throughput | 4 samples a cycle, no stall | 4.00 (bench `workload`) | 4.00 |
| Later reader to output | at most 8 cycles, constant | 6 in every run and offset | 6 |
| Output to adapted tap | at most 10 cycles | 9 | 9 |
| Set load, request to staging | at most 4 cycles | 3 | 3 |
| Core clock 941 ps at SS with OCV, 28 ps uncertainty | setup slack >= 0 | +70.3 ps | +70.4 ps |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | +10.2 ps | +10.2 ps |
| Scan shift at 100 MHz | setup and hold slack >= 0 | +5,459 ps, +10.2 ps | +5,459 ps, +10.2 ps |
| Port budgets (375, 425, 450 ps, 2.0 ns) | met from the mean arrival, port registers within 47 ps of it | met, port registers within 7.0 ps of it | met, within 7.1 ps |
| Outline | at most 31,400 um2 | 31,388 um2 (248.40 by 126.36 um) | 31,388 um2 |
| Starting utilization | 52% | 52.2% (own check) | 52.1% |
| SLVT share | at most 28% | 11.6% (own check) | 11.7% |
| Static IR drop at SS | at most 3% a rail | 0.55% (3.5 mV) | 0.55% (3.5 mV) |
| DRC, LVS | clean | 0 violations, LVS clean by tracing | the same |
| Withdrawn 256x128 shape | in no view or netlist | none (own check) | none |
| ECO: existing cells moved | 0 | 0 | |
| ECO: cells added, removed, nets routed again | at most 682, 0 and 1,310 (twice the estimate) | 329, 0 and 669 | |

"Own check" marks a figure of the project's own checks, which `make signoff`
runs before each sign-off. Power at SS on the bench's workload is 112.0 mW
in release 1.1 and 111.9 mW in release 1.0 (doc/integration.rst gives its
split). runs/index.rst lists the earlier runs.

## Using the repository

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout and
Verilator, and four team tools for synthesis, place and route, simulation and
equivalence. tools/README.rst names them, gives their versions and tells which
tool runs each step.

| Command | What it does |
|---|---|
| `make test` | what CI runs: a check that every tool is installed, sign-off's lock, design, bench, coverage and mutant checks, the bench in the simulator with the bound checks and their self-test, the ERR_SUM saturation run and its self-test, the flow through placement with the floorplan, scan, reset and withdrawn-shape checks and the self-tests of every own check, equivalence of the placed netlist with the RTL, the early sign-off, and for release 1.1 the patched copy, its synthesis, its equivalence with the patched RTL and sign-off's lock, design and bench checks on it |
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
| `make detector-report` | the detector's register placement, clock arrivals and worst paths of one stage's database |
| `make eco-src` | the sources of release 1.1: a copy in build/eco/sat_status/src with the patches of eco/sat_status applied |
| `make eco-final` | release 1.1: the ECO on the routed database of release 1.0, then the final stage to GDS |
| `make eco-report` | pictures of release 1.1's layout, with the ECO's cells drawn in black |
| `make eco-clock-compare` | the clock arrival of every register of both releases, and how far the shared ones moved |
| `make eco-path-compare` | the worst slack of the tap update loop and of the other paths that the ECO loads, in both releases |
| `make signoff` | release 1.0 and release 1.1 each with the project's own checks and the whole sign-off; for release 1.1 also its equivalence with the patched RTL and its self-test (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and standalone constraints of release 1.1 in build/handoff; with `RELEASE=1.0`, those of release 1.0 in build/handoff_1.0 |
| `make handoff-check` | the hand-off views read back: standalone against project constraints, the block in a top at each corner, the LEF against the GDS (`RELEASE=1.0` as above) |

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
