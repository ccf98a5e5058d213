r02: first placement on the designed floorplan
==============================================

``make place-report unit-paths`` at ``TAPS`` = 9, on 4 threads. The floorplan
derives the outline from the netlist's cell area (4,360 um2) and the macros'
11,236 um2 at 52% utilization, in a 2:1 rectangle. Snapped to the rows and to
the macros' grid it gives a core of 244.08 by 122.04 um (die 248.40 by 126.36
um) and a starting utilization of 52.4%. The macros stand in two rows of four
back-to-back pairs, flush with the north and south core edges, with 17 um pin
channels. The west strip is 19.7 um wide and the east strip 39.4 um. Every
flop was swapped for its scan flop (4,853) after the floorplan.

Results
-------

==============================  ==========
Figure                          Value
==============================  ==========
worst setup slack, SS, func     +39.5 ps
total negative slack            0
worst hold slack, FF            +7.1 ps, before any hold repair
cells after repair              37,922 and 4,228 taps
utilization after placement     55.0%
global route overflow           0, busiest layer M6 at 30.6%
==============================  ==========

The worst placed path into each unit, from ``build/flow/reports/unit_paths.rpt``:

=========  ===================================================  =========
Unit       Path                                                 Slack
=========  ===================================================  =========
u_viterbi  ``forward_w3`` to ``forward_c1`` (two ACS steps)     +39.5 ps
u_fir      ``g_tree[3].partial`` to ``g_tree[3].sample``        +42.0 ps
u_adapt    ``decision`` to ``block_magnitude`` (error stage)    +68.7 ps
u_align0   reset synchronizer to ``aligned``                    +142.3 ps
u_csr      ``access_address`` to ``read_data``                  +150.8 ps
u_store    ``hz_switch`` input to the load sequencer            +174.2 ps
=========  ===================================================  =========

The detector's critical stage is two add-compare-select steps of the forward
pass: a 9-bit add through five full adders, the compare, and the select that
fans out to the next step, 835 ps of arrival against 874.5 ps required. The
phase trees' worst path is the carry-propagate add, rounding and saturation
of stage 5, at the east end, where the tree's root sits. Neither needs an RTL
change at this stage.

Unchecked here
--------------

Clock tree, hold repair, routing and the scan chains come later, so these
figures use ideal clocks and placement parasitics. The SLVT share after
repair was not measured in this run.
