r14: release 1.5, spare cells and the metal-only ECO
====================================================

Release 1.5 is release 1.4 laid out again with spare cells in its base
layers, so that a logic fix found after the masks are made can be taken in
the metal and via layers alone. It keeps release 1.4's function cycle for
cycle, the 800 ps period, the outline, the pins, the macro places and the
power grid. Commit 3908b47 was cloned into a new folder beside the project,
with build/ a link to an empty folder, and built with::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10 NUM_CORES=8

It took 35 minutes and ended with::

    SIGNOFF PASS hyades_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock check compared the locked limits and the locked bench, model, macro
model and data set, and passed. The goals on ``power_mw`` (68.80 mW against
72.0) and ``period_ns`` (0.8 against 0.800) passed. The project's own checks
ran first and passed: floorplan (start utilization 52.3%), clock (skew 17.6
ps at SS and 19.1 ps at FF), SLVT share (2.5%), macro clocks (16 of 16
through their own gates, each within 5 um of its pin), detector skew (16.3
ps over 20,903 register pairs), spare cells (below), scan shift of all eight
chains with its self-test, reset simulation with its self-test, and the
withdrawn shape. After the sign-off the path class report ran on sign-off's
SS extraction and passed. In the same clone, ``make handoff``, ``make
handoff-check`` (outline and 203 pins as in release 1.4), ``make
final-report``, ``make clock-report``, ``make clock-image``, ``make
detector-report``, ``make handoff-check-selftest``, ``make power-split`` and
``make equivalence`` (the final netlist EQUIVALENT to the RTL) then exited 0,
and so did ``make signoff-941`` (*Release 1.5 at 941 ps*).

The release came after a first start of the same command at commit e0ae139,
which also passed sign-off but left the cells at 18.06 mW against their 17.9
mW (*Failed on the way*).

The sign-off's function checks gave the bench passed at 800 ps, 99.64%
of lines and 99.08% of branches covered, 27 of 30 mutants caught in the
default draw and 19 of 20 in control logic, and 9 of 9 planted faults
caught. The bench gives 6, 9 and 3 cycles and 4 samples a cycle, as for
release 1.4. Synthesis gave 30,713 cells, as for release 1.4. Sign-off's
``rtl`` check proved 78 of 78 outputs, 1,200 of 1,200 macro inputs and
4,725 of 4,737 register next states (the spare registers included), with 12
left to random runs, and ``equiv`` the final netlist equal to the
synthesized one. Neither check, nor ``structure``, needed an entry for the
spares.

Spare cells as laid out
-----------------------

The plan is the specification's *Spare cells and metal-only ECOs*. ``make
check-spares`` on the final layout, against the placed one, gave:

==================================  =======================================
Figure                              Release 1.5
==================================  =======================================
Modules                             56, each of 11 spares and a tie, all
                                    complete and fixed
Spare cells                         616 (56 of each kind), 672 with the ties,
                                    1.78% of 37,769 cells (target 1%)
Worst register to module            22.8 um (``u_viterbi.metrics[63]`` to
                                    ``spare_40``), target 30 um
Register port (``u_csr``,           8 of 56 modules, 14.3%, against 4.3% of
``u_regs``)                         the cells
Adaptation (``u_adapt``, tap        7 of 56, 12.5%, against 8.7%
slices)
Store control (``u_store``)         9 of 56, 16.1%, against 4.4%
Other modules                       ``u_fir`` 16, ``u_viterbi`` 12,
                                    ``u_align0`` 2, ``u_align1`` 1,
                                    ``u_rst_core`` 1
Tie cells                           56 ``TIELOx1_ASAP7_75t_L``, at most 21
                                    inputs each (limit 24), within 3.2 um
                                    (limit 10 um)
Untouched since placement           672 of 672 kept, none added, changed or
                                    rewired
Spare registers                     56 in the chains (52 in chains 0 to 6 on
                                    ``clk_core``, 4 in chain 7 on
                                    ``clk_reg``), each on the ungated leaf of
                                    its nearest register
==================================  =======================================

