r10: release 1.1, the SAT ECO on release 1.0
=============================================

Release 1.1 adds the register ``SAT`` at address 0x06 as a functional ECO on
the routed layout of release 1.0 (see *Saturation status* in *Hyades-EQ
specification* and doc/eco.rst). Commit 8416a85 was cloned into a new folder
beside the project, with build/ a link to an empty folder, and built with::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 NUM_CORES=8
    make handoff NUM_CORES=8
    make handoff-check NUM_CORES=8
    make handoff RELEASE=1.0 NUM_CORES=8
    make handoff-check RELEASE=1.0 NUM_CORES=8
    make final-report NUM_CORES=8
    make eco-report NUM_CORES=8
    make eco-clock-compare NUM_CORES=8
    make eco-path-compare NUM_CORES=8

All nine exited 0. ``make signoff`` took 48 minutes. The clone stood beside
the project, so sign-off's lock check compared the locked limits and passed
for both configurations.

Release 1.0 came out as before. Synthesis gave 29,389 cells, the flow's
final database is the same file as a rebuild at commit 05223dd (6_final.odb
sha256 37a1079a2f12...), and its hand-off views have the sizes of r09. Its
sign-off gave the figures of r09 again.

Estimate before the first run
-----------------------------

``scripts/eco_cones.py`` read the patched netlist and the release's netlists
before the layout was touched. The cones of the seven new registers hold 327
cells and end at 289 nets of the release, two of them equal nets of the
control unit that the cones reuse. With the seven registers that is 334 cells
and 637 nets. The hand patch of the two read data registers adds 7 cells and
touches 18 nets (8 address outputs, the read capture enable, 2 old next
states and 7 new nets). The estimate is therefore 341 cells added, none
removed and 655 nets routed again, and the ECO's goals in
signoff/hyades_eq_sat_status.toml allow twice that: 682, 0 and 1,310.

The ECO
-------

``make eco-final`` ran ``flow/functional_eco.tcl`` on the release's final
database. Its report (build/flow/reports/eco_sat_status/functional_eco.rpt)
begins::

    release, setup slow 11.0 ps, hold slow 26.3 ps, setup fast 251.5 ps, hold fast 10.4 ps
    read_data[0] takes SAT bit 0 ORed into its old next state
    read_data[1] takes SAT bit 1 ORed into its old next state
    cells removed 0
    new cells placed beside the existing cells that they read 232
    core clock leaf nets without a gate 158
    cells added 329, removed 0, moved or resized 0
    nets with pins changed 624, router violations 0
    after, setup slow 10.8 ps, hold slow 26.3 ps, setup fast 251.4 ps, hold fast 10.4 ps
    endpoints under the setup margin 0, under the hold margin 0

The flow's own slack figures include the shift paths, which it times with
``scan_en`` free. The 329 cells added, by type:

==========================================  =====
Cells                                       Count
==========================================  =====
inverters (INVxp33, INVx1, INVxp67, INVx2)  120
AND5, AND4, AND3, AND2                      93
OR5, OR4, OR3, OR2                          65
AO and OA gates (AO32, AO33, AO21, ...)     29
NAND, NOR, AOI, OAI and XNOR                15
SDFHx1 scan flops (the new registers)       7
==========================================  =====

The seven registers went on four ungated leaves of the core clock:

===========================  ============================  ========================
Register                     Leaf net                      Chain 3 position
===========================  ============================  ========================
``u_csr.saturation[0]``      ``clknet_leaf_93_clk_core``   227
``u_csr.saturation[1]``      ``clknet_leaf_96_clk_core``   228
``u_csr.tap_updated``        ``clknet_leaf_84_clk_core``   229
``u_csr.tap_written``        ``clknet_leaf_93_clk_core``   253
``u_csr.target_updated``     ``clknet_leaf_96_clk_core``   270
``u_csr.g1_written``         ``clknet_leaf_98_clk_core``   292
``u_csr.g2_written``         ``clknet_leaf_98_clk_core``   300
===========================  ============================  ========================

All seven joined chain 3, which grew from 653 to 660 flops and no longer
inverts. Chains 0, 1, 2, 4 and 5 keep 653 flops, chain 6 654 and chain 7 80.
The scan shift simulation shifted all eight chains of the ECO's netlist with
these lengths, and its cut-chain self-test failed as it must.

Sign-off's frozen table, against the release's final DEF:

==================  =========================================
Item                Result
==================  =========================================
ports               0 changes
pins                0 changes
pin_order           0 changes
outline             0 changes
placement           0 changes
clock_tree          0 changes besides the 7 excepted registers
cells_added         329 (goal at most 682)
cells_removed       0 (goal at most 0)
cells_resized       0
cells_moved         0 (goal 0)
nets_rerouted       669 (goal at most 1,310)
==================  =========================================

