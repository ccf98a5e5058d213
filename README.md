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

![Hyades-EQ after routing in run r09, 248.40 by 126.36 um: store macros in two rows, standard cells coloured by unit, pins on the four edges](doc/images/layout.png)

*The routed layout of run r09, north up, with no power grid drawn. The 16
store macros (blue-grey) stand as back-to-back pairs in two rows. Standard
cells are coloured by unit: detector red, FIR array blue, adaptation yellow,
aligners purple, store logic green and other logic grey. Fill is light grey
and the pins are red.*

## Status

Release 1.0 is commit 999ca6f, tagged `v1.0`. Its whole sign-off from a
clean checkout and an empty build folder, run r09 (runs/r09-release.rst),
gives SIGNOFF PASS in both modes (`func` and `shift`), the hand-off views are
built and read back, and the project's own checks pass. The layout is that of
commit 435705e, whose sign-off run r08 gave the same figures. Every figure
below comes from run r09. The RTL was frozen at commit f97e165 and changed
after that only by commit 97908ca, which fixes two faults that bench runs
showed (R11 and R13 in doc/design_review.rst).

What is closed: every target of the specification in the table below, 29
checks of the sign-off, and the project's own checks of the floorplan, the
clock tree, the SLVT share, the scan chains, the reset and the withdrawn
memory shape. The sign-off's checks frozen, antenna, rebuilt and levels do not
apply to this block, and its record check wrote runs/signoff.csv instead of
comparing with it.

What is open or rests on estimates:

- The store macro has a typical view only. Paths to and from the macros are
  timed with its typical delays and a 10% derate. doc/integration.rst lists
  what this affects.
- The IR drop is static and is fed at the block's own M9 pins. The chip grid's
  drop comes on top.
- ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The DRC deck ran on 65 of the die's 325 windows, and 69,087 markers in 12
  rules that stock blocks break too are not judged.
- The netlist is proved equal to the RTL with scan held off, which the
  project's scan shift simulation covers, and 35 of 15,234 compare points rest
  on 20,000 random cycles, not on a proof.
- The sign-off's power adds the limits' 3 mW a macro to the macro's typical
  view, so its 111.9 mW counts the macros at 95.7 mW, twice the
  specification's 48 mW. The IR drop is computed at that power.
- The saturation of `ERR_SUM` is reached only by `make sim-long`, and the
  stop of updates from edge `C+4` to *L* of a register write is seen only by
  a check bound into the RTL. Both run in the simulator in `make test`, not in
  the sign-off's bench, which may not reach inside the design.
- Three mutants of the sign-off's default draw survive its mutant check,
  because no output can show them. The checks bound into the RTL fail on each
  of them in the simulator (`make sim-checks-selftest`). Two mutants of the
  draw `--seed 2` hold clock gates open and are not checked
  (doc/verification.rst).
- `TAPS` other than 9 is tested only on edited copies in the simulator.
- A review of the release layout (R15 to R20 in doc/design_review.rst) found
  that the tree builder copies the detector's clock branch into six drivers
  on different leaves (R15), and that four macros hang on detector drivers
  (R19). The timing holds, and both stay open in release 1.0. The fixes of
  R16 to R18 came after the release and leave its layout unchanged.

## Targets and results

| Target (specification) | Limit | Measured in run r09 |
|---|---|---|
| Throughput | 4 samples a cycle, no stall | 4.00 (bench `workload`) |
| Later reader to output | at most 8 cycles, constant | 6 in every run and offset |
| Output to adapted tap | at most 10 cycles | 9 |
| Set load, request to staging | at most 4 cycles | 3 |
| Core clock 941 ps at SS with OCV, 28 ps uncertainty | setup slack >= 0 | +70.4 ps |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | +10.2 ps |
| Scan shift at 100 MHz | setup and hold slack >= 0 | +5,459 ps, +10.2 ps |
| Port budgets (375, 425, 450 ps, 2.0 ns) | met from the mean arrival, port registers within 47 ps of it | met, port registers within 7.1 ps of it |
| Outline | at most 31,400 um2 | 31,388 um2 (248.40 by 126.36 um) |
| Starting utilization | 52% | 52.1% (own check) |
| SLVT share | at most 28% | 11.7% (own check) |
| Static IR drop at SS | at most 3% a rail | 0.55% (3.5 mV) |
| DRC, LVS | clean | 0 violations, LVS clean by tracing |
| Withdrawn 256x128 shape | in no view or netlist | none (own check) |

"Own check" marks a figure of the project's own checks, which `make signoff`
runs before the sign-off. Power at SS on the bench's workload is 111.9 mW
(doc/integration.rst gives its split). runs/index.rst lists the earlier runs.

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
| `make detector-report` | the detector's register placement, clock arrivals and worst paths of one stage's database |
| `make signoff` | the project's own checks and the whole sign-off of the finished layout (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and standalone constraints in build/handoff |
| `make handoff-check` | the hand-off views read back: standalone against project constraints, the block in a top at each corner, the LEF against the GDS |

build/ holds every result and is never committed. Each stage is redone only
when its inputs' content changes.

## Documents

- doc/specification.rst: the design, its arithmetic, pipelines, store, clocks
  and sizes.
- doc/interface.rst: ports, registers, the register handshake, collisions and
  resets.
- doc/design_review.rst: faults found in the plan, their fixes and the tests
  that cover them.
- doc/rebank.rst: the store rebanked from the withdrawn 256x128 macro to
  sixteen 256x64 macros.
- doc/verification.rst: the bench runs, coverage, mutants and known gaps.
- doc/integration.rst: placing the block in the SoC, budgets, clocks, resets,
  scan chains, power, the hand-off views and their checks.
- runs/: the table of runs and a record of each run that decided something.