The chains hold 4,721 flops, 663 or 662 in chains 0 to 6 and 84 in chain 7
(655 and 80 in release 1.4). The placement picture (doc/images/layout.png)
draws the modules in magenta.

Review
------

The plan was reviewed before the layout against the requirements, the
floorplan, release 1.4's layout and sign-off, and release 1.1's method. The
review ran the insertion script on release 1.4's global placement and timed
what-if cases on its final layout with placement estimates. It found 13
faults, R49 to R61 in doc/design_review.rst, 7 of them serious: used spares
kept from edits, a used spare register's hold, spare registers joining the
tree by name, no spare register on ``clk_reg``, used spare registers outside
the scan chains, a fix in the tap update loop, and the layer list. Each fix
is in the plan, and this run or the metal-only checks cover it.

Release 1.5 against release 1.4
-------------------------------

Figures are sign-off's in run r14 and run r13 unless named. The power groups
are ``make power-split`` on each run's sign-off folder.

================================  ========================  ========================
Figure                            Release 1.5, r14          Release 1.4, r13
================================  ========================  ========================
Power on the workload, sign-off   68.80 mW                  68.64 mW
Macros' own view                  2.95 mW                   2.95 mW
Cells                             17.85 mW                  17.69 mW
Cells: clock tree and gates       2.91 mW                   2.70 mW
Cells: registers                  6.49 mW                   6.44 mW
Cells: repair and hold buffers    1.43 mW                   1.46 mW
Cells: combinational              7.03 mW                   7.10 mW
Leakage in cells                  0.24 mW                   0.27 mW
Energy a sample, 5.0 GS/s         4.16 pJ                   4.13 pJ
Setup at SS                       +39.1 ps                  +43.5 ps
Hold at FF                        +10.5 ps                  +10.1 ps
Shift setup, hold                 +5,629 ps, +10.5 ps       +5,473 ps, +10.1 ps
Port skew at SS (limit 40)        8.1 ps                    9.4 ps
Core skew SS / FF (own)           17.6 / 19.1 ps            24.7 / 17.0 ps
Detector adverse skew (own)       16.3 ps                   16.2 ps
Mean arrival SS / FF              247.2 / 149.9 ps          244.9 / 149.3 ps
IR drop                           0.30% VDD, 0.28% VSS      0.47% VDD, 0.44% VSS
SLVT share (own)                  2.5%                      3.6%
Cells (count)                     37,769                    35,586
Spare cells                       616 in 56 modules         none
Hold buffers                      2,565                     1,412
Clock pads                        75                        46
Routed wire                       327,636 um                320,249 um
Tap loop, path classes            +45.2 ps, 0.3 ps credit   +47.0 ps, 0.3 ps credit
FIR tree / ACS / block magnitude  +42.2 / +40.5 / +41.5 ps  +45.9 / +44.6 / +47.2 ps
================================  ========================  ========================

The cells take 0.16 mW more than in release 1.4. The spare registers take
0.06 mW with their clock running (the split's registers of the flow's own
cells), and the tree 0.21 mW more, with 29 more pads and 31 more buffers of
the tree builder. The threshold recovery now swaps where 36 ps of setup
slack remain, on cells that drive up to 25 fF (40 ps and 20 fF in release
1.4), which took 0.06 mW off the cells against the same layout recovered at
40 ps and 20 fF (trials G and H), and is why setup at SS reads +39.1 ps. Hold at FF is
+10.5 ps. The hold buffers number 1,153 more: the trim at global route and
the settle after routing both move heads, and each round's repair pads the
hold ends that a move shortens. The static drop fell to 0.30%, with its
worst point at a store macro as before.

The clock tree
--------------

``make clock-report`` gives, at SS on the extracted wires, the input
buffer's output at 40.3 ps, the trunk buffer's at 82.0 ps, and the
repeaters' at 77.1 ps (store), 123.3 ps (aligners) and 123.1 ps
(detector). The store's subtree is in SLVT (32 cells, taken there before
the balance), so the balance target is 271.2 ps at SS on placement
estimates, set by the aligners' root as in release 1.4, where the store's
subtree had set 285.9 ps in the first start. The settle after routing
(flow/clock_settle.tcl) left every head within 6.1 ps of the mean of 246.1
ps, and padded the store's own registers, which the macros time, from
27.7 ps early to 4.7 ps early. The spare registers hang on the leaves of
their nearest registers after the balance (flow/spare_clocks.tcl).

