r08: closure against the outline goal, detector margin and ECO stage
====================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 NUM_CORES=8`` at commit
435705e, on the build folder of r07, which the flow rebuilt from the
floorplan on because its settings changed. The RTL is that of r07. The flow changed in three ways: the
outline is fixed at that of the RTL freeze, the detector's registers hang on a
branch of the clock tree of their own and timing repair aims at 40 ps of setup
slack, and a post-route ECO stage runs between routing and the final stage.

Detector margin
---------------

From r06 to r07 the worst setup slack at SS fell from +70.3 to +21.6 ps while
about 160 cells were added in the store and the register port. The worst path
moved into ``u_viterbi``. ``make detector-report`` (flow/detector_report.tcl)
reads the detector's register groups, their clock arrivals and its worst paths
on a layout. The r06 layout was rebuilt from commit 359a75c for it.

The register groups sit in the same places in both layouts, every group's
median within 2.5 um of the other layout's:

===================  =====================  =====================
Group                r06 median x, y (um)   r07 median x, y (um)
===================  =====================  =====================
``metrics``          210.4, 61.2            211.9, 61.7
``forward_w3``       223.7, 61.2            224.9, 56.6
``forward_c1``       233.8, 50.9            235.7, 53.1
``backward_c3``      216.7, 56.3            217.6, 59.5
``backward_c1``      234.7, 61.2            236.4, 67.1
===================  =====================  =====================

The worst paths are two add-compare-select steps of about 20 cells with 26 to
55 um of wire in all, so placement decides little of their delay:

===================  ======================================  =========  ======  ========
Layout               Worst detector path                     Slack      Cells   Wire
===================  ======================================  =========  ======  ========
r06                  forward_w3[26] to forward_c1[7]         +66.1 ps   21      54.3 um
r07                  metrics[584] to forward_c1[25]          +14.1 ps   20      44.6 um
===================  ======================================  =========  ======  ========

