Functional ECOs
===============

A functional ECO changes the logic of a released block on its routed
database, so that the outline, the pins, the floorplan and the place of every
existing cell stay as they were. Chip integration then keeps its floorplan,
and the timing of the block's neighbours is not disturbed. Release 1.1 is such
an ECO on release 1.0, named ``sat_status`` after the register that it adds
(see *Saturation status* in *Hyades-EQ specification*). This note describes
the method, so that the next ECO can follow it.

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
``registers.txt``         the registers whose next state the change alters or adds
``faults/*.patch``        faults of the change, planted by the ECO's sign-off
========================  ==========================================================

``make eco-src`` copies the sources to ``build/eco/NAME/src``, applies both
patches and points the copy's design description at it. ``make eco-synth``
synthesizes the copy with the release's script and settings.

Logic
-----

No tool computes a functional patch, so the ECO takes it from the synthesized
copy. ``scripts/eco_cones.py`` reads the patched netlist and collects the
fan-in cone of every register in ``registers.txt``, back to registers, ports,
macro outputs and clock gates. Registers keep their names through synthesis,
placement and routing, so each input of a cone is found in the released
database by the name of the register or port that drives it. The script
writes the cone as a list of new cells and their connections, and estimates
the cells added and removed and the nets routed again before the first run.

The register list is written by hand from the RTL change. A register left out
of it keeps its old logic, which the equivalence proof then finds, so the
list cannot be wrong without a failing check.

Layout
------

The ECO script (``flow/functional_eco.tcl``) runs on the release's final
database:

1. It removes the fill, creates the new cells and connects them, moves the
   data inputs of the changed registers to their new cones, and removes every
   gate that is then left without a load.
2. It locks every existing cell and places the new ones near the pins that
   they connect, then legalizes only them.
3. It connects each new register to the nearest leaf net of the clock tree of
   its clock, and swaps it for the scan flop of the release's scan insertion.
   It stitches the register into the scan chain whose nearest link it
   shortens least, and connects its scan enable to the nearest branch of the
   scan enable tree.
4. It routes only the nets whose pins changed, inserts fill again, and writes
   the database. The final stage then writes the DEF, netlist, parasitics and
   GDS in a flow variant of the ECO's name.

The script reports the new cells by type, the removed cells, the changed nets
and the new chain lengths, and the worst slack at both corners before and
after.

Checks
------

The ECO has its own sign-off configuration, ``signoff/hyades_eq_NAME.toml``.
It includes the locked limits unchanged, reads the patched copy's design and
bench, and names the release's final database as the start of its
``[frozen]`` table. The table keeps the ports, pins, pin order, outline,
placement and clock tree, with the new registers excepted from the clock
tree. Its goals hold ``cells_moved`` to zero and the cells added and removed
and the nets rerouted to twice the estimate. Equivalence proves the ECO's
netlist equal to the patched RTL, and must fail on the release's netlist.
The project's own checks (scan shift, reset, floorplan, clock, threshold
share, withdrawn shape) run on the ECO's layout as on the release's.

``make signoff`` rebuilds the release, applies the ECO, and runs the checks
and the sign-off of both. ``make handoff`` builds the views of the newest
release.
