r11: release 1.2, a new layout with a clock tree from the data flow
====================================================================

Release 1.2 is a full-layer revision of the block: release 1.1's function,
folded into the sources and synthesized afresh, in a new layout with the same
outline and pins, and a clock tree for ``clk_core`` built from the floorplan's
data flow (see *Clock tree* in *Hyades-EQ specification*). Commit 16c5538 was
cloned into a new folder beside the project, with build/ a link to an empty
folder, and built with::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 NUM_CORES=8
    make handoff NUM_CORES=8
    make handoff-check NUM_CORES=8
    make final-report NUM_CORES=8
    make clock-report NUM_CORES=8
    make clock-image NUM_CORES=8

All six exited 0, as did ``make equivalence`` with the final netlist,
``make detector-report`` and ``make handoff-check-selftest``, run after them in
the same clone. ``make handoff-check`` also compared the abstract's outline and
203 pins with release 1.1's list (``handoff-pin-check: PASS, outline and 203
pins as in release 1.1``), and its self-test saw that check fail on a copy
with the ``clk_core`` pin moved by 48 nm. ``make signoff`` took 25 minutes and ended
with::

    SIGNOFF PASS hyades_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The clone stood beside the project, so sign-off's lock check compared the
locked limits and passed. The project's own checks ran first in the same
command and passed: floorplan, clock, SLVT share, macro clock feed, detector
skew, scan shift of all eight chains with its cut-chain self-test, reset
simulation with its self-test, and the withdrawn shape.

Sources
-------

Commit fcac2b5 folds release 1.1's patches into rtl/, tb/ and model/.
``make release-fold-check FOLD_SOURCES=...`` with a work tree of fcac2b5
compared release 1.1's patched copy (``make eco-src`` at 8416a85) with it::

    release-fold-check: build/releases/1.1/build/eco/sat_status/src against build/releases/fold-source, 18 files:
      model/hyades_eq_model.sv
      rtl/eq_adapt.sv
      rtl/eq_align.sv
      rtl/eq_clock_gate.sv
      rtl/eq_csr.sv
      rtl/eq_fir.sv
      rtl/eq_regs.sv
      rtl/eq_reset_sync.sv
      rtl/eq_sram.sv
      rtl/eq_store.sv
      rtl/eq_sync.sv
      rtl/eq_tap.sv
      rtl/eq_viterbi.sv
      rtl/hyades_eq.sv
      tb/eq_gate_checks.sv
      tb/eq_holdoff_checks.sv
      tb/eq_reset_checks.sv
      tb/tb_hyades_eq.sv
    release-fold-check: PASS

