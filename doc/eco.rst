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
========================  ==========================================================

``make eco-src`` copies the sources to ``build/eco/NAME/src``, applies both
patches and writes a design description that points at the copy.
``make eco-synth`` synthesizes the copy with the release's script and
settings. The fault patches name files of the copy, so run ``make eco-src``
before a sign-off that plants them.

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