Rehearsal of the metal-only ECO
-------------------------------

The rehearsal, ``eco/holdoff_seen``, is kept off the main line. It adds
``HOLDOFF_SEEN`` at bit 11 of ``SAT``, where ``STATUS`` reads the hold-off:
the bit is set in each core cycle of hold-off, stays set, and is cleared
with the other ``SAT`` bits by a register port write of ``SAT`` or a core
reset (the hold-off that follows every reset sets it again). Bit 2 was
tried first, and its read path, with 41.0 ps of setup slack, ended at -67.1
ps in the ECO on a trial base. The change is a register and its next state
from the patched synthesis and a hand patch that ORs the bit into the read
data register's old next state. The patched bench fails on the release's RTL
(``dut 00000000 model 00000800``) and passes on the patched one.

In the release clone, after the sign-off above, ``make metal-eco-final
metal-eco-check metal-eco-selftest ECO_NAME=holdoff_seen NUM_CORES=4`` ran on
release 1.5's final database and exited 0:

=================================  ===========================================
Figure                             Rehearsal on release 1.5
=================================  ===========================================
Spares used                        14 in 6 modules: ``spare_30`` ao21, nand,
                                   nor; ``spare_31`` nor; ``spare_33`` nor;
                                   ``spare_52`` inv0 and the register;
                                   ``spare_54`` oa21; ``spare_55`` ao21,
                                   ao22, inv0, inv1, nand, nor
