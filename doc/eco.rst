Functional ECOs
===============

A functional ECO changes the logic of a released block on its routed
database, so that the outline, the pins, the floorplan and the place of every
existing cell stay as they were. Chip integration then keeps its floorplan,
and the timing of the block's neighbours is not disturbed. Release 1.1 is such
an ECO on release 1.0, named ``sat_status`` after the register that it adds
(see *Saturation status* in *Hyades-EQ specification*). This note describes
the method, so that the next ECO can follow it. Run record r10 (runs/) gives
the figures of release 1.1.

Release 1.1 is the method's last run, at commit 8416a85. Release 1.2 folded
its change into the sources and laid the block out afresh, so the folder
``eco/sat_status`` and its sign-off configuration are no longer on the main
line. ``make release-views RELEASE=1.1`` rebuilds release 1.1 at its own
commit, ECO included. The ECO's make targets (flow/functional_eco.mk) and
scripts stay, and take the next ECO's name as ``ECO_NAME``. The hand patch of
the read multiplexer in flow/functional_eco.tcl belongs to ``sat_status``, so
the next ECO replaces it with its own.

From release 1.5 the block also carries spare cells in its base layers, and
a fix can then be taken in the metal and via layers alone. *Metal-only ECOs*
below describes that second method. Both start from the same sources and
patched copy:

=================  ===================================  =====================================
Method             What it changes                      Masks made again
=================  ===================================  =====================================
Functional         adds and removes cells, places and   every layer, base and metal
(release 1.1)      legalizes them, fills, routes
Metal-only         connects spare cells and moves load  the metal and via layers that the
(release 1.5 on)   pins, routes the changed nets        router drew on, V1 and M2 upwards
=================  ===================================  =====================================

Sources
-------

The released RTL, bench, constraints and scripts are not edited, so ``make``
still rebuilds the release's database byte for byte. An ECO keeps its changes
in a folder of its own under ``eco/``:

========================  ==========================================================
File                      Contents
========================  ==========================================================
``rtl.patch``             the RTL change, for ``patch -p1`` from the repository root
``bench.patch``           the change to the model and the testbench
``registers.txt``         the registers that the change adds or whose logic it
                          takes from the patched synthesis
