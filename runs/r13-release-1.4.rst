r13: release 1.4, power recovery of the 1.25 GHz grade
=======================================================

Release 1.4 is release 1.3 with its power recovered at the causes. It keeps
release 1.3's function cycle for cycle, the 800 ps period, the outline, the
pins, the macro places and the power grid. The store macros are clocked
through a gate each, the register port's idle registers and the aligners'
history rows through gates of their own, and the layout takes cells to a
higher threshold where 40 ps of setup slack remain. Commit 9f54ce4 was
cloned into a new folder beside the project, with build/ a link to an empty
folder, and built with::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 NUM_CORES=8

The clone was brought forward with ``git pull`` to commit c5de1fa, which
changes flow/eco.tcl alone, and the same command rebuilt the ECO stage and
what follows it. Its last start took 29 minutes and ended with::

    SIGNOFF PASS hyades_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The clone stood beside the project, so sign-off's lock check compared the
locked limits, now with the goal of at most 72.0 mW of power on the
workload, and the locked bench, model, macro model and data set, and passed.
The goals on ``power_mw`` (68.64 mW against 72.0) and ``period_ns`` (0.8
against 0.800) passed. The project's own checks ran first and passed:
floorplan (start utilization 52.3%), clock (skew 24.7 ps at SS and 17.0 ps
at FF), SLVT share (3.6%), macro clocks (16 of 16 through their own gates),
detector skew (16.2 ps over 20,913 register pairs), scan shift of all eight
chains with its self-test, reset simulation with its self-test, and the
withdrawn shape. After the sign-off the path class report ran on sign-off's
SS extraction and passed.

The release came after five earlier starts of the same command (*Failed on
the way*): clones of 30235ed and 3cb59a3 failed sign-off's clock slew and
its transition limit, and the clone of 9f54ce4 stopped in the ECO stage.
That clone was then brought forward to e39df14, 20680f8 and c5de1fa, and
each time the command rebuilt only the ECO stage and what follows, since
only flow/eco.tcl had changed; the stages before it were built once from the
same content. At 20680f8 sign-off failed the transition limit again, and
c5de1fa passed.

The sign-off's function checks gave 12 bench runs passed at 800 ps, 99.64%
of lines and 99.08% of branches covered, 27 of 30 mutants caught in the
default draw and 19 of 20 in control logic, and 9 of 9 planted faults
caught. The bench gives 6, 9 and 3 cycles and 4 samples a cycle, as for
release 1.3. Synthesis gave 30,713 cells. Sign-off's ``rtl`` check proved
the synthesized netlist equal to the RTL at 78 of 78 outputs, 1,200 of 1,200
macro inputs and 4,669 of 4,681 registers, with 12 left to random runs, and
``equiv`` the final netlist equal to the synthesized one.

Baseline
--------

``make power-split`` (flow/power_split.tcl, new) splits release 1.3's power
on the workload from run r12's sign-off folder: its layout, its SS
extraction, its activity from the workload simulation and its port loads.
Each group is found by query on the layout, and the split's total, 75.734
mW, agrees with the sum of sign-off's own table to 0.0004%. Sign-off's
figure of 123.735 mW is 48 mW over it, 3 mW for each macro.

=====================  =========  ======  ==========  ==========  =========
Group                  Instances  mW      internal    switching   leakage
=====================  =========  ======  ==========  ==========  =========
macro clock pins       16         53.791  53.791      0           0
macro leakage          16         2.062   0           0           2.062
clock tree buffers     351        3.241   1.281       1.950       0.011
clock gates            16         0.029   0.015       0.014       0
registers              4,659      7.403   6.418       0.914       0.070
hold buffers           1,619      0.093   0.070       0.020       0.003
other repair buffers   3,207      1.276   0.278       0.892       0.106
combinational          26,415     7.838   3.891       3.679       0.268
total                             75.734  65.743      7.470       2.521
=====================  =========  ======  ==========  ==========  =========

