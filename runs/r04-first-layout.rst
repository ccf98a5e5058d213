r04: first routed layout and the first whole sign-off
=====================================================

``make signoff`` at commit 3a7b0de (flow on 8 threads, sign-off on 12): the
layout of r02 taken through scan stitching, the clock tree, routing and GDS,
then the project's own checks and the whole sign-off in both modes. The flow
from synthesis to GDS took about 4 minutes and the sign-off 14.5 minutes.

Two faults of the layout were found on the way:

* The router left eight M4 spacing violations, one between the two macros of
  every back-to-back pair. The second macro started on the next site, 0.02 um
  from the first, against 0.072 um for wide M4. It now starts one site
  further, 0.074 um away (commit 300bd76).
* The reset simulation of the final netlist failed on ``scan_out[7]``. In
  function each scan output shows the last flop of its chain, and chain 7 ends
  on held register port data, which keeps its value through a reset by
  design. The check now leaves that bit out, and its self-test cuts the reset
  synchronizer by instance, since the final netlist buffers the reset pin.

Results
-------

===============================  ==============  ===========
Figure                           Limit           Sign-off
===============================  ==============  ===========
setup slack, SS, func            0               +29.1 ps
hold slack, FF                   0               +9.7 ps
setup slack, SS, shift           0               +5,574 ps
clock latency (clk_core, SS)                     234 ps
clock skew                                       21.4 ps
port register skew               47 ps           11.4 ps
clock slew at registers, TT      60 ps           25.5 ps
power at SS, workload                            111.2 mW
static IR drop                   3%              0.55% (3.5 mV)
DRC and router violations        0               0 and 0
cells (synthesized)              150,000         29,216
utilization after routing                        54.9%
===============================  ==============  ===========

Every check passed but two::

    FAIL  electrical   12 of 13 items passed, 144 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: hz_zone[1], hz_zone[2], hz_zone[3], hz_zone[4]
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL hyades_eq (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The port buffering of the placement step had left four inputs unbuffered, or
a later repair had removed their buffers. A hook after global placement now
buffers every signal port that meets logic directly and keeps all port
buffers from later repair (commit ecb08a3). ``record`` failed because
runs/signoff.csv did not exist yet. The next run writes it.

The project's own checks on this layout: floorplan PASS, clock (skew 18.2 ps
at SS against the tree's 30 ps bound) PASS, SLVT share 10.1% PASS, scan shift
through all eight chains PASS, reset simulation PASS after the fix above,
withdrawn shape PASS.