``faults/*.patch``        faults of the change, planted in the patched copy by the
                          ECO's sign-off
``bench_changes.txt``     every line of the released bench that ``bench.patch``
                          changes or removes, with the reason
``bench_selftest.txt``    runs of the patched bench that must fail on the released
                          RTL, each with a line that its log must hold first
========================  ==========================================================

``make eco-src`` copies the sources to ``build/eco/NAME/src``, applies both
patches and writes a design description that points at the copy.
``make eco-synth`` synthesizes the copy with the release's script and
settings. The fault patches name files of the copy, so run ``make eco-src``
before a sign-off that plants them.

``make eco-sim`` runs every bench run of the copy with the copy's bound
checks, and ``make eco-sim-long`` runs the long runs named in
``ECO_LONG_RUNS`` on it. ``make eco-bench-selftest`` takes ``rtl.patch`` out of
a second copy and runs the patched bench there on the released RTL, which must
fail every run of ``bench_selftest.txt``. For release 1.6 these are::

    make eco-sim eco-bench-selftest ECO_NAME=err_count
    make eco-sim-long ECO_NAME=err_count ECO_LONG_RUNS="+test=err_sum_saturation +test=err_count_saturation"

Logic
-----

No tool computes a functional patch, so the ECO takes it from the synthesized
copy. ``scripts/eco_cones.py`` reads the patched netlist and collects the
fan-in cone of every register in ``registers.txt``, back to registers, ports,
macro outputs and clock gates. Registers keep their names through synthesis,
placement and routing, so each input of a cone is found in the released
database by the name of the register that drives it. A cone may also end at a
net of the release whose logic is the same gate for gate, with buffers and
inverter pairs ignored, but only at nets of the units that ``ECO_REUSE``
names. For ``sat_status`` that is the control unit alone, so that no new load
lands inside the tap update loop. The script writes the cones as a list of new
cells and their connections, and estimates the cells added and removed and the
nets routed again before the layout is touched.

Where the release's logic already gives the old value, a hand patch is
smaller than a cone. The release's read multiplexer reads zero at ``SAT``'s
address, so the ECO script ORs each ``SAT`` bit into the old next state of its
read data register, gated by the release's read capture enable and a decode of
the address. The script names that enable net and checks that it feeds both
read data registers before it uses it. The equivalence proof then covers both
kinds of patch.

The register list and the hand patch are written from the RTL change. A
register whose logic is left out keeps its old logic, which the equivalence
proof finds, so neither can be wrong without a failing check.

Layout
------

The ECO script (``flow/functional_eco.tcl``) runs on the release's final
database and writes the routed database of a flow variant named after the
ECO:

1. It extracts the release's wires and reports the slack at both corners. It
   removes the fill, creates the new registers as the scan flops of the
   release's scan insertion, creates and connects the cone cells and the hand
   patch, and removes every gate that is then left without a load.
2. It places each new cell that reads existing cells at the mean of those
   drivers, so that their outputs carry only a short branch, and every other
   new cell at the mean of the pins that it connects. It then legalizes the
   new cells with every existing cell locked.
3. It connects each new register to the leaf net of the core clock whose
   sinks' centre is nearest. Only leaves that reach the clock port through
   buffers and inverters count, never one behind a clock gate.
4. It stitches each new register into the scan link of its clock's chains
   that it lengthens least, takes the scan enable of the link's later flop,
   and writes the new chain file.
5. It repairs slew, capacitance, setup and hold of the new logic. Every
   existing cell and every net that no new cell touches are marked as not to
   be touched, so that only new cells are sized and buffers go only on the
   nets of the new logic. It legalizes the new cells again.
6. It removes the wires of every net whose pins changed, routes them
   globally and in detail, fills, and extracts. It fails on a router
   violation, on an existing cell that moved or changed, or on any endpoint
   under the margins of the timing ECO (0 ps setup, 8 ps hold).

``make eco-final`` then runs the flow's final stage on the variant, which
writes the DEF, netlist, parasitics and GDS of the new release. The script's
report (``build/flow/reports/eco_NAME/functional_eco.rpt``) lists the cells
added by type and removed, the new registers with their leaf and chain
position, the chain lengths, and the slack before and after.

Note that a leaf net that gains a register is routed again whole, so the
clock arrival of its existing registers moves by the new wire, and that every
existing output that a new cell reads carries one more load.
``make eco-clock-compare`` gives the clock arrival of every register in both
layouts, and ``make eco-path-compare`` the worst slack of chosen register
groups, such as the tap update loop, in both.

Checks
------

The ECO has its own sign-off configuration, ``signoff/hyades_eq_NAME.toml``.
It includes the locked limits unchanged, reads the patched copy's design and
bench, and names the release's final DEF as the start of its ``[frozen]``
table. The table keeps the ports, pins, pin order, outline, placement and
clock tree, with the new registers excepted from the clock tree. Its goals
hold ``cells_moved`` to zero and the cells added and removed and the nets
routed again to twice the estimate. ``make eco-equivalence`` proves the ECO's
netlist equal to the patched RTL, and ``make eco-equivalence-selftest``
requires the release's netlist to fail the same proof. The project's own
checks run on the ECO's layout as on the release's (``make eco-check-own``).

At commit 8416a85, ``make signoff`` rebuilt release 1.0, applied the ECO,
and ran the checks and the sign-off of both, and ``make handoff`` built the
views of release 1.1. For the next ECO, ``make eco-signoff ECO_NAME=NAME``
runs its checks and sign-off on top of the release's own.

Metal-only ECOs
---------------

A metal-only ECO takes a logic fix on the spare cells that release 1.5's base
layers already hold (see *Spare cells and metal-only ECOs* in the
specification). It connects spares, moves load pins of the design onto them
and routes the nets that changed, so only metal and via masks are made again.
It never adds, removes, resizes, moves, flips or swaps an instance, and it
leaves the fill, the taps, the power grid and the pins as they were.

You write the change as for a functional ECO, in ``eco/NAME`` with
``rtl.patch``, ``bench.patch``, ``registers.txt`` and faults. Two files can
be added for a hand patch:

================  ==============================================================
File              Contents
================  ==============================================================
``hand.sv``       module ``hand_patch``, the logic of registers whose next state
                  is better built on the release's own logic than taken from the
                  patched netlist
``hand.txt``      one line for each port of ``hand_patch``: the port, its kind
                  and the object of the release that it binds to
================  ==============================================================

A port of kind ``qn`` reads a register's output (QN, since every register of
the design has only an inverted output), ``d`` reads the net on a register's
data input in the release (its old next state), ``pin`` reads the net on any
pin of the release (``u_csr._1306_/B2``), and ``port`` reads an input of the
block. An output of kind ``to_d`` names the register whose data input it
takes, and ``to_pin`` any other pin that it takes, such as a clock gate's
enable (``u_adapt.u_error_gate.u_icg/ENA``). A ``to_d`` output may name a
register that only the patched RTL has, which then takes a spare register,
and ``registers.txt`` may then be empty. Buses are written as
``address_n[7:0] qn u_csr.access_address[7:0]``. Instance and net names of
the release, such as ``_4043_``, are fixed by its masks, so a hand patch may
bind to them, but say in ``hand.txt`` what each one is.

Stages
~~~~~~

Give the ECO's name as ``ECO_NAME`` and the release's results folder as
``METAL_ECO_BASE`` (by default ``build/flow/results/asap7/hyades_eq/base``).
Each target up to ``metal-eco-final`` runs the ones above it again, which
takes about a minute and a half for the rehearsal. The checks read the
finished layout and build nothing:

==========================  ====================================================================
Target                      What it does
==========================  ====================================================================
``eco-src``, ``eco-synth``  the patched copy and its synthesis, as for a functional ECO
``metal-eco-base``          copies the release's final layout (``6_final`` odb, sdc, def, v, gds,
                            spef) into ``build/eco/NAME/metal/base``
``metal-eco-slack``         writes the worst setup slack at SS through every net's driver in the
                            release, on the flow's extraction, as ``slack.txt``
                            (flow/net_slack.tcl)
``metal-eco-logic``         finds the patch's logic above nets of the release and writes it as
                            ``patch.sv`` with ``bindings.json`` and ``logic.rpt``
``metal-eco-map``           maps the patch onto the spare kinds and gives each cell a spare,
                            writing ``connections.txt`` and ``spares.rpt``
``metal-eco-layout``        connects and routes on the release's final database, writing the
                            routed database of the flow variant ``NAME``
``metal-eco-final``         runs the flow's final stage on the variant: DEF, netlist, SPEF, GDS,
                            and then ``metal-eco-golden``. It runs again only when the content
                            of an input changes.
``metal-eco-golden``        the release's synthesized netlist with the patch, which sign-off's
                            ``equiv`` reads as ``files.synth``
``metal-eco-check-own``     the spare check with the used spares listed, scan shift and reset
                            on the ECO's netlist, and the withdrawn shape
``metal-eco-check``         the checks below
``metal-eco-selftest``      the checks on bad ECOs made from this one
==========================  ====================================================================

For the rehearsal on release 1.5's layout in another build folder::

    make metal-eco-final metal-eco-check ECO_NAME=holdoff_seen METAL_ECO_BASE=DIR NUM_CORES=4

The settings that you may change on the command line are these:

===========================  ======================  ===============================================
Variable                     Default                 Use
===========================  ======================  ===============================================
``METAL_ECO_REACH``          40                      modules within so many um of the cone's
                                                     registers may give spares
``METAL_ECO_AVOID``          ``u_fir. u_viterbi.     gates whose nets the patch may not read, so
                             u_align``               that no load lands on the data path
``METAL_ECO_SUPPORT_LIMIT``  20                      most register outputs and ports over which two
                                                     nets are compared
``METAL_ECO_SLACK_FLOOR``    100                     ps of setup slack at SS under which the patch
                                                     reads no inner net of the release
``METAL_ECO_BASE_SYNTH``     ``build/synth/          the synthesis that the release's layout was
                             hyades_eq.v``           built from
===========================  ======================  ===============================================

Logic
~~~~~

``scripts/metal_eco_logic.py`` walks the cone of each register in
``registers.txt`` down from its data input in the patched netlist, and each
output of the hand patch down from its port. It ends the walk at a register,
a port or a net of the release that has the same function or its
complement. Candidates are found by simulation with random values on every
register output and port, and a candidate is taken only when the two
functions are proved equal over every combination of their inputs, at most
``METAL_ECO_SUPPORT_LIMIT`` of them. A net with more inputs is never taken,
so the walk goes on below it. Registers keep their names through the flow,
which is what relates the inputs of both netlists. The cells above the nets
where the walk ended are written as one combinational module, whose inputs
are bound to those nets, registers and ports and whose outputs are bound to
the data inputs of the changed and added registers.

Where the release already computes the old value of a register, a hand patch
is smaller than a cone. The rehearsal's read data register takes
``HOLDOFF_SEEN`` ORed into its old next state when an executed read of SAT
captures. The hand patch decodes the engine state and the address from the
registers, and the walk then ends its logic at the release's own nets for
parts of those decodes.

Every net that the patch reads gains a load and a branch of wire, which
slows every path through its driver. The register port's control registers
start paths into the tap coefficients with 36 to 42 ps of setup slack at SS
in release 1.5, and in release 1.6's first trial one branch of patch wire on
such a register took 63 ps from its paths. The walk therefore reads the
release by slack (``slack.txt``):

1. Of the nets of the release with the function that the patch needs, equal
   or inverse, it takes the one with the most setup slack.
2. It reads no inner net under ``METAL_ECO_SLACK_FLOOR`` and walks on below
   it instead.
3. A register output or port under the floor is read from a buffered copy of
   it with more slack where the release has one (a hold buffer, say), and
   from the register itself otherwise.

A hand patch is smaller and faster still where it binds the release's own
terms by ``pin``. Release 1.6 reads the read capture term of its read data
register, the enable of the control registers' clock gate and the release's
decode of the ``CTRL`` address, rather than decoding the engine state and the
address again.

Spares
~~~~~~

``make spare-synth`` maps the module onto the spare gate masters alone (see
tools/README.rst), and ``scripts/metal_eco_spares.py`` gives every cell a
spare:

1. Only modules within ``METAL_ECO_REACH`` of the centre of the registers that
   the patch reads and writes may serve. A spare whose inputs have left its
   tie net is in use already.
2. Each added register takes the free spare register nearest the patch's
   fixed pins. It hangs on the ungated clock leaf of its nearest register
   already and keeps its place in its scan chain, so only its data input
   changes, and its new loads join the net to its next scan input.
3. A NAND or NOR followed by an inverter becomes one AND or OR cell, which an
   AO21, OA21 or AO22 spare holds with an input on its tie. An inverter may
   stand on a spare NAND or NOR with both inputs joined, and a NAND or NOR on
   an AND or OR spare and an inverter of one module, which counts 10 um more
   than its distance so that a single spare is preferred.
4. The cells are drawn to the pins that they connect, the most bound first,
   and each takes the nearest free spare that can hold it. A changed
   register's old next state and its data input count four times, because the
   release repaired the path into that register only to the setup margin. A
   net under the slack floor counts twelve times, so that the cell that reads
   it stands by its driver and the long wire hangs on the spare's output.

The script fails when a cell finds no free spare within reach, so the patch
never takes spares from across the block without you raising the reach.

Layout
~~~~~~

``flow/metal_eco.tcl`` reads the release's final database and the
connections. It resolves every reference first, so that a register's old next
state is still the net on its data input. It then lifts each used spare's
inputs off the tie net, connects them and the output, and moves each changed
register's data input to its new net. The spares and tie nets may not be
touched by the flow's repairs, so the script lifts that mark for the change
and sets it again. It removes the wires of every net that lost or gained a
pin, routes them with ``global_route -start_incremental`` and
``-end_incremental`` and ``detailed_route``, and fails on a router violation
or on any instance that differs from the release. The report
(``build/flow/reports/metal_eco_NAME/metal_eco.rpt``) gives the spares by
module and slot, the nets touched, the wire before and after, the worst slack
at both corners by the flow's extraction before and after, and the setup
slack through every driver of the release that gains a load.

Note that each net that the patch reads carries a new branch of up to the
reach in wire, so the paths through those drivers slow by some tens of ps.
The report names them. ``make metal-eco-final`` then writes the variant's
final DEF, netlist, SPEF and GDS.

Checks
~~~~~~

Each check exits 1 when it fails and 2 when it cannot check (a missing or
unreadable file, a missing section, a layer that the map does not name):

=================================  ==================================================================
Target                             Check
=================================  ==================================================================
``metal-eco-check-instances``      every component of the release's final DEF, fill and taps
                                   included, keeps its master, place, orientation and placement
                                   status in the ECO's, and none is added or removed
                                   (``scripts/check_components.py``)
``metal-eco-check-layers``         the two GDS files XOR to nothing on every layer but the routed
                                   ones (M1 to M7 and V1 to V7 of the kit's layer map), by KLayout
                                   in deep mode, and every base layer is drawn in one of them
                                   (``scripts/xor_base_layers.py``)
``metal-eco-check-routed``         every net whose pins differ between the two final netlists
                                   (``scripts/changed_nets.py``) has wires in the ECO's final
                                   database, its wire and via shapes form one piece with the pins,
                                   that piece covers every pin on the pin's own layer, and the
                                   router's DRC report exists and holds no violation
                                   (``scripts/check_metal_eco_routed.tcl``)
``metal-eco-sim``                  every bench run of the patched copy passes on the ECO's netlist,
                                   with the cell models and no delays, the model compared every
                                   cycle (``netlist-bench`` of tools/tools.mk)
``metal-eco-equivalence``          the ECO's netlist, spares included, is equivalent to the patched
                                   RTL, by the equivalence target of tools/tools.mk, on a copy in
                                   which each used spare register bears its register's name
                                   (``scripts/rename_instances.py``)
=================================  ==================================================================

``metal-eco-golden-equivalence`` proves the netlist that sign-off's
``equiv`` compares the layout with (below) equivalent to the patched RTL, on
a copy with the same renaming.

The equivalence checker relates registers by name before it proves them.
Under its spare's name the rehearsal's new register was related to nothing
within 2,400 s, and the proof ended with no answer. ``metal-eco-map`` writes
``register_names.txt``, and the proof then reads a copy of the netlist in
which each used spare register has the name of its register in the patched
synthesis. The copy differs from the netlist in that name alone.

The base layers are those that the kit's cells draw below M1: well, fin,
Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT, SLVT, LVT and the
cell boundary. Dummy, SRAMDRC and SRAMVT are in the map, but no cell of the
LVT, RVT and SLVT libraries draws them (SRAMVT is the SRAM threshold's, which
the flow does not use). Any layer outside the metal and via layers is XORed
whatever its name, the flow's die area marker (235) included. Labels are not
compared, since they make no mask.

``make metal-eco-selftest`` makes three bad ECOs from the ECO's final
database: one adds a buffer where a filler stood, one swaps an LVT inverter to
RVT and one moves a register by a site. Each is written as DEF and streamed
to GDS by the flow, and both the instance and the base layer check must fail
on it. The routed check must fail on a copy with the wires of one new net
removed and on a router report with a violation added, and the patched bench
and the equivalence must fail on the release's netlist. The target prints
each case with the reason that its check gave. ``make
metal-eco-check-selftest-small`` runs the instance and base layer checks on
small generated layouts in seconds, and ``make test`` includes it.

The ECO's sign-off configuration includes the locked limits, reads the
patched copy's design and bench, and starts its ``[frozen]`` table at the
copy of the release's final DEF, keeping ``base_layers``, ``pins``,
``pin_order`` and ``outline``. Its goals hold the cells added, removed,
resized and moved to zero.

Its ``files.synth`` is the release's synthesized netlist with the patch
(``build/eco/NAME/golden``), not a new synthesis of the patched RTL. The
layout's netlist descends from the release's synthesis, while a new synthesis
restructures logic far from the change. The rehearsal's sign-off compared
with a new synthesis, in which ``u_viterbi`` had 10,613 cells against the
release's 10,501 and the cone of ``u_viterbi.decision[0]`` 146 against 133,
and its ``equiv`` left that register undecided. ``make metal-eco-golden``
runs the walk again over the release's synthesized nets, with the same hand
patch and without the slack, maps the patch onto the spare kinds and adds its
cells to that netlist, where each added register takes its spare's name so
that ``equiv`` relates it by name (``scripts/eco_golden.py``). The script
fails when an instance of the release's final netlist, other than the flow's
buffers, inverters, hold cells, ties, fill, taps and the spares, is missing
from the synthesis, since the layout then does not descend from it. Every cone
but the patched ones is then the same on both sides, and sign-off's ``rtl``
check and the project's two proofs still tie both netlists to the patched
RTL.

Rehearsal
~~~~~~~~~

The method was rehearsed on release 1.5's routed database (run r14), with a
change of the kind that firmware asks for after the masks (``eco/holdoff_seen``,
kept off the main line). ``HOLDOFF_SEEN`` is bit 11 of ``SAT``. It is set in
each core cycle in which the hold-off is active, holds until a register port
write of ``SAT`` or a core reset clears it with the saturation bits, and a
hold-off cycle at the edge of that write sets it again. The hold-off that
follows every core reset sets it too, so ``SAT`` reads ``0x800`` after a
reset. Bit 11 is where ``STATUS`` reads the hold-off. Bit 2 was tried first
on an earlier trial layout, but read data bit 2's path had 41.0 ps of setup
slack at SS against bit 11's 87.8 ps, and the ECO ended at -67.1 ps there.

The model and the bench expect the new bit. The bench's own checks of ``SAT``
compare its saturation bits, the comparison with the model covers every read,
and six reads in the limits test check ``HOLDOFF_SEEN`` itself. The patched
bench fails on the release's RTL at the first ``SAT`` read after reset
(``dut 00000000 model 00000800``) and passes on the patched RTL.

These figures come from ``make metal-eco-final metal-eco-check
metal-eco-selftest ECO_NAME=holdoff_seen NUM_CORES=4`` in the clone of run
r14, at commit 3908b47, with the flow's extraction. ``make metal-eco-final``
took 96 s from the patch's logic to the GDS.

==================================  ========================  ========================
Figure                              Release 1.5               Rehearsal
==================================  ========================  ========================
Worst setup slack, SS               +36.0 ps                  +8.1 ps
Worst hold slack, SS                +27.7 ps                  +27.7 ps
Worst setup slack, FF               +164.0 ps                 +164.0 ps
Worst hold slack, FF                +10.5 ps                  +10.5 ps
Signal wire                         328,018.1 um              328,317.8 um (+299.8 um)
Wire of the 33 touched nets         228.3 um                  527.6 um
Instances, fill and taps included   113,023                   113,023, none changed
==================================  ========================  ========================

The patch took 13 gate spares and one spare register in 6 modules
(``spare_30``: ao21, nand, nor; ``spare_31``: nor; ``spare_33``: nor;
``spare_52``: inv0, reg; ``spare_54``: oa21; ``spare_55``: ao21, ao22, inv0,
inv1, nand, nor). The spare register keeps its place in its scan chain, and
its new loads join the net to its next scan input. The worst setup path
after the ECO runs through a driver of the release that gains a load
(``_3664_``, +37.5 to +8.1 ps), and the report lists every such driver.

The rehearsal's GDS differs from the release's on the routed layers only.
22 layers and datatypes, the 14 base layers, M8, V8, M9 and V9 among them,
XOR to nothing. All five checks passed, ``make check-spares`` with the used
spares listed passed, and in the self-test each bad case failed its checks,
with these reasons:

===========================  ================================================================
Case                         Reason
===========================  ================================================================
buffer                       instances: ``added selftest_buffer``, ``removed FILLER_0_2``;
                             base layers: 13 layers differ
threshold                    instances: ``master INVx2_ASAP7_75t_L to INVx2_ASAP7_75t_R``;
                             base layers: LVT (98) differs
move                         instances: ``x 217782 to 217836``; base layers: 12 layers differ
unrouted net                 routed: ``MISS eco_holdoff_seen_net_0: no wire``
router violation             routed: 1 router violation in the report
release's netlist            patched bench fails the limits test; equivalence: not equivalent
===========================  ================================================================

The rehearsal's own sign-off configuration (``signoff/hyades_eq_holdoff_seen.toml``)
keeps the base layers, pins, pin order and outline of release 1.5 in its
``[frozen]`` table, and its goals hold the cells added, removed, resized and
moved to zero. Its whole sign-off in run r14 passed 29 checks, ``frozen``
and ``goals`` among them, with setup +25.9 ps at SS by sign-off's
extraction. It failed ``equiv``, which left one detector register undecided
against the patched copy's new synthesis, and ``record``, since the
rehearsal has no row in runs/signoff.csv (runs/r14-release-1.5.rst).

Release 1.6
~~~~~~~~~~~

Release 1.6 is the first metal-only ECO that was released. It takes
``ERR_COUNT`` and the ``ID`` revision (doc/interface.rst) on release 1.5's
spares, with the patches, hand patch and faults in ``eco/err_count``. The
plan is in the specification (*ERR_COUNT in release 1.6*), and its review
is R62 to R67 in doc/design_review.rst. ``make signoff`` rebuilds release
1.5 to GDS, signs it off, makes the ECO on it with ``make release-layout``
and signs off release 1.6 (``signoff/hyades_eq_err_count.toml``). Run r15
(runs/r15-release-1.6.rst) gives the figures below, by the flow's extraction
unless named.

The patch took 12 spare gates and one spare register in five modules, two
serving adaptation, two the FIR array and one the register port
(``connections.txt`` in ``build/eco/err_count/metal`` gives each pin):

=============================  ==========  ==============================================================
Module (unit)                  Spare       What it holds
=============================  ==========  ==============================================================
``spare_30`` (FIR array)       ``ao21``    ``block_valid``'s new next state: its old one, or
                                           ``ERR_COUNT`` out of reset
\                              ``nor``     the ``ID`` decode, from its inverse ``u_csr._1150_``
``spare_33`` (adaptation)      ``ao21``    ``read_data[4]``'s new next state: its old one, or the read
                                           capture term with the select
\                              ``ao22``    the error stage's gate enable: its old one or ``ERR_COUNT``
\                              ``inv0``    ``ERR_COUNT`` from the register's inverted output
\                              ``nor``     the ``CTRL`` write
\                              ``nand``    ``err_count``'s next state, the last inversion
\                              ``reg``     ``err_count``
``spare_34`` (register port)   ``ao21``    ``err_count``'s load term: the write of ``access_data[4]``
``spare_37`` (FIR array)       ``nor``     out of reset
\                              ``ao21``    ``err_count``'s hold and reset terms
``spare_55`` (adaptation)      ``ao21``    the read select: ``ID``, or ``CTRL`` with ``ERR_COUNT`` set
\                              ``nand``    the ``CTRL`` write, inverted: the control gate's enable with
                                           ``CTRL`` addressed
=============================  ==========  ==============================================================

It touched 27 nets, 12 of them new, and added 402.9 um of wire (the touched
nets went from 72.4 to 475.3 um). The instance check kept all 113,023
instances, and the XOR found the 14 base layers and M1, V7, M8, V8, M9 and
V9 unchanged. M2 to M7 and V1 to V6 differ, so twelve masks are made again.

======================================  ============  ============
Figure                                  Release 1.5   Release 1.6
======================================  ============  ============
Worst setup slack, SS                   +36.0 ps      +26.6 ps
Worst hold slack, SS                    +27.7 ps      +27.7 ps
Worst setup slack, FF                   +164.0 ps     +164.0 ps
Worst hold slack, FF                    +10.5 ps      +10.5 ps
Worst setup slack, SS, by sign-off      +39.1 ps      +38.3 ps
Worst hold slack, FF, by sign-off       +10.5 ps      +10.5 ps
======================================  ============  ============

The worst path of release 1.6 by the flow is the read data register's old
next state through ``spare_33_ao21`` (+66.6 to +26.6 ps). By sign-off's
extraction that path has +38.0 ps and the block's worst is +38.3 ps.

The first layouts of the patch failed on the release's own paths. Each
trial changed the patch or its spares and was judged by the flow's setup
slack at SS:

=====  ===================================================  ==========  ========
Trial  Patch                                                Spares      Setup SS
=====  ===================================================  ==========  ========
A      ``err_count`` from the patched synthesis; hand       28 in 9     -40.5 ps
       patch decoding the engine and the address
B      A with the release's nets read by slack (floor       19 in 6     -13.4 ps
       100 ps, buffered copies of register outputs)
C      B with cells drawn to drivers under the floor        19 in 6     -34.3 ps
D      hand patch on the release's read capture term,       13 in 5     -8.2 ps
       control gate enable and ``CTRL`` select
E      D with the release's ``CTRL`` decode instead of a    13 in 5     +26.6 ps
       select that includes the core reset
=====  ===================================================  ==========  ========

In A the patch loaded the register port's control registers, whose paths
into the tap coefficients had 36 to 42 ps of slack, with up to 40 um of
wire each (``u_csr.settle[0]`` +40.4 to -40.5 ps). B and C kept that load
off them but left ``err_count``'s next state ten spares deep (C's worst,
through ``u_csr._1180_``). D built the register from the release's own
terms, but the select it read includes the core reset, which arrives at
745 ps through the reset tree. E reads the ``CTRL`` decode alone, which a
reset cannot change where it matters, since the reset term clears the
register anyway.

Release 1.7: the base of the next ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 (commit 7be9434, run r16) folds release 1.6's change into the
sources and makes every mask again, with all 616 spares of the 56 modules
free. The next metal-only ECO starts from release 1.7's base layers: build
release 1.7 (``make final`` at its commit, or ``make release-views
RELEASE=1.7``) and make the ECO on that layout, which is
``METAL_ECO_BASE``'s default when the build is the release's own. Its
patches are written against the main line's rtl/, tb/ and model/, which
hold ``ERR_COUNT``. ``eco/err_count`` and
``signoff/hyades_eq_err_count.toml`` stay as the record of release 1.6,
built at commit c0c6883 by ``make release-views RELEASE=1.6``; they do not
apply to release 1.7's layout. ``make release-fold-check`` compares the
main line's sources with release 1.6's patched copy, file for file.

The post-route recovery of release 1.7 stops at 20 ps of setup at SS by
the flow, where release 1.5's kept 36 ps, so most paths have less room for
a patch's spares and wire. The register port's read data, where changes of
the register map land, keeps 80 ps more (``RECOVERY_RESERVE``): its 32
registers keep at least 98 ps by the flow. A patch that loads a register
output still meets that register's other paths, which may have only 20 ps;
read ``slack.txt`` and the ECO report's list of drivers that gain a load.

The rehearsal (``eco/holdoff_seen``) ran on release 1.7's layout with
``make metal-eco-final metal-eco-check metal-eco-selftest
ECO_NAME=holdoff_seen`` and ``metal-eco-check-own``, in a build of its own
with ``METAL_ECO_BASE`` and ``METAL_ECO_BASE_SYNTH`` naming run r16's
results. Three things had to change on the way:

* The setup repair after the tree now rebuilds some cones of logic, and
  199 gates of release 1.7's final netlist (``remapN``) keep no name of the
  synthesis. ``scripts/eco_golden.py`` refused the layout as not built from
  its synthesis; it now accepts gates so named and still fails on any
  other missing name. Sign-off's ``equiv`` proved those cones equal to the
  synthesis for release 1.7 itself (4,737 of 4,737 next states); the
  rehearsal's own sign-off was not run, and its two proofs against the
  patched RTL gave EQUIVALENT.
* ``eco/holdoff_seen/bench.patch`` was rebased on the folded bench: the
  ``ERR_COUNT`` passes of ``converge`` compare ``SAT``'s saturation bits,
  since each pass's ``CTRL`` writes start a hold-off that sets
  ``HOLDOFF_SEEN`` (the first try failed with ``SAT 00000800 after
  ERR_COUNT alone``).
* On release 1.7's first layout (commit 769223b), whose recovery had taken
  the read data registers down to 22 to 36 ps, the patch took 23 spares and
  missed setup by 37.4 ps: the old next state of ``read_data[11]`` had 36.3
  ps, and the spare that joins it 13 um away cost 74 ps. Slack floors of 60,
  30 and 0 ps gave -37.5, -82.7 and -77.4 ps. The reserve above followed.

On release 1.7 the patch took 13 gate spares and one spare register in 5
modules (``spare_25``: nor; ``spare_26``: ao21, ao22, nand, nor, oa21,
reg; ``spare_27``: nand; ``spare_29``: ao21, nand, nor; ``spare_51``:
nand, nor, oa21), touched 32 nets, 13 of them new, and added 321.8 um of
wire. The worst setup slack at SS by the flow went from +20.0 to +4.9 ps,
at ``u_csr.engine[0]``, a register whose output the patch reads (+20.6 ps
before); the old next state of ``read_data[11]`` went from +112.5 to +59.8
ps. Hold stays +27.0 ps at SS and +10.1 ps at FF.

The instance check kept all 111,546 instances, the XOR found 22 layers
equal with the 14 base layers among them, the 32 nets were routed to every
pin with no router violation, the patched bench passed its 12 runs on the
ECO's netlist, and both proofs gave EQUIVALENT (``make metal-eco-check``).
``make metal-eco-selftest`` passed: the buffer, threshold and move cases
failed the instance and base layer checks, the unrouted net and router
violation cases the routing check, the release's netlist the patched bench
(``limits``), the patched synthesis taken as the release's the golden
netlist script (926 instances missing), and the release's netlist and
synthesis both proofs. The ECO, its checks and the self-test took 22
minutes on 4 threads, most of it in the XOR.

``make metal-eco-check-own`` passed the spare check with the 14 used
spares listed and scan shift on all 8 chains, and failed the reset run:
``tests/reset/tb_reset.sv`` expects address 0x06 to read 0 after reset, and
the rehearsal's ``SAT`` reads ``0x800`` there by design. An ECO that changes
a reset read needs the reset run's expectation changed with it.
