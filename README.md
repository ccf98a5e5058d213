# Hyades-EQ

Hyades-EQ is the two-reader adaptive equalizer of a hard disk drive read channel. Every cycle
of its 1.25 GHz core clock it filters four 6-bit samples of each reader into four 10-bit
samples (5.0 GS/s) with 9 taps a reader, decides them with a tentative Viterbi detector and
adapts taps and target by sign-sign LMS. Sixteen `fakeram_256x64` macros hold the coefficients
of each head and zone. The block is one flat level, `hyades_eq`, on ASAP7.

![Layout of Hyades-EQ release 1.6, 248.40 by 126.36 um](doc/images/layout.png)

*Release 1.6 in run r15, north up, no power grid. Macros are blue-grey, fill light grey and
pins red. Cells are coloured by unit (detector red, FIR array blue, adaptation yellow, aligners
purple, store green, other grey), spare modules magenta and release 1.6's 13 spares black.*

Release 1.6 is commit c0c6883. It adds `ERR_COUNT` (`CTRL` bit 4), which lets `ERR_SUM` count
with the coefficients frozen, and a revision field in `ID`. It is a metal-only ECO on release
1.5's spares (`eco/err_count`, doc/eco.rst), so only the masks M2 to M7 and V1 to V6 are new.

Closed:
- Run r15 signed off release 1.5 and then 1.6 from an empty build, SIGNOFF PASS in both modes.
  `make signoff-941` passed on release 1.6's layout, so one GDS serves both products.
- Every target below, the ECO's checks, sign-off's `equiv` on every point, review R62 to R67.

Open or estimated (runs/r15-release-1.6.rst):
- The cells take 17.85 mW of 17.9 mW, and the macros' power rests on a typical view.
- The IR drop is static, LVS is by tracing and DRC covers 65 of the 325 windows.
- Sign-off leaves 13 next states to random runs, and three mutants survive.

## Targets and results

| Target (specification) | Limit | Release 1.6, run r15 | Release 1.5, run r15 |
| --- | --- | --- | --- |
| Power on the workload at SS, 800 ps | ≤ 72.0 mW (sign-off goal) | 68.80 mW | 68.80 mW |
| Energy a sample, macros counted once | ≤ 4.8 pJ at 5.0 GS/s | 4.16 pJ | 4.16 pJ |
| Cells on the workload | ≤ 17.9 mW (own check, `make power-split`) | 17.85 mW | 17.85 mW |
| Throughput | 4 samples a cycle, no stall | 4.00 (bench `workload`) | 4.00 |
| Later reader to output | ≤ 8 cycles, constant | 6 in every run and offset | 6 |
| Output to adapted tap | ≤ 10 cycles | 9 | 9 |
| Set load, request to staging | ≤ 4 cycles | 3 | 3 |
| Core clock at SS with OCV, 28 ps uncertainty | setup slack ≥ 0 at 800 ps | +38.3 ps | +39.1 ps |
| Tap update loop in one cycle | setup slack ≥ 0, no skew credit | +45.2 ps, 0.3 ps of credit | +45.2 ps, 0.3 ps of credit |
| Hold at FF, 8 ps uncertainty | hold slack ≥ 0 | +10.5 ps | +10.5 ps |
| Scan shift at 100 MHz | setup, hold slack ≥ 0 | +5,629 ps, +10.5 ps | +5,629 ps, +10.5 ps |
| Port budgets (375, 425, 450 ps, 2.0 ns) | from the mean arrival, port registers ≤ 40 ps from it | met, within 8.1 ps | met, within 8.1 ps |
| Core clock skew at SS | ≤ 30 ps (own check) | 17.6 ps (19.1 ps at FF) | 17.6 ps (19.1 ps at FF) |
| Detector, worst adverse skew at SS | ≤ 20 ps (own check) | 16.3 ps | 16.3 ps |
| Macro clocks | own gate each, from the store's subtree (own check) | 16 of 16, gates within 5 um of their pins | 16 of 16 |
| Spare cells | ≥ 1% of cells in modules of every kind, one ≤ 30 um from each register (own check) | 13 used, 603 left, the rest untouched | 616 in 56 modules, 1.78% with ties |
| Metal-only change | release 1.5's base layers, pins, outline and cells (sign-off `frozen`, goals) | 0 changes, 29 nets rerouted, 12 masks new | n/a |
| Outline | 248.40 by 126.36 um, release 1.5's pins | 31,388 um2, 203 pins as in release 1.5 | 31,388 um2, 203 pins as in release 1.4 |
| Starting utilization | 52% ± 1 point | 52.3%, release 1.5's floorplan | 52.3% (own check) |
| SLVT share | ≤ 28% | 2.5% (own check) | 2.5% |
| Cells | ≤ 60,000 | 37,769 | 37,769 |
| Static IR drop at SS | ≤ 3% a rail | 0.30% (1.9 mV) | 0.30% (1.9 mV) |
| DRC, LVS | clean | 0 violations, LVS clean by tracing | the same |
| Withdrawn 256x128 shape | in no view or netlist | none (own check) | none |

## Releases

| Release | Commit | Run | Change |
| --- | --- | --- | --- |
| 1.6 | c0c6883 | r15 | `ERR_COUNT` and the `ID` revision, a metal-only ECO on release 1.5's spares |
| 1.5 | 3908b47 | r14 | release 1.4 laid out again with spare cells in its base layers |
| 1.4 | c5de1fa | r13 | power recovery of the 1.25 GHz grade |
| 1.3 | 951c4dd | r12 | the 1.25 GHz grade (800 ps) |
| 1.2 | 16c5538 | r11 | the 1.0625 GHz grade with `SAT` in the sources |
| 1.1 | 8416a85 | r10 | `SAT`, a functional ECO on release 1.0 |
| 1.0 | 999ca6f | r09 | first release |

## Commands

The project needs the machine's `signoff` command, which is its sign-off, and only its SIGNOFF
PASS signs a release off. tools/README.rst lists the other tools and which one runs each step.

- `make test` is the test command, the one that CI runs.
- `make signoff` runs the own checks and the sign-off of the main line's final layout.
- `make handoff` writes the final layout's views, and `make handoff-check` reads them back.
- `make release-views RELEASE=1.6` rebuilds and checks a release's views at its commit.
- doc/commands.rst gives every command by purpose, with what the own checks cover.

## Documents

- doc/specification.rst: the design, its arithmetic, pipelines, store, clocks and sizes
- doc/interface.rst: ports, registers, the register handshake, collisions and resets
- doc/integration.rst: placing the block in the SoC, its budgets, power and hand-off views
- doc/verification.rst: the bench runs, coverage, mutants and known gaps
- doc/eco.rst: the functional ECO of release 1.1 and the metal-only ECO of release 1.6
- doc/rebank.rst: the store rebanked from the withdrawn 256x128 macro to sixteen 256x64 macros
- doc/design_review.rst: faults found in the plans, their fixes and their tests
- runs/index.rst: every run, with a record of each run that decided something