Nets touched                       33, of which 13 new, 0 router violations
Wire added                         299.8 um (328,018.1 to 328,317.8 um by the
                                   flow's count); the touched nets 228.3 to
                                   527.6 um
Worst setup at SS, flow            +36.0 ps before, +8.1 ps after, at a
                                   release driver that gains a load
                                   (``_3664_/Y``, +37.5 to +8.1 ps)
Hold at SS and FF, flow            +27.7 and +10.5 ps, unchanged
Instances                          113,023, every one with its master, place,
                                   orientation and status
Layers                             22 layers and datatypes XOR to nothing, the
                                   14 base layers and M8, V8, M9, V9 among them
Routed                             33 nets routed to every pin, no violation
Bench on the ECO's netlist         12 of 12 runs passed
Equivalence to the patched RTL     EQUIVALENT, on a copy with the used spare
                                   register named after its register
Spare check, used spares listed    passed: every other spare untouched
=================================  ===========================================

The self-test failed the instance and layer checks on an ECO that puts a
buffer in place of a filler, one that takes an inverter from LVT to RVT (only
layer 98, LVT, differs) and one that moves a register one site. It failed
the routed check on a net left without wires and on a router report with one
violation, and the bench and equivalence on the release's netlist.

The rehearsal's sign-off, ``signoff run signoff/hyades_eq_holdoff_seen.toml
--out build/signoff/holdoff_seen -j 8``, ran in the same clone:

It took 29 minutes and ended::

    SIGNOFF FAIL hyades_eq-holdoff_seen (not signed off): 29 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels

The two failed checks are these:

* ``equiv`` (error): 1 of 4,737 registers' next states was undecided,
  ``u_viterbi.decision[0]``, between the ECO's netlist and the patched
  copy's synthesis, which is a new netlist of the whole design; the other
  items passed. The detector is not touched by the change. Sign-off's
  ``rtl`` check, against the patched RTL, passed, and so did the project's
  own equivalence proof of the ECO's netlist (above).
* ``record`` (error): runs/signoff.csv has no row for
  ``hyades_eq-holdoff_seen``, because the rehearsal was run without
  ``--record``; it is not a release.

Every other check passed: ``lock``, ``design``, ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``faults`` (both of the change's faults caught),
``size``, ``structure``, ``rtl``, ``crossings``, ``frozen`` (base layers,
pins, pin order and outline as the release's), ``placement``, ``macros``,
``grid``, ``routing``, ``power`` (68.80 mW), ``ir``, ``drc``, ``lvs``,
``corners``, ``parasitics``, ``slack`` (setup +25.9 ps at SS, hold +10.5 ps
at FF), ``clocks``, ``electrical``, ``sdc``, ``constrained``,
``exceptions`` and ``goals`` (no cell added, removed, resized or moved).

The rehearsal is not a release. It shows that the spares within 40 um of
the register port served a fix of one register and 13 gates, at a cost of
300 um of wire and 28 ps of setup slack on the paths through the drivers
that the patch reads.

Transition correlation
----------------------

Release 1.4's record left one reading open: the flow's timing read the
transition at ``rebuffer4902/A`` at 100 ps where sign-off read 322 ps and
the Liberty gives about 290 to 314 ps for its driver and load. The net is
``net4901``. It carries ``scan_mode`` from its input buffer through
``rebuffer4901`` (a BUFx2 in RVT at commit 20680f8, on 38.1 to 39.4 fF) to
``rebuffer4902/A``, ``rebuffer4904/A`` and the scan enables of 12 clock
gates.

The flow's constraints held ``scan_mode`` at 0 by case analysis (the flow
frees ``scan_en`` only). The flow's timer gives a net that case analysis holds
constant no transition at its driver, so its loads saw only the wire's own
ramp, 78 to 100 ps, and no repair ever saw the net. Sign-off's timer gives
the driver its Liberty transition on constant nets too and checks the limit
there. The cause was found on release 1.4's databases:

* With the same layout, sign-off's extraction, the functional constraints
  and SS alone, the flow's timer read 0 / 77.4 ps (driver / load, BUFx4 as
  released) and sign-off's timer 156.1 / 180.8 ps. With only the case
  analysis on ``scan_mode`` taken off, the flow's timer read 161.1 / 184.5
  ps.
* Over all 39,646 driven nets, the 381 whose worst load transition differs
  by more than 5 ps between the two timers are all constant nets. Every
  other net agrees within 2.2 ps. Scenes, parasitics, layer RC, libraries
  and the delay calculator are therefore not the cause (the net's wire is
  33.2 fF in the flow's extraction and 30.9 fF in sign-off's).

The flow now takes the case analysis off ``scan_mode`` and gives it a false
path wherever it reads the constraints (flow/scan_swap.tcl,
flow/cts_finish.tcl, flow/eco.tcl). ``scan_mode`` drives only clock gate
scan enables and is static in test, and both sign-off modes still hold it
constant, so no path from it needs timing. On release 1.4's ECO database
the flow then read 314.4 / 335.0 ps with the BUFx2, against sign-off's
timer's 314.8 / 335.3 ps, and 156.8 / 180.8 ps with the released BUFx4. The
repairs at placement and global route now see and mend the net. The ECO's
bound on weak buffers and inverters over 30 fF stays, because the ECO has no
transition repair of its own on the extracted wires, and in release 1.5 it
took 33 drivers to x4. The threshold recovery's load bound was 20 fF for the
same incident and is now 25 fF, and sign-off's ``electrical`` check passed
with it.

Release 1.5 at 941 ps
---------------------

``make signoff-941`` ran in the same clone after the rehearsal's sign-off. It
times the final layout with the core clock at 941 ps and runs the workload at
that period (``--only timing``, then ``--only power,ir``, each with its own
``--out``). All 10 checks passed: setup +180.1 ps at SS and hold +10.5 ps at
FF, 66.08 mW on the workload, of which the cells take 15.35 mW, 4.25 pJ a
sample at 4.25 GS/s with the macros counted once, and a drop of 0.29% on
``VDD`` and 0.28% on ``VSS``. Release 1.4 gave 65.95 mW and 4.22 pJ there
(run r13).

Hand-off views
--------------

``make handoff`` built the views of release 1.5 into build/handoff, and
``make handoff-check`` read them back: the netlist, SPEF and both modes'
standalone constraints at each corner gave the same port slack as the
project's constraints, the LEF's pins match the GDS, and the outline and 203
pins are release 1.4's (tests/cases/handoff/release_1.4_pins.txt, listed
from run r13's abstract). The netlist and the DEF carry the spares.
``make handoff-check-selftest`` failed each check on its broken views.

Failed on the way
-----------------

The layout was tried eight times before the release, each trial a whole
flow in a build folder of its own (trials A to D, F) or the ECO stage and
after run again on an earlier trial's routed database (E, G, H):

=====  ==================================================  ==============  ============================
Trial  Change                                              Core skew SS    Result
                                                           and FF (ps)
=====  ==================================================  ==============  ============================
A      first insertion: 53 modules, register clocked at    27.9 / 22.0     passed; sign-off's
       the nearest region's root, scan pins tied                           ``structure``, ``equiv``,
                                                                           ``rtl`` and ``gatesim``
                                                                           passed with the spares
B      the review's fixes: registers stitched into the     29.9 / 24.8     store registers 20 ps early
       chains, clock of the nearest register, hold cell,
       units by expression (56 modules)
C      B with ``scan_mode`` freed in the flow's timing     37.2 / 24.1     spares deepened the
       (the correlation fix)                                               aligners' and control
                                                                           subtrees
D      spare registers off the clock while the tree is     39.7 / 29.9     the first start stopped
       built, then on the nearest register's leaf                          in the tree stage on a
                                                                           macro without a CLK pin
E      D's layout with the clock settle in the ECO         22.3 / 25.8     its first form left one
                                                                           hold end at 7.9 ps at FF,
                                                                           under the ECO's 8 ps
F      the store's subtree in SLVT, no SLVT pads           37.9 / 24.7     the store's own registers
                                                                           27.7 ps early
G      F's layout with the store registers settled         17.6 / 19.1     cells 17.91 mW
H      G with the recovery at 36 ps and 25 fF              17.6 / 19.1     cells 17.85 mW
=====  ==================================================  ==============  ============================

Trials A to E, and the first start of the release, built the store's
subtree in LVT. Its subtree then read 189.3 ps on placement estimates
(167.9 ps in release 1.4) and set the balance target at 285.9 ps at SS, so
every other head was padded up to it.

The first start of ``make signoff SIGNOFF_ARGS=--record`` ran in a clone of
commit e0ae139 (trial E's flow), with an empty build folder. It passed all
29 checks of the sign-off and every own check (core skew 22.3 ps at SS), with
69.01 mW on the workload, but ``make power-split`` gave the cells 18.06 mW
against their 17.9 mW: the clock tree took 2.97 mW with 101 pads, and the
hold buffers numbered 2,295. Trials F to H then took the store's subtree to
SLVT, left SLVT pads out, settled the store's own registers and lowered the
recovery's margin, and commit 3908b47 was started again in a new clone. The
record (runs/signoff.csv) is the second start's.

The metal-only method was first built and rehearsed on trial A's layout,
where the spare registers sat outside the chains. There the used spare
register took its output on a new net. On release 1.5 the spare registers
are stitched, so the method now joins a used register's new loads to the
net to its next scan input, and the chains stay whole.


Not checked
-----------

* The cells' figure is 17.85 mW against 17.9 mW, a margin of 0.05 mW, and
  the first start of this release missed it (18.06 mW).
* The spare registers' clock power is the view's, with the registers' data
  held. No clock gate holds them, so they take 0.06 mW whether used or not.
* The rehearsal's equivalence proof runs on a copy of the netlist in which
  the used spare register bears its register's name. Under the spare's name
  the equivalence checker related it to nothing and gave no answer.
* The rehearsal's worst setup slack at SS is +8.1 ps by the flow's
  extraction. The method reports the drivers that gain a load but does not
  choose a less critical equal net.
* The macro clock check, the spare check and the clock settle were seen on
  this layout and on the trials only. The settle's residual of up to 6 ps a
  head comes from the pad step, which it cannot split.
* The macros' saving is their view's, and the 48 mW added by the limits is
  the IR assumption of 16 active macros (signoff/pending), as in release 1.4.
* Unchanged from release 1.4: the typical-only macro view, static IR from
  M9, LVS by tracing, DRC on 65 of 325 windows, the clock balanced at SS
  only, and ``TAPS`` other than 9 only on edited copies. The bank compare
  mutant still survives sign-off's control draw (19 of 20).