The estimate held: 329 cells against 341, because timing repair rebuilt ten
cones of the new logic with fewer cells (its log: ``Rebuilt 10 cones of
logic``), and 669 nets against 655.

Verdict lines
-------------

Release 1.0 (signoff/hyades_eq.toml)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  bench        16 of 16 items passed, 202 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  gatesim      24 of 24 items passed, 732 s
    PASS  ir           2 of 2 items passed, 816 s
    PASS  drc          3 of 3 items passed, 888 s
    PASS  mutants      3 of 3 items passed, 941 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 199 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hyades_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release 1.1 (signoff/hyades_eq_sat_status.toml)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 210 s
    PASS  slack        36 of 36 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  frozen       7 of 7 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 783 s
    PASS  drc          3 of 3 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1006 s
    PASS  mutants      3 of 3 items passed, 1032 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 155 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hyades_eq-sat_status: 30 passed; not applicable: antenna, rebuilt, levels, record

Every other check of both configurations passed. The record check wrote the
18 main figures of each release to runs/signoff.csv, the release's as before.

Before and after
----------------

===============================  ==============  ==============  ==============
Figure                           Limit           Release 1.0     Release 1.1
===============================  ==============  ==============  ==============
setup slack, SS, func            0               +70.4 ps        +70.3 ps
hold slack, FF, func             0               +10.2 ps        +10.2 ps
setup slack, SS, shift           0               +5,459 ps       +5,459 ps
hold slack, FF, shift            0               +10.2 ps        +10.2 ps
port register skew, SS           47 ps           7.1 ps          7.0 ps
port register skew, FF           47 ps           5.2 ps          5.3 ps
mean arrival clk_core, SS / FF                   285.6 / 156.3   286.1 / 156.5
static IR drop, VDD / VSS        3%              0.55% / 0.53%   0.55% / 0.53%
power at SS, workload                            111.9 mW        112.0 mW
die area (outline)               31,400 um2      31,387.8 um2    31,387.8 um2
cells (without taps)                             34,798          35,127
cell area                                        5,107.8 um2     5,137.3 um2
DRC and router violations        0               0 and 0         0 and 0
LVS (by tracing)                 clean           clean           clean
SLVT share (own check)           28%             11.7%           11.6%
start utilization (own check)    52% +- 1        52.1%           52.2%
core clock skew, SS (own check)  30 ps           18.7 ps         18.7 ps
===============================  ==============  ==============  ==============

Both columns come from run r10. The release's equal those of r09. The worst
path of the block ends at ``u_adapt.block_magnitude[10]`` in both releases. It
starts at ``u_viterbi.decision[2]`` in release 1.0 and at ``u_adapt.g1[3]``
in release 1.1, whose outputs the new compare also reads.

The new logic reads the coefficient registers one edge after an update, so
no gate of it stands in the tap update loop, which runs from a coefficient
register through the step add, the select and the saturation back into it.
What the loop does carry is one or two more gate inputs on each coefficient
register's output. The ECO places every new gate that reads an existing
register beside that register, so that the branch wire is short. The worst
paths of the groups that the ECO loads, by the flow's extraction
(``make eco-path-compare``) and by sign-off's timing table
(``scripts/endpoint_slack.py`` on timing/func/SS/sta.tsv), were:

==============================================  =============  =============
Setup slack at SS                               Release 1.0    Release 1.1
==============================================  =============  =============
tap update loop, coefficient to coefficient     +161.2 ps      +149.6 ps
(flow)
port store write's take into the taps, from     +128.7 ps      +91.6 ps
``u_store.live_index`` (flow)
targets into the error stage (flow)             +65.0 ps       +60.5 ps
worst endpoint of the coefficient registers     +148.2 ps      +115.8 ps
(sign-off, the take path in both)
worst endpoint of ``u_adapt.block_magnitude``   +70.4 ps       +70.3 ps
(sign-off)
==============================================  =============  =============

On the loop's worst path the coefficient register's output went from a
fanout of 6 and 5.2 fF to 8 and 6.6 fF, which made it 8.8 ps slower and its
slew 12.7 ps longer. A first layout that placed the compare gates near the
control unit cost the loop 15.0 ps. The take path lost most, 37.1 ps by the
flow's figures, because the cone of ``tap_updated`` copies the store's take
logic and so loads the ``live_index`` registers. Allowing the cones to reuse
the store's own ``take`` net (``ECO_REUSE``) would avoid that copy. It was
not tried, since every path still has more than 60 ps of slack. The update
loop still closes in one cycle with 149.6 ps to spare, and no latency
changed: the bench's four latency figures are those of release 1.0.

