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

``make handoff`` builds the views into build/handoff from a finished layout:
the GDS, the abstract LEF, a Liberty timing view for each corner, the
netlist, the extracted SPEF and the constraints. The timing views are written
one corner a session, from constraints without driving cells, because a view
written with several corners loaded takes the slow clock-to-output at the fast
corner, and a driving cell adds its delay to every arc.
