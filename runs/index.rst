Hyades-EQ runs
==============

Each row is one run of the flow that decided something. Slack figures are at
the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 28 ps of setup
uncertainty and 5% derates. Before the clock tree they use ideal clocks and
placement parasitics. Hold is at the fast corner. Area is the standard-cell
area without taps, and the macros' 11,236 um2 come on top.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`r01-first-synthesis`
     - 36e4df6
     - synthesis, TAPS 8 and 9
     - 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 28,712 / 30,087
     - 3,918 / 4,132
   * - :doc:`r02-first-placement`
     - 36e4df6
     - detailed placement, TAPS 9
     - 0 (worst +39.5)
     - 0
     - +7.1 (no repair)
     - 0
     - not run
     - 37,922
     - 5,151
   * - :doc:`r03-function`
     - a908717
     - RTL: bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r04-first-layout`
     - 3a7b0de
     - GDS, whole sign-off FAIL (port buffers)
     - 0 (worst +29.1)
     - 0
     - +9.7
     - 0
     - 0
     - 33,861
     - 5,001
   * - :doc:`r05-signoff`
     - ecb08a3
     - GDS, whole sign-off PASS
     - 0 (worst +70.3)
     - 0
     - +9.5
     - 0
     - 0
     - 33,617
     - 5,016
   * - :doc:`r06-signoff-final`
     - 359a75c
     - GDS, whole sign-off PASS with faults and record
     - 0 (worst +70.3)
     - 0
     - +9.5
     - 0
     - 0
     - 33,617
     - 5,016
   * - :doc:`r07-store-fixes`
     - 5adddf0
     - GDS, whole sign-off PASS after the R11 and R13 fixes
     - 0 (worst +21.6)
     - 0
     - +9.6
     - 0
     - 0
     - 33,721
     - 5,004
   * - :doc:`r08-closure`
     - 435705e
     - GDS, whole sign-off PASS with the outline goal, detector branch, repair margin and ECO stage
     - 0 (worst +70.4)
     - 0
     - +10.2
     - 0
     - 0
     - 34,798
     - 5,108
   * - :doc:`r09-release`
     - 999ca6f
     - release 1.0 from a clean checkout: GDS, whole sign-off PASS, hand-off views built and read back
     - 0 (worst +70.4)
     - 0
     - +10.2
     - 0
     - 0
     - 34,798
     - 5,108

   * - :doc:`r10-eco-sat`
     - 8416a85
     - release 1.1, the SAT ECO on release 1.0 from a clean checkout: both releases signed off (PASS), frozen table and ECO goals met, hand-off views of both built and read back
     - 0 (worst +70.3)
     - 0
     - +10.2
     - 0
     - 0
     - 35,127
     - 5,137
   * - :doc:`r11-release-1.2`
     - 16c5538
     - release 1.2, the folded sources in a new layout with a clock tree from the data flow, from a clean checkout: SIGNOFF PASS, own checks of the detector's skew and the macros' clock feed passing, hand-off views built and read back
     - 0 (worst +112.9)
     - 0
     - +9.1
     - 0
     - 0
     - 34,131
     - 5,083
   * - :doc:`r12-release-1.3`
     - 951c4dd
     - release 1.3, the 1.25 GHz grade of release 1.2 by flow changes alone, after a baseline at 800 ps and three attempts, from a clean checkout: SIGNOFF PASS at 800 ps with the period goal, own checks and the path classes on sign-off's extraction passing, hand-off views built and read back
     - 0 (worst +67.0)
     - 0
     - +10.2
     - 0
     - 0
     - 36,267
     - 5,222

   * - :doc:`r13-release-1.4`
     - c5de1fa
     - release 1.4, the power recovery of release 1.3: gated macros, register port and aligner rows, and thresholds raised where 40 ps of setup slack remain, after a baseline split and four attempts, from a clone whose build began empty, brought forward to the commit at the ECO stage: SIGNOFF PASS at 800 ps with the power and period goals, own checks passing, hand-off views built and read back
     - 0 (worst +43.5)
     - 0
     - +10.1
     - 0
     - 0
     - 35,586
     - 5,211

   * - :doc:`r14-release-1.5`
     - 3908b47
     - release 1.5, release 1.4 laid out again with 56 modules of spare cells, the clock settled on the extracted wires and the flow's transition reading mended, from a clone whose build began empty: SIGNOFF PASS at 800 ps with the power and period goals, own checks passing (spare check included), hand-off views built and read back; metal-only ECO rehearsed on its routed database
     - 0 (worst +39.1)
     - 0
     - +10.5
     - 0
     - 0
     - 37,769
     - 5,362
   * - :doc:`r15-release-1.6`
     - c0c6883
     - release 1.6, ``ERR_COUNT`` and the ``ID`` revision as a metal-only ECO on release 1.5's spares (13 spares, 27 nets, masks M2 to M7 and V1 to V6), from a clone whose build began empty: release 1.5 rebuilt and signed off, then release 1.6 signed off with its frozen table against release 1.5, both SIGNOFF PASS; ECO checks and own checks passing, hand-off views built and read back, 941 ps checks on release 1.6's layout
     - 0 (worst +38.3)
     - 0
     - +10.5
     - 0
     - 0
     - 37,769
     - 5,362
   * - :doc:`r16-release-1.7`
     - 7be9434
     - release 1.7, release 1.6's function folded into the sources and every mask made again on release 1.6's outline, pins and floorplan, from a clone whose build began empty: hold repaired once after the last move of the clock heads (1,322 hold buffers), the cells at 17.73 mW, 616 spares free in 56 modules; SIGNOFF PASS at 800 ps with the power and period goals, own checks, path classes and 941 ps checks passing, hand-off views built and read back against release 1.6's abstract, metal-only ECO rehearsed on its routed database
     - 0 (worst +23.0)
     - 0
     - +10.1
     - 0
     - 0
     - 35,718
     - 5,226

runs/signoff.csv holds the main figures of the last whole sign-off of each
configuration: the rows ``hyades_eq`` for release 1.7 (run r16; release
1.5's, from runs r14 and r15, stand in run r14's record),
``hyades_eq-err_count`` for release 1.6 (run r15) and
``hyades_eq-sat_status`` for release 1.1 (run r10). The earlier releases'
rows were those of ``hyades_eq`` until the next release's run wrote its own,
and their figures stand in their run records. The file is
written by ``signoff run ... --record`` (``make signoff``) and is not
edited by hand.

RTL freeze
----------

The RTL is frozen at commit f97e165. At that commit the design starts the
floorplan at 52.4% utilization, which gives a core of 244.08 by 122.04 um and
a die of 248.40 by 126.36 um (31,388 um2). An RTL change after the freeze
needs a reason from a report, a review or a failing test, and is recorded
here.

Commit 97908ca changes ``eq_csr`` and ``eq_store`` after the freeze, for R11
and R13 of *Hyades-EQ design review*. The reason is the failing bench runs
``store_live`` and ``store_reset`` on the frozen RTL. The outline stays as it
was, and the design now starts the floorplan at 52.1% utilization (r07).

Release 1.1 leaves the frozen RTL as it is. Its change is the patch
eco/sat_status/rtl.patch, applied to a copy, with the reason and review in
*Hyades-EQ design review* (R21 to R27) and the run in r10.

Commit fcac2b5 folds release 1.1's change into rtl/, tb/ and the model, so
that release 1.2 is synthesized from it. The reason is release 1.1's function,
signed off in run r10, and the folded sources equal release 1.1's patched copy
file for file (``make release-fold-check``, run r11). The outline stays as it
was.

Release 1.3, the 1.25 GHz grade, leaves the RTL as release 1.2 has it. The
reason is the grade's baseline in r12: release 1.2's RTL and flow at 800 ps,
through global route at commit 2c54567, timed by the path class report
(``make path-classes``) at SS:

=====================  ==========  ============  =======  ==============================================
Class or unit          Placement   Global route  Depth    Worst path at global route
=====================  ==========  ============  =======  ==============================================
whole block            -115.5 ps   +55.6 ps      16 + 4   ``u_viterbi.decision[1]`` to
                                                          ``u_adapt.block_magnitude[10]``
``u_fir``              -115.5 ps   +56.4 ps      10 + 5   ``u_fir.history[79]`` to ``g_tree[0].middle[99]``
``u_viterbi``          -28.0 ps    +61.1 ps      15 + 1   ``metrics[392]`` to ``forward_w1[0]``
``u_adapt``            +25.9 ps    +55.6 ps      16 + 4   as the whole block
FIR adder tree         +21.8 ps    +56.4 ps      10 + 5   as ``u_fir``
add-compare-select     +32.3 ps    +67.3 ps      17 + 4   ``forward_c1[1]`` to ``forward_c3[31]``
tap update loop        +30.1 ps    +105.4 ps     10 + 0   ``g_reader[0].g_tap[1]`` coefficient bit 1 to 10
block magnitude        +51.9 ps    +62.2 ps      18 + 5   ``u_adapt.previous[0]`` to
                                                          ``block_magnitude[10]``
=====================  ==========  ============  =======  ==============================================

Placement slacks use ideal clocks before any timing repair. Depth counts the
cells of the global-route path, with buffers and inverters after the plus
sign. The net arcs take 0.5% to 1.8% of these paths' delay. No class missed
at global route, so the grade changes the flow alone (see *Timing at 1.25
GHz* in *Hyades-EQ specification*). The outline stays as it was. Synthesis
at 800 ps gave 4,197 um2 of cells, inside the band of 3,956 to 4,552 um2 that
keeps the starting utilization at 52% +- 1 point, and the floorplan check of
r12 read 52.6%.

Release 1.4 changes ``eq_store``, ``eq_csr`` and ``eq_align`` after the
freeze (commit 90bc3fa, attempt 1 of run r13), with ``hyades_eq`` wiring
``scan_mode`` to them. The reason is release 1.3's power on the workload,
split by ``make power-split`` on run r12's sign-off (flow/power_split.tcl):

=====================  =========  ======  =================================================
Group                  Instances  mW      Cause
=====================  =========  ======  =================================================
macro clock pins       16         53.791  every macro clocked in every cycle, though the
                                          workload accesses the store in 8 of 4,381
macro leakage          16         2.062   the macro view's own figure
registers              4,659      7.403   of which 0.39 mW in 324 register port registers
                                          that hold their value, 0.74 mW in the aligners'
                                          history and 0.44 mW in the detector's sample
                                          line, both moving every sample every cycle
clock tree buffers     351        3.241   the tree of ``clk_core`` and ``clk_reg``
combinational          26,415     7.838   FIR array 3.99 mW, detector 2.88 mW
repair buffers         3,207      1.276   added by the layout's timing repairs
hold buffers           1,619      0.093   added by the layout's hold repairs
clock gates            16         0.029
total                             75.734  sign-off's 123.735 mW less the 48 mW it adds
=====================  =========  ======  =================================================

Each macro gets a clock gate enabled by its bank's chip enable, the register
port's set buffer, captured access and control registers get gates, and the
aligners' history is written one row a cycle behind a gate per row, with the
same outputs cycle for cycle. The detector's sample line ring of attempt 1 was
taken out again in attempt 2 (commit ab8d294), so ``eq_viterbi`` is release
1.3's. The outline stays as it was: synthesis gave 30,713 cells and the
floorplan check of run r13 read 52.3%.
