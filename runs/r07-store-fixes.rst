r07: store-write and acknowledge fixes, whole sign-off
======================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 5adddf0 (flow on 8 threads,
sign-off on 12), from an empty build folder. The RTL differs from the frozen
RTL of r05 and r06 by commit 97908ca, which fixes R11 and R13 of *Hyades-EQ
design review*: a port store write to the live index also loads the live set,
and every access is acknowledged at the edge that executes it. Both faults were
shown first by the bench runs ``store_live`` and ``store_reset``, which fail on
the RTL of commit cca0a46. The run took 21 minutes, and wrote the figures below
to runs/signoff.csv.

Verdict lines that differ from r06::

    PASS  bench        16 of 16 items passed, 181 s
    PASS  gatesim      24 of 24 items passed, 666 s
    PASS  faults       6 of 6 items passed, 143 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hyades_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed as in r06. The bench now has twelve runs, and the
fault check plants six faults, each caught by the bench.

Figures
-------

===============================  ==============  ==============  ==============
Figure                           Limit           r06             r07
===============================  ==============  ==============  ==============
synthesized cells                150,000         29,216          29,373
setup slack, SS, func            0               +70.3 ps        +21.6 ps
hold slack, FF                   0               +9.5 ps         +9.6 ps
setup slack, SS, shift           0               +5,572 ps       +5,536 ps
port register skew, SS           47 ps           12.1 ps         12.2 ps
power at SS, workload                            111.6 mW        111.2 mW
static IR drop                   3%              0.55%           0.55% (3.5 mV)
wire length                                      301,834 um      306,699 um
DRC and router violations        0               0 and 0         0 and 0
SLVT share (own check)           28%             11.6%           10.4%
start utilization (own check)    52%             52.4%           52.1%
===============================  ==============  ==============  ==============

The new logic is about 160 cells: the select between the staging register and
the set buffer, the live index compare, and the wider hold condition. None of
it is on the worst path. The setup slack fell by 49 ps because the detector's
placement moved. The worst path now runs within ``u_viterbi``, from a branch
metric register (``metrics[584]``) through two add-compare-select steps to
``forward_c1[25]``. The capture register's clock arrives 43 ps before the
launch register's, or 20 ps after pessimism removal.
The flow's own report at the slow corner gives +14.1 ps on the same path.
The margin is thinner than in r06 but positive at every corner, so no change
followed.

The project's own checks passed: floorplan, clock (skew 22.3 ps at SS), SLVT
share, scan shift (8 of 8 chains), reset simulation and withdrawn shape, each
with its self-test failing on its bad case.