The macros' other pins take 0.6 uW. Leakage by threshold is 0.308 mW in
SLVT, 0.119 mW in LVT and 0.032 mW in RVT cells. By unit, the FIR array
takes 6.41 mW, the detector 6.21 mW, the aligners 1.22 mW, the register port
0.47 mW and the adaptation 0.43 mW; the tree and the repair buffers, which
the layout adds at the top, take 4.83 mW. The workload accesses the store in
8 of its 4,381 cycles, yet every macro is clocked in each. The registers'
activity in the same run sorts them: the FIR array and the detector change
with the samples, the set buffer and the captured access and control
registers (324 registers, 0.39 mW) hold their values in nearly every cycle,
and the aligners' history (384 registers, 0.74 mW) and the detector's sample
line (240 registers, 0.44 mW) move every sample in every cycle.

The specification's *Workload power* section gives the plan built on this
split (commit 84ffa21), with each change's expected saving and cost.

Review
------

A reviewer with no part in the plan worked the eight cases of the plan
(first switch after reset, back-to-back switches, write-back to the live
index, port write next to a switch, scan with gated macros, read data held
across gated cycles, hold at the macro inputs, the macro clock check) through
the plan and the RTL of the first attempts. All store, aligner and register
port cases held. The aligner ring was also compared with the shift register
in 200,000 random cycles with delays of 0 to 63 and resets, with no
difference, and failed on a planted fault. Five faults, R44 to R48 in
doc/design_review.rst:

* R44 (serious): a macro gate with no tree could not drive the macro's clock
  pin, and stood where placement put it.
* R45 (serious): the store's root was balanced on its six registers, so they
  came 70.5 ps before the mean in attempt 1.
* R46: the hold at the macro inputs and the ECO margin were not budgeted.
* R47: the plan's text still held the sample line ring and ungated macros.
* R48: the macro clock check passed a gate shared by several macros.

Attempts
--------

