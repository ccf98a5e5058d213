r09: release 1.0
================

Release 1.0 is commit 999ca6f. It was cloned into a new
folder, with build/ a link to an empty folder, and built with::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 NUM_CORES=8
    make handoff NUM_CORES=8
    make handoff-check NUM_CORES=8
    make final-report NUM_CORES=8

All four exited 0. Synthesis gave 29,389 cells, as before, and the flow gave
the layout of r08 exactly. The ECO stage reported the same slack as in r08
and changed nothing, the placement picture is the same file, and the sign-off
wrote the same 18 figures to runs/signoff.csv. The RTL, the flow and the
constraints are those of r08. The bench gained the bound checks, the ERR_SUM
saturation run and a seventh planted fault since then.

Verdict lines::

    PASS  bench        16 of 16 items passed, 260 s
    PASS  slack        36 of 36 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  gatesim      24 of 24 items passed, 783 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  drc          3 of 3 items passed, 898 s
    PASS  mutants      3 of 3 items passed, 952 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 186 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hyades_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every other check passed. The lock check had nothing to compare in the new
folder. In the project's own checkout it passes, as it did in r08.

Figures
-------

===============================  ==============  ==============
Figure                           Limit           r09
===============================  ==============  ==============
synthesized cells                60,000          29,373
setup slack, SS, func            0               +70.4 ps
hold slack, FF                   0               +10.2 ps
setup slack, SS, shift           0               +5,459 ps
port register skew, SS           47 ps           7.1 ps
power at SS, workload                            111.9 mW
static IR drop                   3%              0.55% (3.5 mV)
die area                         31,400 um2      31,387.8 um2
DRC and router violations        0               0 and 0
SLVT share (own check)           28%             11.7%
start utilization (own check)    52%             52.1%
===============================  ==============  ==============

The project's own checks passed: floorplan, clock, SLVT share, scan shift of
the 8 chains, reset simulation and withdrawn shape, each with its self-test.

Hand-off views
--------------

``make handoff`` wrote these into build/handoff:

==========================  ============
File                        Bytes
==========================  ============
``hyades_eq.gds``           52,838,712
``hyades_eq.spef``          41,053,875
``hyades_eq.v``             8,966,953
``hyades_eq_slow.lib``      511,576
``hyades_eq_fast.lib``      513,191
``hyades_eq.lef``           35,426
``hyades_eq_func.sdc``      6,759
``hyades_eq_shift.sdc``     5,205
==========================  ============

Each Liberty view was written in a session with only its own corner loaded.
The abstract closes M1 to M7 and the 45 M8 straps, and leaves the M9 straps
as its supply pins. The standalone constraints name the register of mean clock
arrival at each corner (``clk_core`` 284.4 ps at SS and 155.3 ps at FF,
``clk_reg`` 135.4 and 74.7 ps, by the flow's extraction).

``make handoff-check`` read the views back:

* The standalone and the project constraints gave the same setup and hold
  slack on 13 ports in both modes at both corners.
* The abstract and each Liberty view, with the block placed in a small top,
  met every budget. Setup and hold slack, in ps, at SS and FF:

  ================  ========  ===============  ===============
  Port              Budget    SS               FF
  ================  ========  ===============  ===============
  ``smp_rd0[0]``    375 ps    341.8 / 91.8     440.2 / 37.8
  ``eq_sample[0]``  425 ps    265.6 / 187.7    386.4 / 83.2
  ``hz_head[0]``    450 ps    276.5 / 71.0     367.7 / 36.9
  ``hz_ready``      450 ps    196.7 / 222.1    339.5 / 103.2
  ``reg_wdata[0]``  2.0 ns    1801.2 / 74.3    1888.3 / 33.2
  ``reg_rdata[0]``  2.0 ns    1697.9 / 230.3   1846.4 / 108.3
  ================  ========  ===============  ===============

* The abstract's outline (248.4 by 126.36 um) and all 203 pins matched the
  GDS shape for shape, with 48 pins on the west edge and 44 on the east edge
  on M4, and 89 on the north edge and 20 on the south edge on M5.

Not checked or open
-------------------

* The read-back does not read the netlist, the SPEF or the shift
  constraints, and it times the top without derates. The timing views carry
  no on-chip derate. They are better on hold than timing of the whole block,
  which the integration notes tell the integrator.
* No DRC, LVS or routing of a top was run with the views.
* The store macro has a typical view only, so every figure that involves
  the macros is an estimate. Sign-off counts the macros' power twice (the
  row in signoff/pending).
* The bound checks, the ERR_SUM saturation run and their self-tests run in
  ``make test`` and not in sign-off. Sign-off's mutant check leaves the three
  mutants that only they catch.
* A review of the release layout found R15 to R20 (*Hyades-EQ design
  review*). R15 (the detector's branch is copied into six drivers) and R19
  (four macros hang on detector drivers) stay open, since the timing holds.
  The ECO changes for R16 to R18 came after the release. Run on a copy of the
  release's routed database, the changed ECO stage wrote the same database
  byte for byte, so the flow at the later commits gives the release layout.
  With a setup margin of 300 ps it failed as it must::

      eco: after, setup slow 12.1 ps (6938 under 300), hold slow 26.3 ps (0 under 8), setup fast 250.5 ps (2057 under 300), hold fast 10.4 ps (0 under 8)
      Error: eco.tcl, 188 eco: 8995 endpoints under the setup margin and 0 under the hold margin remain