After the fold the bench gained the walks of the random runs, so at
16c5538 only rtl/ and model/ still equal the patched copy (``make
release-fold-check FOLD_FOLDERS="rtl model"``, 14 files, PASS). The bench
gives 6, 9 and 3 cycles and 4 samples a cycle as before
(``bench_eq_latency_cycles=6``, ``bench_adapt_latency_cycles=9``,
``bench_load_latency_cycles=3``, ``bench_samples_per_cycle=4`` in the
sign-off's figures). Each random run now walks a tap and a target into a limit
under random register traffic and reads ``SAT`` at 1 against the model; the
counts are in doc/verification.rst. The sign-off's function checks gave
12 runs passed, 99.6% of lines and 99.5% of branches covered, 27 of 30 mutants caught (20 of 20 in control logic) and 9 of 9 planted faults caught, the two of the SAT change by ``limits``.

Synthesis gave 29,770 cells, and the sign-off proved the final netlist
equal to the folded RTL (sign-off's ``equiv`` proved the final netlist equal to the synthesized one at every output, register, clock, reset and macro input; its ``rtl`` check proved the synthesized netlist equal to the RTL at 78 of 78 outputs and 4,618 of 4,659 registers, with 0 differences in 64 random runs of 20,000 cycles; and ``make equivalence EQUIV_NETLIST=...6_final.v`` proved the final netlist equal to the RTL, EQUIVALENT).

Release 1.1 at its own commit
-----------------------------

``make release-views RELEASE=1.1`` checked out 8416a85 as a work tree under
build/releases/1.1 and ran ``make handoff`` and ``make handoff-check`` there
with ``NUM_CORES=8``, in 284 s. handoff-check passed (13 ports with the same
slack in both modes at both corners, read-back at slow and fast, 203 of 203
pins matching the GDS). Its checksums, from build/releases/1.1.sha256::

    # release 1.1, commit 8416a858e03987e5646fbcb6c9503af7d9306d5f, views in build/releases/1.1/build/handoff
    f95d3479c395170ed14b13294291c3171228c70e19f64089b65480ac4f8369c2  hyades_eq.gds
    cfcabe97959c75ba54ca92bf571ae80f50885002835e33912aaed35d0cae8432  hyades_eq.lef
    002dc98fddd7d76f155b2076b8af8095c5618272086b7d7e618db053b6cf1c7e  hyades_eq.spef
    4cbb53f3e671a12ad7ec94cf8698a7c1f61743a2be5b13e62595ca06b7f90759  hyades_eq.v
    adfb8a993ae6fb6a73b9a2fe0ec6cb7c78d4b155b1760b62a221e0b9495e6516  hyades_eq_fast.lib
    fed2b3295951b858cdb980899553286aed6e2a326c6a95219dcef765d6d4c2d0  hyades_eq_func.sdc
    7613a54594e463914f5737ed135492630633cc6c584c8f34f79baa7a1a5a60a6  hyades_eq_shift.sdc
    6272fae65b1c1ef85d6c5f7844ff1a2d04187766ebb066817a95868261f8786c  hyades_eq_slow.lib

Seven of the eight files equal those that run r10 built byte for byte. The GDS
differs only in the write dates in its library and cell records.

The clock tree
--------------

flow/clock_tree.tcl places an input buffer in the channel beside the pin, a
trunk buffer in the middle of the core, repeaters half way to the aligners and
the detector, and one root at the centre of each region's registers, and gives
the tree builder exactly the root nets, the clock gates' nets and
``clk_reg``'s net. flow/clock_balance.tcl then pads the roots and moves and pads
the gates on placement estimates, and flow/clock_trim.tcl corrects the heads
that lie more than 6 ps from the mean on global routes, after which the flow
repairs timing again. ``make clock-report`` gives, at SS on the extracted
wires::

    clock report at slow, extracted wires: arrival in ps
      trunk clkbuf_trunk8054             BUFx12f_ASAP7_75t_L    at ( 124.2,  63.2), output at   75.1
      trunk clkbuf_trunk_input8055       BUFx12f_ASAP7_75t_L    at ( 120.3,   3.0), output at   33.0
      trunk clkbuf_trunk_aligners8056    BUFx12f_ASAP7_75t_L    at (  67.6,  62.9), output at  112.2
      trunk clkbuf_trunk_detector8057    BUFx12f_ASAP7_75t_L    at ( 167.4,  63.7), output at  112.6
      gate u_adapt.u_copy_gate.u_icg/CLK                        at ( 150.8,  57.0), 0 pads, head  194.3,     3 sinks  228.2 mean,  227.9 to  228.4
      gate u_adapt.u_error_gate.u_icg/CLK                       at ( 149.0,  57.8), 3 pads, head  159.9,    18 sinks  219.1 mean,  218.6 to  219.3
      gate u_adapt.u_sum_gate.u_icg/CLK                         at ( 150.8,  59.1), 3 pads, head  163.7,    32 sinks  221.6 mean,  220.8 to  222.1
      gate u_adapt.u_target_gate.u_icg/CLK                      at ( 153.3,  56.4), 2 pads, head  142.2,    36 sinks  222.5 mean,  221.9 to  222.7
      gate u_fir.g_reader[0].g_group[0].u_copy_gate.u_icg/CLK   at ( 126.1,  60.2), 0 pads, head  184.7,     4 sinks  220.5 mean,  220.5 to  220.5
      gate u_fir.g_reader[0].g_group[0].u_tap_gate.u_icg/CLK    at ( 124.0,  60.8), 2 pads, head  135.9,    60 sinks  232.0 mean,  231.3 to  232.9
      gate u_fir.g_reader[0].g_group[1].u_copy_gate.u_icg/CLK   at ( 137.6,  58.6), 0 pads, head  183.1,     4 sinks  218.6 mean,  218.6 to  218.6
      gate u_fir.g_reader[0].g_group[1].u_tap_gate.u_icg/CLK    at ( 138.6,  59.7), 2 pads, head  140.5,    48 sinks  222.6 mean,  222.1 to  223.2
      gate u_fir.g_reader[1].g_group[0].u_copy_gate.u_icg/CLK   at ( 125.3,  65.3), 0 pads, head  184.6,     4 sinks  220.7 mean,  220.6 to  220.7
      gate u_fir.g_reader[1].g_group[0].u_tap_gate.u_icg/CLK    at ( 123.7,  64.0), 2 pads, head  136.3,    60 sinks  224.1 mean,  223.6 to  224.5
      gate u_fir.g_reader[1].g_group[1].u_copy_gate.u_icg/CLK   at ( 128.1,  65.6), 0 pads, head  184.2,     4 sinks  219.8 mean,  219.7 to  219.8
      gate u_fir.g_reader[1].g_group[1].u_tap_gate.u_icg/CLK    at ( 139.0,  65.3), 2 pads, head  141.0,    48 sinks  228.1 mean,  227.8 to  228.4
      gate u_store.u_gate_index.u_icg/CLK                       at ( 116.2,  98.3), 0 pads, head  165.0,    10 sinks  216.5 mean,  216.4 to  216.6
      gate u_store.u_gate_live.u_icg/CLK                        at ( 133.8,  74.2), 0 pads, head  163.1,    11 sinks  218.6 mean,  218.5 to  218.7
      gate u_store.u_gate_save.u_icg/CLK                        at ( 139.5,  72.1), 0 pads, head   81.7,   252 sinks  221.0 mean,  219.7 to  222.5
      gate u_store.u_gate_stage.u_icg/CLK                       at ( 120.7,  93.2), 1 pads, head  100.6,   252 sinks  229.6 mean,  228.4 to  231.0
      root clkroot_store8048/A                                  at ( 114.3,  57.5), 0 pads, head   79.0,    22 sinks  223.5 mean,  219.3 to  231.4
      root clkroot_filter8049/A                                 at (  69.6,  65.1), 1 pads, head  110.2,  1044 sinks  213.5 mean,  211.0 to  223.3
      root clkroot_adaptation8050/A                             at ( 164.7,  60.2), 3 pads, head  166.9,    25 sinks  216.7 mean,  214.6 to  217.1
      root clkroot_aligners8051/A                               at (  10.9,  61.8), 1 pads, head  132.9,   481 sinks  213.2 mean,  211.6 to  214.5
      root clkroot_control8052/A                                at ( 132.6,  64.3), 0 pads, head   80.2,   373 sinks  216.9 mean,  213.3 to  221.2
      root clkroot_detector8053/A                               at ( 211.6,  63.7), 0 pads, head  115.7,  1804 sinks  216.4 mean,  214.2 to  218.3

The store's root drives the 16 macros and the store's 6 ungated registers.
``make check-macro-clock`` passed for every macro, and failed all 16 on release
1.1's layout (``make check-macro-clock`` with ``FLOW_RESULTS`` at run r10's
results)::

    MISS u_store.g_bank[0].g_slice[0].u_sram.u_ram: feed clknet_6_0__f_clk_core (driver clkbuf_6_0__f_clk_core, 1 buffer), 156 registers (u_align0 155, u_rst_core 1), 0 of 240 data registers (u_csr 88,  ...
      MISS u_store.g_bank[0].g_slice[1].u_sram.u_ram: feed clknet_leaf_14_clk_core (driver clkbuf_leaf_14_clk_core, 1 buffer), 67 registers (u_csr 15, u_fir 52), 0 of 236 data registers (u_csr 88, u_rst_c ...
      MISS u_store.g_bank[0].g_slice[2].u_sram.u_ram: feed clknet_6_2__f_clk_core (driver clkbuf_6_2__f_clk_core, 1 buffer), 177 registers (u_align1 168, u_fir 9), 0 of 240 data registers (u_csr 88, u_rst ...
      MISS u_store.g_bank[0].g_slice[3].u_sram.u_ram: feed clknet_6_9__f_clk_core (driver clkbuf_6_9__f_clk_core, 1 buffer), 169 registers (u_csr 66, u_fir 101, u_store 2), 2 of 236 data registers (u_csr  ...
    check_macro_clock: FAIL, 16 of 16 macros are not fed beside their own u_store registers

``make check-detector-skew`` times all 20,905 pairs of detector registers
joined by a setup path::

    check_detector_skew: 1776 registers match u_viterbi.*, 5328 data pins
    check_detector_skew: 20905 pairs timed, 0 without a constrained setup path
    check_detector_skew: worst pair, launch u_viterbi.metrics[171]$_SDFF_PP0_, capture u_viterbi.backward_l1[10]$_SDFF_PP0_
    check_detector_skew: PASS, worst adverse skew 18.2 ps (...), limit 20 ps, over all 20905 register pairs

On release 1.1's layout the same check fails with 45.0 ps (run r10's
``metrics[748]`` to ``forward_w3[23]``).

Release 1.2 against release 1.1
-------------------------------

Sign-off figures come from this run and from run r10. "Own" marks the
project's checks, "flow" the flow's final report on its own extraction.

==========================================  ====================  ====================
Figure                                      Release 1.2, r11      Release 1.1, r10
==========================================  ====================  ====================
Setup at SS, sign-off                       +112.9 ps             +70.3 ps
Hold at FF, sign-off                        +9.1 ps               +10.2 ps
Shift at 100 MHz, setup and hold            +5,535 ps, +9.1 ps    +5,459 ps, +10.2 ps
Port skew at SS and FF, sign-off            9.7 and 9.3 ps        7.0 and 5.3 ps
Core clock skew at SS and FF, own           21.9 and 15.7 ps      18.7 and 19.1 ps
Clock skew, sign-off                        19.6 ps               20.5 ps
Mean arrival at SS and FF, sign-off         218.5 and 128.8 ps    286.1 and 156.5 ps
Detector, worst adverse skew, own           18.2 ps               45.0 ps
Detector, worst setup path                  +110.2 ps (flow)      +77.2 ps (sign-off)
Tap update loop, worst setup at SS, flow    +137.7 ps             +149.6 ps
Store take into the taps, setup, flow       +175.4 ps             +91.6 ps
Static IR drop, VDD                         0.55% (3.48 mV)       0.55% (3.48 mV)
Power on the workload, sign-off             112.2 mW              112.0 mW
Clock tree power, sign-off                  2.544 mW              2.613 mW
Cells placed, sign-off                      34,131                35,127
Hold buffers of the repair                  1,184                 1,326
SLVT share, own                             14.7%                 11.6%
Starting utilization, own                   52.2%                 52.2%
Routed wire, sign-off                       307,836 um            309,208 um
Clock wire, flow                            9,890 um              8,830 um
Scan chains, flops                          654 x 6, 655, 80      653 x 5, 660, 654, 80
==========================================  ====================  ====================

The block's worst setup path in release 1.2 runs from ``u_fir.history[82]``
to ``u_fir.g_tree[3].middle[124]``, inside the FIR array; in release 1.1 it
ran from ``u_adapt.g1[3]`` to ``u_adapt.block_magnitude[10]``. The detector's
worst setup path in release 1.2 runs from ``u_viterbi.forward_c1[9]`` to
``u_viterbi.forward_c3[9]`` (``make detector-report``); release 1.1's figure
is R15's path from ``metrics[745]`` to ``backward_c1[6]`` at the sign-off of
run r09, which the ECO did not touch.

Release 1.1's own-check figures are those of the same checks run on run r10's
layout in this work, and its flow figures those of ``make eco-path-compare``
in run r10. Release 1.1's clock wire was read from its final database by the
same sum as the final report's. The mean arrival is the sign-off's clock
latency figure; the project's clock check reads 217.0 ps at SS (284.5 in
release 1.1).

The setup margin of 40 ps
-------------------------

On the configuration of commit 7e69ae9 (the first clean run below), the flow
was run again from the tree with ``SETUP_SLACK_MARGIN=0`` and signed off for
timing and power (``--only timing,power``):

==============================  ==============  ==============
Figure                          Margin 40 ps    Margin 0
==============================  ==============  ==============
Setup at SS, sign-off           +96.4 ps        +33.4 ps
Hold at FF, sign-off            +10.9 ps        +11.7 ps
Cells, flow                     34,259          33,861
Cell area, flow                 5,097.8 um2     5,050.4 um2
SLVT share, own                 11.0%           8.1%
Power on the workload           112.13 mW       111.77 mW
==============================  ==============  ==============

Without the margin the worst path ends at ``u_adapt.previous[1]`` to
``u_adapt.block_magnitude[12]``, a path inside the adaptation unit that the
detector's skew does not touch, at +33.4 ps, below release 1.1's +70.3 ps.
The margin is therefore still needed, not for the detector but because the
repair stops where it is told. It costs 398 cells (1.2%), 47 um2 of cell area
(0.9%), 2.9 points of SLVT share and 0.36 mW. The comparison is one pair of
runs on one netlist; a margin of 70 ps on commit 16c5538's flow gave +135.0 ps
in a trial and was not taken, for its area.

Failed on the way
-----------------

- The first trial tree moved the clock gates before it padded the roots.
  The adaptation root then took 3 pads and its gates, already moved, ended
  about 60 ps late: the clock check read 64.2 ps of skew at SS. Roots are now
  padded first and gates moved and padded after, in two rounds.
- A gate moved onto a pad chain slowed the pads' own root. Gates now hang only
  on tree nets.
- The gates' moves failed with ODB-0373 on nets held dont_touch. The trunk,
  roots and pads are now held only once the balance is done, and freed for the
  trim.
- ``BUFx2`` RVT pads gave steps of 50 to 65 ps with slow edges. The pads are
  now ``BUFx4f`` and ``BUFx6f`` in three thresholds.
- The finer pads alone gave 29.4 ps of skew against 28.2 ps, because placement
  estimates read the trunk's long branches slow and the pad chains fast. The
  trim on global routes brought it to 21.0 ps.
- A tree builder bound of 15 ps of skew gave 20.0 ps but a mean arrival 19 ps
  later and no gain inside the detector, so it was not taken.
- The first clean run, at commit 7e69ae9, gave SIGNOFF PASS (29 checks,
  setup +96.4 ps, hold +10.9 ps), but the clock tree took 2.81 mW on the
  workload against release 1.1's 2.61 mW, 1.06 mW of it internal power of
  the tree builder's ``BUFx16f`` and ``BUFx24`` cells. An RVT tree put the
  mean arrival at 290.8 ps, past 286.1 ps. The tree now stops at ``BUFx12f``
  LVT (2.54 mW).
- The second clean run, at commit dc1a7f4, gave SIGNOFF PASS with 2.54 mW, but
  setup +44.3 ps at sign-off: the trim took a pad off the adaptation's error
  gate after the flow's repair at global route, and the paths from
  ``u_viterbi.decision[1]`` into ``u_adapt.block_magnitude`` were not repaired
  again (+35.8 ps by the flow). The flow now repairs after the trim.
- One start of this run stopped in the withdrawn-shape check ("1 inputs missing
  or unreadable") because a second make in the same clone copied the platform
  again while the check read it. The run was started again in a new clone.
  The platform's input list was then seen written without the kit's files in
  that make call (203 bytes instead of 21,108), which is why the second make
  copied it. The cause was not found; the copies and the results were the
  same.

Not checked
-----------

- The balance and the trim work at SS. At FF the clock check reads 15.7 ps of
  skew, and nothing balances there.
- The trim only takes a pad off or adds one. A head that is late without a pad
  stays late (the copy gates of the FIR array, +7 to +9 ps on global routes).
- The margin question rests on one pair of runs on one netlist, for the
  reason that R33 gives.
- Hold at FF fell from +10.2 to +9.1 ps. The worst hold path is a scan link
  from ``u_csr.buffer[146]`` into ``u_store.stage_taps1[12]``, between two
  roots (R32). It is positive, and the post-route ECO's 8 ps margin did not
  need to act on it.
- The SLVT share rose from 11.6% to 14.7% with the repair after the trim.
- The tap update loop's slack (+137.7 ps by the flow) is below both earlier
  releases. Whether the compare of ``SAT`` shares cells with the
  coefficients' next-state logic in this synthesis (R25) was not traced.
- The sign-off proves 41 of 4,659 registers' next states by 64 random runs of
  20,000 cycles, not by proof. The project's own proof of the final netlist
  against the RTL is complete.
- Release 1.0's views were not rebuilt with ``make release-views``; only its
  checkout and refusal paths were run.
- The store macro has a typical view only, the IR drop is static from the M9
  pins, and the power counts the macros twice (signoff/pending), as in the
  earlier releases. Three mutants survive the sign-off's draw, as before.
- The read-back of the views does not read the netlist, SPEF or shift
  constraints.
