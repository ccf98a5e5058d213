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

![Hyades-EQ after routing, 248 by 126 um: the store macros in two rows along the north and south edges, the FIR array and detector in the band between them, the power grid over all](doc/images/layout.png)

The picture shows the routed metal from M3 to M9 of run r07, drawn from the
GDS by `make final-report` (flow/layout_image.py). doc/images/placement.png
shows the placed cells of run r02.

**Status: signed off.** The whole sign-off gives SIGNOFF PASS in both modes
(`func` and `shift`) in run r07, from an empty build folder, and the project's
own checks pass. The RTL was frozen at commit f97e165 and changed after that
only by commit 97908ca, which fixes two faults that bench runs showed (R11 and
R13 in doc/design_review.rst).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples a cycle, no stall | 4.00 | r07, bench `workload` |
| Later reader to output | at most 8 cycles, constant | 6 at offsets -32, 0, +17, +32 | r07, bench |
| Output to adapted tap | at most 10 cycles | 9 | r07, bench `latency` |
| Set load, request to staging | at most 4 cycles | 3 | r07, bench `latency` |
| Core clock 941 ps at SS with OCV, 28 ps uncertainty | setup slack >= 0 | +21.6 ps | r07 |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | +9.6 ps | r07 |
| Scan shift at 100 MHz | setup and hold >= 0 | +5,536 ps, +9.6 ps | r07 |
| Port budgets (375, 425, 450 ps, 2.0 ns) | met from the mean arrival | met, port registers within 12.2 ps of it | r07 |
| SLVT share | at most 28% | 10.4% | r07, own check |
| Static IR drop at SS | at most 3% a rail | 0.55% (3.5 mV) | r07 |
| Starting utilization | 52% | 52.1% | r07, own check |
| DRC, LVS | clean | 0 violations, clean | r07 |
| Withdrawn 256x128 shape | in no view or netlist | none | r07, own check |

All figures come from run r07 at commit 5adddf0. runs/index.rst lists every
run, and runs/r07-store-fixes.rst gives the sign-off report's verdict lines and
compares the figures with r06, the last run on the frozen RTL, whose setup
slack was +70.3 ps. The main figures are recorded in runs/signoff.csv.

## Using the repository

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, KLayout and Verilator, and four team tools for
synthesis, place and route, simulation and equivalence. tools/README.rst
names them, gives their versions and tells which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, coverage and mutant checks, the bench in the simulator with the bound checks, the ERR_SUM saturation run, the flow through placement with the floorplan, scan, reset and withdrawn-shape checks and the self-tests of every own check, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make synth` | synthesis into build/synth |
| `make place-report` | floorplan and placement into build/flow, with slack, congestion and a picture |
| `make equivalence` | equivalence of the last netlist with the RTL |
| `make early` | early sign-off of the placed design |
| `make sim` | every bench run in the simulator, with the checks bound into the RTL |
| `make sim-long` | the ERR_SUM saturation run in the simulator, about 50 s |
| `make final-report` | clock tree, routing, GDS, report and picture |
| `make signoff` | the project's own checks and the whole sign-off of the finished layout |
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
  power, the hand-off views and their checks.
- runs/: the table of runs and a record of each run that decided something.
