# Hyades-EQ

Hyades-EQ is the two-reader adaptive equalizer of a hard disk drive read channel. Every cycle
of its 1.25 GHz core clock it filters four 6-bit samples of each reader into four 10-bit
samples (5.0 GS/s) with 9 taps a reader, decides them with a tentative Viterbi detector and
adapts taps and target by sign-sign LMS. Sixteen `fakeram_256x64` macros hold the coefficients
of each head and zone. The block is one flat level, `hyades_eq`, on ASAP7.

![Layout of Hyades-EQ release 1.7, 248.40 by 126.36 um](doc/images/layout.png)

*Release 1.7 in run r16, north up, no power grid: macros blue-grey, fill light grey, pins red,
cells by unit (detector red, FIR array blue, adaptation yellow, aligners purple, store green,
other grey), spare modules magenta.*

Release 1.7 is commit 7be9434. It has release 1.6's function cycle for cycle (`ERR_COUNT`,
`CTRL` bit 4, and `ID` `0x48455119`), now in the sources, laid out afresh on release 1.6's
outline, pins, macro places and power grid, so every mask is new. Hold is repaired once, after
the last move of the clock heads, and all 616 spares are free again.

Closed: run r16 signed off release 1.7 from an empty build (SIGNOFF PASS at 800 ps, and
`make signoff-941` on its layout, so one GDS serves both products), with 1,322 hold buffers,
the cells at 17.73 mW and every target below; review R68 to R73; release 1.6's views rebuilt
with run r15's checksums; the metal-only rehearsal on its spares meets setup (+4.9 ps).

Open or estimated (runs/r16-release-1.7.rst): the macros' power rests on a typical view, the
IR drop is static, LVS is by tracing and DRC covers 65 of the 325 windows. Sign-off leaves 31
next states to random runs, and 3 of 30 mutants survive. Setup at SS keeps +23.0 ps, less room
for a later metal-only fix outside the register port's read data (doc/eco.rst).

## Targets and results
| Target (specification) | Limit | Release 1.7, run r16 | Release 1.6, run r15 |
| --- | --- | --- | --- |
| Power on the workload at SS, 800 ps | ≤ 72.0 mW (sign-off goal) | 68.68 mW | 68.80 mW |
| Energy a sample, macros counted once | ≤ 4.8 pJ at 5.0 GS/s | 4.14 pJ | 4.16 pJ |
| Cells on the workload | ≤ 17.75 mW (own check, `make power-split`) | 17.73 mW | 17.85 mW |
| Hold buffers | ≤ 1,412 (release 1.4's count) | 1,322 | 2,565 |
| Throughput | 4 samples a cycle, no stall | 4.00 (bench `workload`) | 4.00 |
| Later reader to output | ≤ 8 cycles, constant | 6 in every run and offset | 6 |
| Output to adapted tap | ≤ 10 cycles | 9 | 9 |
| Set load, request to staging | ≤ 4 cycles | 3 | 3 |
| Core clock at SS with OCV, 28 ps uncertainty | setup slack ≥ 0 at 800 ps | +23.0 ps | +38.3 ps |
| Tap update loop in one cycle | setup slack ≥ 0, no skew credit | +29.7 ps, 0.5 ps of credit | +45.2 ps, 0.3 ps of credit |
| Hold at FF, 8 ps uncertainty | hold slack ≥ 0 | +10.1 ps | +10.5 ps |
| Scan shift at 100 MHz | setup, hold slack ≥ 0 | +5,404 ps, +10.1 ps | +5,629 ps, +10.5 ps |
| Port budgets (375, 425, 450 ps, 2.0 ns) | from the mean arrival, port registers ≤ 40 ps from it | met, within 10.7 ps | met, within 8.1 ps |
| Core clock skew at SS | ≤ 30 ps (own check) | 18.9 ps (21.9 ps at FF) | 17.6 ps (19.1 ps at FF) |
| Detector, worst adverse skew at SS | ≤ 20 ps (own check) | 17.0 ps | 16.3 ps |
| Macro clocks | own gate each, from the store's subtree (own check) | 16 of 16, gates within 2.61 um of their pins | 16 of 16 |
| Spare cells | ≥ 1% of cells in modules of every kind, one ≤ 30 um from each register (own check) | 616 in 56 modules, all free, 1.88% with ties | 13 used, 603 left |
| Outline | 248.40 by 126.36 um, release 1.6's pins | 31,388 um2, 203 pins as in release 1.6 | 31,388 um2, 203 pins as in release 1.5 |
| Starting utilization | 52% ± 1 point | 52.4%, release 1.6's floorplan | 52.3%, release 1.5's floorplan |
| SLVT share | ≤ 28% | 3.1% (own check) | 2.5% (own check) |
| Cells | ≤ 60,000 | 35,718 | 37,769 |
| Static IR drop at SS | ≤ 3% a rail | 0.33% (2.1 mV) | 0.30% (1.9 mV) |
| DRC, LVS | clean | 0 violations, LVS clean by tracing | the same |
| Withdrawn 256x128 shape | in no view or netlist | none (own check) | none |

## Releases
| Release | Commit | Run | Change |
| --- | --- | --- | --- |
| 1.7 | 7be9434 | r16 | release 1.6's function in the sources, new masks, hold and cell power recovered, spares free |
| 1.6 | c0c6883 | r15 | `ERR_COUNT` and the `ID` revision, a metal-only ECO on release 1.5's spares |
| 1.5 | 3908b47 | r14 | release 1.4 laid out again with spare cells in its base layers |
| 1.4 | c5de1fa | r13 | power recovery of the 1.25 GHz grade |
| 1.3 | 951c4dd | r12 | the 1.25 GHz grade (800 ps) |
| 1.2 | 16c5538 | r11 | the 1.0625 GHz grade with `SAT` in the sources |
| 1.1 | 8416a85 | r10 | `SAT`, a functional ECO on release 1.0 |
| 1.0 | 999ca6f | r09 | first release |

## Commands

The project needs the machine's `signoff` command, its sign-off: only SIGNOFF PASS signs a
release off. tools/README.rst lists the other tools and which one runs each step.

- `make test` is the test command, the one that CI runs.
- `make signoff` runs the own checks and the sign-off of the main line's final layout.
- `make handoff` and `make handoff-check` write the final layout's views and read them back.
- `make release-views RELEASE=1.6` rebuilds and checks a release's views at its commit.
- doc/commands.rst gives every command by purpose, with what the own checks cover.

## Documents
- doc/specification.rst: the design, its arithmetic, pipelines, store, clocks and sizes
- doc/interface.rst: ports, registers, the register handshake, collisions and resets
- doc/integration.rst: placing the block in the SoC, its budgets, power and hand-off views
- doc/verification.rst: the bench runs, coverage, mutants and known gaps
- doc/eco.rst: both ECO methods, releases 1.1 and 1.6, and the next ECO's base (release 1.7)
- doc/design_review.rst: faults found in the plans, their fixes and their tests; doc/rebank.rst:
  the store rebanked from the withdrawn 256x128 macro to sixteen 256x64 macros
- runs/index.rst: every run, with a record of each run that decided something