The clock arrival of the registers moved a little, because four leaves were
routed again. ``make eco-clock-compare`` found all 4,572 core clock registers
of the release moved by up to 1.66 ps at SS and 1.28 ps at FF, and the 80
register clock registers not at all. The clock check gave an insertion of
278.2 / 284.5 / 296.9 ps (min, mean, max) at SS against 278.0 / 284.3 /
296.7 ps, with 18.7 ps of skew in both.

Hand-off views
--------------

``make handoff`` built the views of release 1.1 in build/handoff, and ``make
handoff RELEASE=1.0`` those of release 1.0 in build/handoff_1.0:

==========================  ============  ============
File                        Release 1.1   Release 1.0
==========================  ============  ============
``hyades_eq.gds``           53,468,798    52,838,712
``hyades_eq.spef``          41,664,569    41,053,875
``hyades_eq.v``             9,029,082     8,966,953
``hyades_eq_slow.lib``      511,603       511,576
``hyades_eq_fast.lib``      513,121       513,191
``hyades_eq.lef``           35,426        35,426
``hyades_eq_func.sdc``      6,770         6,759
``hyades_eq_shift.sdc``     5,216         5,205
==========================  ============  ============

The two abstracts are the same file, and release 1.0's views have the sizes
of r09. ``make handoff-check`` passed for both releases: the standalone and
the project constraints gave the same slack on 13 ports in both modes at both
corners, every port group met its budget in the top at SS and FF, and all 203
pins of the abstract matched the GDS. For release 1.1 the top's slack at SS
was within 0.1 ps of release 1.0's on every port, for example
``smp_rd0[0]`` 341.7 / 91.9 ps and ``reg_rdata[0]`` 1697.9 / 230.3 ps
(setup / hold).

What failed on the way
----------------------

* The first RTL change set ``SAT`` when a port write of a limit value
  executed at the edge of an update, since the write executes at ``C+3`` and
  the hold-off stops updates only from ``C+4``. The review of the change
  found it (R21), and the bench's ``limits`` run failed on it at core cycle
  22934 (``reg_rdata`` 1 against the model's 0). The control unit now leaves
  the written register out of the compare, and notes no update at a set's
  edge.
* The first ECO took whole cones for the read data registers and reused nets
  of any unit whose gates matched. Its netlist was not equivalent to the
  patched RTL (difference at ``reg_rdata[0]``). The net signature had ignored
  which output of a two-output cell drove the net, so the cone took the carry
  of a full adder (``u_csr._0118_``) where the sum (``u_csr._0119_``) was
  needed, on the ``OFFSET`` read path of ``read_data[0]``. The same inputs
  with the signature fixed pick the sum. Reuse is also limited to the
  control unit now, and the read data registers take a hand patch instead of
  their cones, so the release's read multiplexer stays and nothing is swept.
* That first layout would also have failed the frozen placement check: its
  sweep removed 55 gates of the old read multiplexer (R22).
* The hand patch first checked that the read capture enable feeds all 32 read
  data registers, and stopped at ``read_data[3]``, which a buffered copy of
  the enable drives. It now checks the two registers that it patches.
* Sign-off's frozen check could not read the flow's database (``incompatible
  database schema revision 0.139 > 0.129``), so its start is the release's
  final DEF, written from the same database.
* ``make signoff`` at commit 4091267 stopped after the release's sign-off,
  which passed, because the ECO stage's input stamp read the cone file before
  anything had built it. Commit 5eb8944 fixed the dependency, and this run
  started again from an empty folder.
* The ECO's repair first buffered existing nets too: six buffers for slew
  went on nets near the north edge that the change does not touch. Repair now
  holds every net that no new cell touches.

Not checked or open
-------------------

* Sign-off's ``rtl`` check left 46 of 15,255 compare points of release 1.1
  to 20,000 random cycles, against 35 of 15,234 in release 1.0. The eleven
  more are registers of the detector and of ``block_magnitude``, whose logic
  the ECO did not touch, and none is in the new logic. The project's proof
  (``make eco-equivalence``) found the ECO's netlist equal to the patched RTL
  with no point open.

* The random runs never read ``SAT`` at 1. The directed cases set and read
  both bits, clamped and exact, for every tap and target.
* That a core reset clears the bits at its first edge is seen only through a
  read after the reset.
* The leaf nets that gained a register were routed again whole, which moved
  the clock arrival of registers of release 1.0 (see above). R24 stays
  partly open: the wire of such a leaf is not kept.
* The store macro has a typical view only, the IR drop is static from the M9
  pins, and sign-off counts the macros' power twice, in both releases.
* R15 and R19 stay open in both releases.
