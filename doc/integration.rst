Hyades-EQ integration notes
===========================

These notes are for you if you place ``hyades_eq`` in the drive SoC. The
block is a hard macro of about 248 by 126 um on ASAP7, with its signal pins on
M4 and M5 along the four edges and its supply on M9 straps. What you see at the
ports and registers is specified in *Hyades-EQ interface*.

Placement in the SoC
--------------------

The samples enter on the west edge and the equalized samples and decisions
leave on the east edge, so the block should sit with timing recovery to its
west and the main detector to its east. The register port and the head and
zone select are on the north edge. The core clock and reset and the scan
ports are on the south edge, with ``clk_core`` at the middle of that edge.

Signals of the block route on M1 to M7. M8 and M9 carry only its power grid,
so you can route over the block on M8 and M9 only where the grid's straps
leave room, and you must join the block's M9 ``VDD`` and ``VSS`` straps to
your grid.

Timing budgets
--------------

The block meets its own side of these budgets, counted from the mean clock
arrival at its port registers. Your side must meet the rest of the cycle.

===============================  ===========  ==========================
Ports                            Clock        Delay outside the block
===============================  ===========  ==========================
``smp_rd0``, ``smp_rd1``         clk_core     375 ps before the edge
``eq_sample``, ``eq_decision``   clk_core     425 ps after the edge
``hz_*``                         clk_core     450 ps, in and out
``reg_*``                        clk_reg      2.0 ns, in and out
``scan_*``                       either       40% of the period
every port in scan shift         10 ns clock  4.0 ns
===============================  ===========  ==========================

The constraints assume a ``BUFx2`` driver on every input and a load of 4 fF
on every output. If a neighbour sits farther away, give the block's
constraints your real driver and load and time the block again.

Clocks and resets
-----------------

``clk_core`` runs at 1.0625 GHz and ``clk_reg`` at 250 MHz, asynchronous to
each other. Both resets are active low and asynchronous at the pins, and each
passes a two-flop synchronizer inside the block. At power-up, apply both
resets with both clocks running, for at least four cycles of each clock. Each
reset can later be applied alone, with the outcomes that the interface
specification gives.

Set the mode pins to ``scan_en`` = 0 and ``scan_mode`` = 0 in function. In
scan shift both clocks run at 100 MHz with ``scan_en`` = 1, ``scan_mode`` = 1
and both resets inactive. Chains 0 to 6 shift on ``clk_core`` and chain 7 on
``clk_reg``.

Power
-----

The block draws about 150 mW in its cells and 48 mW in its 16 macros at SS,
0.63 V and 100 C. Its own static drop is held under 3% of the supply, 18.9
mV, on each rail. The drop in your grid comes on top, so the chip's budget
for drop must leave room for both.

Hand-off views
--------------

``make handoff`` builds the views into build/handoff from a finished layout.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``hyades_eq.gds``           the layout, with pins on the platform's pin layers
``hyades_eq.lef``           the abstract
``hyades_eq_slow.lib``      timing view at SS, 0.63 V and 100 C
``hyades_eq_fast.lib``      timing view at FF
``hyades_eq.v``             the final netlist
``hyades_eq.spef``          the extracted wires
``hyades_eq_func.sdc``      functional constraints, standalone
``hyades_eq_shift.sdc``     scan shift constraints, standalone
==========================  ==================================================

The abstract closes M1 to M7 over the whole block. On M8 only the grid's
straps are obstructions, and the M9 straps are the ``VDD`` and ``VSS`` pins,
so you can route between the straps on both layers.

Each timing view is written in a session with only its own corner loaded,
and from constraints without driving cells. A view written with both corners
loaded took the slow corner's minimum period at the fast corner, and a
driving cell can add its delay to every arc. Note that the views carry no
on-chip variation derate, so you must apply your own at the top.

The project's constraints place the port delays at the mean clock arrival of
the port registers, which they compute on the layout with procedures of the
sign-off tool. The standalone constraints name the register that those
procedures pick for each clock instead, and their header gives the mean
arrival of each clock at each corner. The register depends on the corner, so
set ``hyades_eq_corner`` to ``slow`` or ``fast`` before you read the file and
time one corner a session. Without it the slow corner's registers are taken.
The files are generated from the layout by ``scripts/write_handoff_sdc.tcl``
and are rebuilt with the views.

Checking the views
------------------

``make handoff-check`` reads the views in build/handoff as you would, and
passes only when each of these passes:

- ``handoff-sdc-check`` times 13 ports of every group on the final layout in
  each mode and at each corner, once with the project's constraints and once
  with the standalone ones, and fails where any slack differs.
- ``handoff-readback`` places the block as a macro in a small top
  (tests/handoff/hyades_top.v) from the abstract and each corner's view, and
  times one port of each group against its budget above. The top's port
  delays are the budgets shifted by the mean arrival from the header of the
  standalone constraints.
- ``handoff-lef-check`` compares the outline and every pin shape of the
  abstract with the GDS, and checks that each signal pin lies on an edge.

The read-back does not read the netlist, the SPEF or the shift constraints,
and it times the top without derates. ``make handoff-check-selftest`` runs
the checks on broken copies of the views, each of which must fail.
