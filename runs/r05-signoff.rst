r05: whole sign-off passes
==========================

``make signoff SIGNOFF_ARGS=--record`` at commit ecb08a3, with the mutant entry of the
sign-off configuration that commit 6022973 adds (flow on 8 threads,
sign-off on 12), after the port buffers of r04 were fixed: synthesis,
placement with scan stitching, clock tree, routing, GDS, the project's own
checks, and the whole sign-off in both modes. It took 16.5 minutes. The
figures were written to runs/signoff.csv by the same run.

Verdict lines of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  crossings    7 of 7 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  macros       7 of 7 items passed, 136 s
    PASS  bench        12 of 12 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  electrical   13 of 13 items passed, 161 s
    PASS  slack        36 of 36 items passed, 162 s
    PASS  corners      11 of 11 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 278 s
    PASS  rtl          7 of 7 items passed, 402 s
    PASS  constrained  19 of 19 items passed, 449 s
    PASS  clocks       16 of 16 items passed, 449 s
    PASS  exceptions   3 of 3 items passed, 449 s
    PASS  sdc          21 of 21 items passed, 450 s
    PASS  routing      5 of 5 items passed, 479 s
    PASS  gatesim      16 of 16 items passed, 557 s
    PASS  power        4 of 4 items passed, 662 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  drc          3 of 3 items passed, 826 s
    PASS  mutants      3 of 3 items passed, 860 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS hyades_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

===============================  ==============  ===========
Figure                           Limit           Sign-off
===============================  ==============  ===========
setup slack, SS, func            0               +70.3 ps
hold slack, FF                   0               +9.5 ps
setup slack, SS, shift           0               +5,572 ps
clock latency (clk_core, SS)                     243 ps
clock skew                                       25.3 ps
port register skew               47 ps           12.1 ps
clock slew at registers, TT      60 ps           26.0 ps
power at SS, workload                            111.6 mW
static IR drop                   3%              0.55% (3.5 mV)
DRC and router violations        0               0 and 0
SLVT share (own check)           28%             11.6%
synthesized cells                150,000         29,216
utilization after routing                        55.0%
===============================  ==============  ===========

The project's own checks on the final netlist and layout all passed: the
floorplan (starting utilization 52.4%, aspect 2.000), the clock (insertion
229 to 256 ps at SS, skew 27.8 ps against the tree's 30 ps bound, port
registers within -10.5 and +11.9 ps of the mean), the SLVT share, the scan
shift through all eight chains (seven of 653 or 654 flops on the core clock,
one of 80 on the register clock), the reset simulation and the withdrawn
shape.

What the sign-off notes leave out
---------------------------------

* The store macro has a typical timing view only, so paths through it carry a
  10% derate and are estimates. Its power is the 3 mW a macro that the
  specification states.
* The drop is static, fed at the block's own M9 pins. The chip grid's drop
  comes on top (see the integration notes).
* 36 of 15,234 compare points of the RTL check rest on 20,000 random cycles,
  not on a proof: the negative-sample counts of the phase trees, which
  synthesis restructured.
* The KLayout deck ran on 65 of the die's 325 windows. 69,293 markers of 13
  rules that stock blocks also break are not judged.
* There is no LVS deck for ASAP7: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