(The flow's extraction at SS; sign-off gave +70.3 and +21.6 ps.) Two things
differ. The data path of r07 is 62 ps longer (859 against 797 ps) through the
same logic, because sizing and buffering differ: an ``AND2`` select with a
fanout of 12 behind a rebuffer, and full adders with slews up to 111 ps. And in
both layouts launch and capture hang on different subtrees of the tree
(``clkbuf_4_17`` and ``clkbuf_4_18`` in r06, ``clkbuf_4_12`` and
``clkbuf_4_13`` in r07), which costs 14 and 20 ps after pessimism removal.
Because repair stopped at zero slack, whatever the sizing left was the margin.

The fix has two parts. The clock tree now hangs the detector's 1,776 registers
on one branch, driven from their centre (flow/cts_prepare.tcl), so that launch
and capture share the tree down to it. And repair aims at 40 ps of setup slack
(``SETUP_SLACK_MARGIN`` in flow/config.mk). Each was tried alone and together
on both netlists, all on 8 threads (the r06 netlist on 4 threads gave the same
layout):

=========  ======  ======  ==================  ==================
Netlist    Branch  Margin  clk_core worst      Detector worst
=========  ======  ======  ==================  ==================
r06        no      0       +66.1 ps            +66.1 ps
r07        no      0       +14.1 ps            +14.1 ps
r06        yes     0       +38.9 ps            +38.9 ps
r07        yes     0       +22.7 ps            +27.6 ps
r06        no      40      +57.9 ps            +58.1 ps
r07        no      40      +51.5 ps            +80.4 ps
r06        yes     40      +55.9 ps            +86.0 ps
r07        yes     40      +61.2 ps            +69.8 ps
=========  ======  ======  ==================  ==================

The margin is the larger part of the fix. The branch alone cut the adverse
skew of the worst detector path from 20 to 8 ps on the r07 netlist but cost
the r06 netlist 27 ps, so on its own it only moved the chance. A later review
of the release layout (R15 in *Hyades-EQ design review*) found that the tree
builder copies the branch's buffer into six drivers fed from different
leaves, and that the worst path inside the detector there crosses two copies
with 43.9 ps of adverse skew. The branch is therefore not one subtree, and
the 40 ps margin carries the detector. The r06 netlist gave
the same layout and slack on 4 threads in the flow of r06 as on 8 threads in
this flow without the branch and the margin. Together the two
netlists end 5 ps apart on the core clock and 16 ps apart in the detector,
where they were 52 ps apart. The worst core path is now in ``u_adapt``
(``block_magnitude``), and the detector's worst is 70 to 86 ps.

The branch deepens the tree by one level: insertion at SS is 278 to 297 ps
(225 to 248 ps in r07), and the skew stays at 18.7 ps (own check). The repair
costs 2.1% of cell area and 0.6% of power.

Outline
-------

The limits now hold a goal of at most 31,400 um2 of die. The floorplan keeps
the outline of the RTL freeze, 452 rows and 4,520 sites, and still reports
the outline that the netlist would give, which is the same one at this
netlist (52.1% start utilization). The sign-off's goals check passes with
31,387.8 um2.

Post-route ECO
--------------

``make eco`` (flow/eco.tcl) runs on the routed and filled database. It
extracts the wires, counts the endpoints under the margins at both corners,
repairs setup to 0 ps and hold to 5 ps only where an endpoint is under its
margin, legalizes new and resized cells only, routes the changed nets again
and extracts again. The hold margin is derived in the specification's sizes
and margins section. On this layout it changed nothing::

    eco: before, setup slow 11.0 ps (0 under 0), hold slow 26.3 ps (0 under 5), setup fast 251.5 ps (0 under 0), hold fast 10.4 ps (0 under 5)
    eco: setup repair skipped, no endpoint under 0 ps
    eco: hold repair skipped, no endpoint under 5 ps
    eco: cells added 0, resized 0, moved 0, removed 0

The 11.0 ps at SS is the flow's own limit on ``scan_en`` into the register
port's flops, which the flow leaves free. Sign-off holds ``scan_en`` at 0 in
the functional mode and times it at 10 ns in shift. An earlier form of the
stage, run on the r07 layout with a hold margin of 10 ps and no count first,
added 195 hold buffers and resized 134 cells, raised the worst FF hold from
9.8 to 12.5 ps, and routed the 637 changed nets again with no violation.

Sign-off
--------

Verdict lines::

    PASS  slack        36 of 36 items passed, 209 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 199 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hyades_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

===============================  ==============  ==============  ==============
Figure                           Limit           r07             r08
===============================  ==============  ==============  ==============
setup slack, SS, func            0               +21.6 ps        +70.4 ps
hold slack, FF                   0               +9.6 ps         +10.2 ps
setup slack, SS, shift           0               +5,536 ps       +5,459 ps
port register skew, SS           47 ps           12.2 ps         7.1 ps
power at SS, workload                            111.2 mW        111.9 mW
static IR drop                   3%              0.55%           0.55% (3.5 mV)
die area                         31,400 um2      31,387.8 um2    31,387.8 um2
cell area                                        5,003.6 um2     5,107.8 um2
wire length                                      306,699 um      305,288 um
SLVT share (own check)           28%             10.4%           11.7%
start utilization (own check)    52%             52.1%           52.1%
===============================  ==============  ==============  ==============

The worst setup path at SS now runs from ``u_viterbi.decision[2]`` to
``u_adapt.block_magnitude[10]``. The worst hold at FF is a scan shift path
inside the detector (``metrics[284]`` to ``metrics[258]/SI``). The project's
own checks passed: floorplan, clock, SLVT share, scan shift (8 of 8 chains),
reset simulation and withdrawn shape.

Not run or open: the bound checks and the ERR_SUM saturation run of the
bench are in ``make test``, not in sign-off, and were not part of this run.
The bench and tests merged after commit 435705e are in the release run.