Every attempt is a commit. Power is sign-off's figure on the workload
(``signoff run ... --only power`` on the attempt's layout, each with its own
``--out``, or the attempt's whole sign-off), and the cells' figure is the
split's total less the macro views. The slack and skew figures are the
layout's own extraction and the project's clock checks.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Attempt 1   Attempt 2   Attempt 3   Attempt 4   Release
                            90bc3fa     ab8d294     e562416     30235ed     c5de1fa
==========================  ==========  ==========  ==========  ==========  ==========
Power, sign-off             69.43 mW    69.54 mW    69.41 mW    68.63 mW    68.64 mW
Cells                       18.48 mW    18.58 mW    18.46 mW    17.68 mW    17.69 mW
Clock buffers and gates     2.70 mW     2.70 mW     2.76 mW     2.86 mW     2.70 mW
Registers                   6.21 mW     6.41 mW     6.41 mW     6.44 mW     6.44 mW
Repair and hold buffers     1.74 mW     1.82 mW     1.69 mW     1.30 mW     1.46 mW
Combinational               7.83 mW     7.65 mW     7.61 mW     7.09 mW     7.10 mW
Leakage in cells            0.44 mW     0.47 mW     0.44 mW     0.22 mW     0.27 mW
Setup at SS                 +58.3 ps    +50.5 ps    +47.0 ps    +40.0 ps    +40.0 ps
Hold at FF                  +9.7 ps     +8.9 ps     +9.8 ps     +8.7 ps     +10.5 ps
Core skew at SS (limit 30)  81.7 ps     32.6 ps     26.7 ps     19.8 ps     24.7 ps
Detector skew (limit 20)    38.1 ps     18.3 ps     17.6 ps     17.2 ps     16.2 ps
==========================  ==========  ==========  ==========  ==========  ==========

Attempt 1 carried the plan: a gate for each macro, enabled by its bank's
chip enable, gates on the set buffer, the captured access and the control
registers, and rings of rows for the aligners' history and the detector's
sample line. The macros' view fell from 55.85 to 2.95 mW and the registers
from 7.40 to 6.21 mW, but its tree failed. The sample line's six row gates
hung high on the detector's branch, and its worst adverse skew read 38.1 ps
(``u_viterbi.y_line[205]`` to ``decided_y[5]``). The store's six registers
came 60 ps before the other registers, since the store's root was balanced
with its macros, which hang one gate and a small tree further down
(sign-off's port window failed by 70.5 ps on ``u_store.state[0]`` at +62.9
ps setup and +9.3 ps hold, ``--only timing``). The repairs added 956 more
buffers than in release 1.3, and hold repair 812 more hold buffers, most on
scan links between gated and ungated rows.

Attempt 2 took the sample line ring out again (0.26 mW of registers for
0.14 mW more logic, and the detector's skew), timed the store's root by its
macros and padded its registers to them, took every gate in LVT, and hung
the aligners' root and row gates on a hub at the west end. Its core skew was
32.6 ps against 30: the store's registers, padded to macros that came late,
against the aligners' ungated registers.

Attempt 3 let gates of 24 registers or fewer drive them alone as ICGx5 LVT,
drove the trunk with BUFx24 and padded the store's registers to the target.
It passed every clock check, with the mean arrival at 264.2 ps, but the cells
took 18.46 mW: the repair buffers alone took 0.29 mW more than in release
1.3.

Attempt 4 added the threshold recovery after the post-route repair, stood
each macro gate at its macro's clock pin and fed the store's root from the
input buffer. Its power figures come from the first release run of commit
30235ed, which built the same layout: 68.63 mW by sign-off and 17.68 mW in
the cells, under both targets. That run failed sign-off's clock slew on one
gate's registers, which the release's commits mend (*Failed on the way*).

The release column is run r13. Its cells take 17.69 mW, with the clock tree
at 2.70 mW, and the recovery took 3,916 SLVT cells to LVT and 8,214 LVT
cells to RVT, and gave 198 swaps back on the worst paths.

Release 1.4 against release 1.3
-------------------------------

Figures are sign-off's in run r13 and run r12 unless named. The power groups
are ``make power-split`` on each run's sign-off folder.

================================  ========================  ========================
Figure                            Release 1.4, r13          Release 1.3, r12
================================  ========================  ========================
Power on the workload, sign-off   68.64 mW                  123.7 mW
Macros' own view                  2.95 mW                   55.85 mW
Cells                             17.69 mW                  19.88 mW
Cells: clock tree and gates       2.70 mW                   3.27 mW
Cells: registers                  6.44 mW                   7.40 mW
Cells: repair and hold buffers    1.46 mW                   1.37 mW
Cells: combinational              7.10 mW                   7.84 mW
Leakage in cells                  0.27 mW                   0.46 mW
Energy a sample, 5.0 GS/s         4.13 pJ                   15.1 pJ
Energy a sample at 941 ps         4.22 pJ                    15.1 pJ (release 1.2)
Setup at SS                       +43.5 ps                  +67.0 ps
Hold at FF                        +10.1 ps                  +10.2 ps
Shift setup, hold                 +5,473 ps, +10.1 ps       +5,517 ps, +10.2 ps
Port skew at SS (limit 40)        9.4 ps                    5.1 ps
Core skew SS / FF (own)           24.7 / 17.0 ps            14.8 / 16.1 ps
Detector adverse skew (own)       16.2 ps                   18.4 ps
Mean arrival SS / FF              244.9 / 149.3 ps          225.4 / 132.5 ps
IR drop                           0.47% VDD, 0.44% VSS      0.60% VDD, 0.57% VSS
SLVT share (own)                  3.6%                      14.5%
Cells (count)                     35,586                    36,267
Hold buffers                      1,412                     1,619
Routed wire                       320,249 um                319,576 um
Tap loop, path classes            +47.0 ps, 0.3 ps credit   +116.7 ps, 0.5 ps credit
FIR tree / ACS / block magnitude  +45.9 / +44.6 / +47.2 ps  +73.2 / +83.6 / +70.3 ps
================================  ========================  ========================

Nearly all of the 55.1 mW saved is the macros' clock pins: each macro is now
clocked in its 70 reset cycles and, in bank 0, at 2 accesses, out of the
workload's 4,381 cycles, and its view takes 0.18 mW, of which 0.13 mW is
leakage.
The cells saved 2.19 mW, 11% of release 1.3's 19.88 mW: 0.96 mW in
registers, 0.58 mW in the clock tree, 0.74 mW in combinational cells, with
0.09 mW more in repair and hold buffers. Leakage in the cells fell from 0.46
to 0.27 mW. The split by unit gives the register port 0.09 mW (0.47) and the
aligners 0.65 mW (1.22).

The macros share their arrival with the store's registers (R45), so hold at
the macro inputs needs no more than before: sign-off's worst hold slack at a
macro input at FF is +21.9 ps (``wd_in[52]`` of bank 3, slice 1, from
``u_store.saved_g1[8]``), and its worst setup slack into one at SS is +98.4
ps (``wd_in[28]`` of bank 0, slice 0, from ``u_store.state[1]``).

Setup at SS is +43.5 ps against +67.0: the threshold recovery used the
slack above the repairs' 40 ps margin, which the flow reads at exactly 40.0
ps after it, while the margins of the repairs themselves are release 1.3's.
Hold at FF is +10.1 ps against +10.2. The path classes on sign-off's
extraction all lie between +44.6 and +47.2 ps for the same reason, and the
tap loop takes 0.3 ps of skew credit (limit 5). The mean arrival rose by 19.5
ps at SS, from the gates' own delays and the longer store subtree, and the
core skew by 9.9 ps, inside both limits. The cell count fell by 681 and the
hold buffers by 207, with 0.2% more routed wire.

The clock tree
--------------

``make clock-report`` gives, at SS on the extracted wires, the input buffer's
output at 41.1 ps, the trunk buffer's at 82.2 ps, and the repeaters' at 77.5
ps (store), 121.8 ps (aligners) and 122.3 ps (detector), 46 pads and 284
buffers of the tree builder (release 1.3: 41 and 300), and these roots::

      root clkroot_store8886/A       at ( 118.3,  83.7), 0 pads, head   82.2,    16 sinks  248.6 mean,  242.0 to  254.4
      root clkroot_filter8887/A      at (  67.2,  64.5), 1 pads, head  112.4,  1044 sinks  250.8 mean,  243.2 to  254.7
      root clkroot_control8888/A     at ( 154.6,  72.1), 5 pads, head  198.7,    53 sinks  248.7 mean,  245.8 to  249.9
      root clkroot_aligners8889/A    at (  11.3,  59.4), 0 pads, head  145.7,   103 sinks  245.1 mean,  241.2 to  246.8
      root clkroot_adaptation8891/A  at ( 156.9,  58.0), 3 pads, head  164.3,    16 sinks  240.0 mean,  237.1 to  241.9
      root clkroot_detector8892/A    at ( 211.7,  64.5), 1 pads, head  140.2,  1809 sinks  241.2 mean,  239.4 to  243.2

The store's sinks are its 16 macros, each through its own gate; its six
registers were padded to the target. ``make check-macro-clock`` passed for
all 16 macros, each clocked through its own gate that clocks that macro
alone, fed from the store's root beside 531 store registers::

    check_macro_clock: PASS, 16 macros clocked through macro gates fed beside their own u_store registers
    check_detector_skew: PASS, worst adverse skew 16.2 ps (u_viterbi.forward_c2[30]$_SDFF_PP0_ to u_viterbi.decision[2]$_SDFF_PP0_), limit 20 ps, over all 20913 register pairs

The tree and its 51 gates take 2.70 mW on the workload against 3.27 mW in
release 1.3: the aligners' row gates and the register port's gates stop
their leaves, and the macros' clock nets run only at accesses.

Release 1.4 at 941 ps
---------------------

``make signoff-941`` (new) writes build/signoff/design_941.json, a copy of
design.json with the core clock at 941 ps, so that the workload runs at
that period too, and runs sign-off's timing checks and then its power and
drop checks on the same layout, each with an ``--out`` of its own. All ten
checks passed, ``sdc`` among them, since the design's target is 941 ps in
that file:

==================================  ==============  ==============
Figure                              At 941 ps       At 800 ps
==================================  ==============  ==============
Setup at SS                         +184.5 ps       +43.5 ps
Hold at FF                          +10.1 ps        +10.1 ps
Power on the workload, sign-off     65.95 mW        68.64 mW
Cells                               15.22 mW        17.69 mW
Macros' own view                    2.73 mW         2.95 mW
Energy a sample                     4.22 pJ         4.13 pJ
IR drop, VDD and VSS                0.40%, 0.37%    0.47%, 0.44%
==================================  ==============  ==============

Release 1.2 took 112.2 mW at 941 ps (run r11). Release 1.4's layout
therefore serves the 4.25 GS/s product too, by timing, power and drop.

Hand-off views
--------------

In the same clone ``make handoff`` (35 s) built the eight views and ``make
handoff-check`` (63 s) read them back. The standalone constraints gave the
same port slack as the project's in both modes at both corners. The block in
a top met every port budget at both corners. The netlist, new in the
read-back, linked with 201 ports equal by name and direction to the
abstract's and the Liberty view's, every loaded net of the SPEF was
annotated (39,847 nets; 125 drivers without a load, unused outputs, are
listed), and the netlist with its SPEF met both modes' standalone
constraints at both corners::

    readback: func at slow, setup slack 39.7 ps to u_viterbi.backward_c0[25]$_SDFF_PP0_/D, hold slack 24.2 ps to eq_sample[26]$_SDFF_PP0_/SI: PASS
    readback: shift at slow, setup slack 5464.5 ps to u_regs.held_data[26]$_DFFE_PP_/D, hold slack 24.2 ps to eq_sample[26]$_SDFF_PP0_/SI: PASS
    readback: func at fast, setup slack 163.2 ps to u_store.u_gate_index.u_icg/ENA, hold slack 10.7 ps to u_viterbi.metrics[139]$_SDFF_PP0_/SI: PASS
    handoff-pin-check: PASS, outline and 203 pins as in release 1.3
    handoff-check: PASS

These timings use the flow's own extraction, which the views carry, so they
read setup 3.8 ps under sign-off's. ``make handoff-check-selftest`` passed, with the new cases of a SPEF net
without parasitics, a renamed port, a cell without Liberty and a 100 ps
shift clock each failed. ``make equivalence`` proved the final netlist
equivalent to the RTL with scan held off (EQUIVALENT), and ``make
final-report``, ``make clock-report``, ``make clock-image``, ``make
detector-report`` and ``make power-split`` exited 0. The pictures in
doc/images/ come from this run.


Releases 1.4 and 1.3 at their own commits
-----------------------------------------

After this run, releases 1.3 and 1.4 were added to flow/releases.mk. In a
new clone of the project, with build/ a link to an empty folder, this
command checked out c5de1fa as a work tree under build/releases/1.4 and ran
``make handoff`` and ``make handoff-check`` there with ``NUM_CORES=4``, from
synthesis on::

    make release-views RELEASE=1.4 RELEASE_CORES=4

It took 13 min 39 s, and handoff-check passed with ``handoff-pin-check:
PASS, outline and 203 pins as in release 1.3``. The checksums, from
build/releases/1.4.sha256::

    # release 1.4, commit c5de1fa924eb19a037cb28b744bfe04184925fe7, views in build/releases/1.4/build/handoff
    3888b5d2f351b73529921e55efdca2cc27cfde17b9cece3dc98e609e098322c0  hyades_eq.gds
    cfcabe97959c75ba54ca92bf571ae80f50885002835e33912aaed35d0cae8432  hyades_eq.lef
    0b2aab89c61f4851a4f34865e688d903eb41a90b9634a5d4cc7651f1100c833c  hyades_eq.spef
    181ef8c126fc7ea9ac3c74820b9b11126b484d813cdaf47b97952324d3e2a333  hyades_eq.v
    f81104e9389a5e168782968dbecf255be56625dfc08f14d176e4f555610996ee  hyades_eq_fast.lib
    ceb549a3baaedc63717c617d5f695ed0c5d809deadad4d963cebe8431d7ae35f  hyades_eq_func.sdc
    04f28fee6301f62859bc78b41ce3e7b9c24e19023b09c549c0c143d8e195673e  hyades_eq_shift.sdc
    6359d5ea7d1928336b6a2ba036687dcf9ff9d91e76be6a17f821a7bf9687ef05  hyades_eq_slow.lib

Seven of the eight files equal this run's views byte for byte, although this
run built its layout with ``NUM_CORES=8``. Both constraint files name the
same layout (sha256 0c24354b78f7a3d1) and commit c5de1fa. The GDS holds the
time it was written in its library and cell records, so its checksum changes
with every build. Compared record by record with this run's GDS, 283 of its
5,972,969 records differ, and all of them are those date records.

The figures of this record that the rebuilt views or their build log hold
read back the same:

=============================================  ===================  ===================
Figure                                         Run r13              Rebuilt at c5de1fa
=============================================  ===================  ===================
Cells after synthesis                          30,713               30,713
Standard cells, without taps, decaps, fill     35,586               35,586
SLVT share                                     3.6%                 3.6% (1,287 cells)
Hold buffers of the repairs                    1,412                1,412
Recovery: SLVT to LVT, LVT to RVT, given back  3,916, 8,214, 198    3,916, 8,214, 198
Minimum period of ``clk_core``, slow view      760.3 ps             760.3 ps
Ports of netlist, abstract and Liberty view    201                  201
SPEF nets, drivers without a load              39,847, 125          39,847, 125
Netlist read-back, func at slow, setup, hold   +39.7 ps, +24.2 ps   +39.7 ps, +24.2 ps
Netlist read-back, func at fast, setup, hold   +163.2 ps, +10.7 ps  +163.2 ps, +10.7 ps
Pins of the abstract, matching the GDS         203 of 203           203 of 203
=============================================  ===================  ===================

The cells, the SLVT share and the minimum period were counted in the rebuilt
netlist and slow view. The synthesis count, the hold buffers (885, 454 and 73
in the three repairs, none in the ECO) and the recovery come from the
rebuild's log. The minimum period is the integration notes' figure. This
record gives no size for the abstract, which is 35,426 bytes in both builds.

``make release-views RELEASE=1.3 RELEASE_CORES=4`` then did the same for
951c4dd in 8 min 5 s, and handoff-check passed with ``handoff-pin-check:
PASS, outline and 203 pins as in release 1.2``. At that commit the read-back
does not read the netlist, the SPEF or the shift constraints. The
checksums::

    # release 1.3, commit 951c4dd522f9360d71f55aeadfeb90ae24828cbd, views in build/releases/1.3/build/handoff
    bd093fcefc7e445ef6e41557be0c0ad4e619f4818f5dafefd4c832dd88f8ab51  hyades_eq.gds
    cfcabe97959c75ba54ca92bf571ae80f50885002835e33912aaed35d0cae8432  hyades_eq.lef
    17523f837e83acb1b30d62da9738b79402e3b6961079aea2f2e49c6c472570dc  hyades_eq.spef
    230f15e9c488260db63d10147f16b262bc14f5958d086b3e8a99734d87523a89  hyades_eq.v
    c61bf937521e99e3f3cb8f43a760d37fadd5d5e8ddad7168e595c6a6228913a9  hyades_eq_fast.lib
    e36a80bc55e22542271e0535709f1baec116f55fcdfcecf52560eab17c210fd9  hyades_eq_func.sdc
    1b31d90ac80f38b2f7636780b3e119583cce5cb096d2810924435a45b0522f65  hyades_eq_shift.sdc
    afaaf135dd92fd6fcc5a7ec196415e17d686524d3d3d0bbfbbdd20e2effad870  hyades_eq_slow.lib

Run r12 gives no checksums of its views, and its build was not at hand, so
these were compared by figure alone. Run r12's cells (36,267), SLVT share
(14.5%, here 5,253 cells), hold buffers (1,619) and cells after synthesis
(31,376) read back the same, as does the minimum period of 739.9 ps that
the integration notes give for release 1.3's slow view. The abstract has
the same checksum in every release from 1.0 to 1.4.

Failed on the way
-----------------

* A first trial, before any commit, gave each bank of four macros one gate.
  A bank's macros stand in both rows, so each gate's subtree was 150 to 160
  ps deep at SS, and the aligners' 16 row gates, left where placement put
  them and hung on the end of the long west branch, set the balance target
  67 ps later (315.8 ps). It was stopped after global route.
* After attempt 1, the macro gates' nets were left without trees. The tree
  builder then read the macros' insertion through the gates and set the
  store's subtree 280 ps deep, and the balance target
  at 400 ps. The run was stopped in the tree step.
* Between attempts 2 and 3, the macro gates were placed at their macros'
  pins with every gate still built with a tree, and then with a BUFx24
  trunk. The aligners' row 3 gates, whose registers were spread more than
  the others', set the target at 281.9 and 274.6 ps. Both were stopped at
  global route. Attempt 3's gates that drive their registers alone mended
  this.
* The first leakage recovery checked only the swapped cell's own output, and
  on attempt 3's layout took the worst setup slack from +47.0 to -32.7 ps,
  because each swap also loads its driver's other paths. It now checks the
  drivers too and gives swaps back on the worst path. That step first took
  the worst path of the wrong path group, which gave none back (trial 4a,
  +38.7 ps), before it was fixed in commit 30235ed.
* The first release run (commit 30235ed) ended SIGNOFF FAIL on ``clocks``:
  the store's index gate drove its 10 registers, spread over 95 um, with no
  tree, and they saw 90.4 ps of clock slew at TT against 60. Gates now drive
  their registers alone only within 40 um of half perimeter (commit
  09f49c2). That run's other 28 checks passed, with 68.63 mW on the
  workload and the cells at 17.68 mW.
* The second release run (commit 3cb59a3) failed ``electrical``: a BUFx2 in
  RVT drove a 39 fF net, and sign-off read 322 ps of transition at SS
  against 320, where the flow's own timing read 100 ps. Taking it for a swap
  of the recovery, cells that drive more than 20 fF were made to keep their
  threshold (commit 9f54ce4); that run was stopped after its timing checks.
* The ECO of the clone of 9f54ce4 stopped twice on the load query, once on
  outputs without a net and once on one adaptation cell whose net the timer
  could not name (commits e39df14 and 20680f8 skip both).
* At 20680f8 sign-off failed the same pin again: the BUFx2 came from the
  repairs, not from the recovery, and the flow's timing read its slew a third
  of the Liberty's. The ECO now takes x1 and x2 buffers and inverters that
  drive more than 30 fF to x4 (commit c5de1fa); one driver of the layout is
  over that bound. The flow's low reading of this slew was not explained.

Not checked
-----------

* The macros' saving is their view's. The view charges the clock pin on every
  edge whatever the chip enable and gives no standby figure, so no datasheet
  figure was compared.
* The aligner ring was compared with the shift register in 200,000 random
  cycles in the review, and the bench passes, but no proof relates the new
  RTL to release 1.3's. Sign-off's ``rtl`` check compares the netlist with
  the new RTL only.
* Branch coverage misses the aligner's select for delays over 32
  (rtl/eq_align.sv:75), which the register port's clamp never gives.
* The bank compare mutant (``macro_index[9:8] == bank`` stuck at 1 in bank
  1) survives sign-off's control draw, 19 of 20 caught. The project's bank
  check kills it in simulation (``make store-clock-sim-selftest``); sign-off
  does not count that check.
* The store clock checks run on the RTL only, not on the final netlist.
* The macro clock check bounds no distance between a gate and its macro and
  counts inverters in the clock as repeaters. Its walk past store leaves
  without a data register of the macro is used by the release layout but has
  no self-test case of its own.
* The power of attempts 1 to 3 comes from one ``--only power`` run on each
  attempt's layout, and the choice among attempts rests on one run of each.
* The threshold recovery's first form and its fix of the worst-path step
  were tried on attempt 3's and trial 4a's layouts by hand; only the final
  form ran as a flow stage.
* The flow's timing read the transition at ``rebuffer4902/A`` at 100 ps where
  the Liberty gives about 290 ps for its driver's load and sign-off read 322
  ps. The cause was not found, so the flow's own slew figures are not relied
  on; the ECO's bound on weak drivers of long nets stands in.
* The clock tree is balanced at SS only; the hold buffers on scan links
  between gated and ungated rows were not counted apart.
