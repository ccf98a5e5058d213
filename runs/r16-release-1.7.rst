r16: release 1.7, release 1.6's function in new base layers
=============================================================

Release 1.7 has release 1.6's ``ERR_COUNT`` and ``ID`` in the sources
(commit 9020599 applied ``eco/err_count``'s patches unchanged) and new masks
on release 1.6's outline, pins, macros, grid and floorplan. A clone of
7be9434 with build/ linked to an empty folder ran ``make signoff
SIGNOFF_CORES=8 NUM_CORES=8`` from 13:56 to 15:08 (GDS at 14:10, sign-off
by 14:48, then path classes and the 941 ps checks)::

    SIGNOFF PASS hyades_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote runs/signoff.csv's ``hyades_eq`` rows. The clone then ran ``make
power-split hold-origin handoff handoff-check final-report
release-fold-check`` (``final_units.png`` is doc/images/layout.png).

The cause and the fix
---------------------

``make hold-origin`` on release 1.5 rebuilt at its commit (build b23) put
its 2,565 hold buffers (release 1.4: 1,412) on four repairs, each after a
move of the clock heads: 1,439 after the tree, 874 at global route, 127
after the trim, 125 in the post-route ECO. The balance only added pads, so
the store's root stood 26 ps late and the repairs before the trim padded
705 macro inputs (the specification, *Base layers of release 1.7*). The
folded sources on release 1.6's flow (build b24) gave 1,530 buffers and 53
spare modules. The flow now repairs hold once, after the trim: the balance
takes pads off late heads first and removes pads that drive nothing, the
repairs after the tree and at global route repair setup only, and the ECO
takes out each hold buffer that its path keeps 10 ps without and repairs
again with the router's padding. Spares are topped up to 56 modules. The
recovery takes registers to RVT, keeps 20 ps (36 before), lets SLVT cells
that drive up to 40 fF take LVT, and keeps 80 ps more at the register
port's read data, for the next metal-only fix.

From the reports
----------------

The router's own lines are in tools/logs/layout.txt.

.. code-block:: text

    eco: hold buffers taken out 605 of 1425, each keeping 10 ps at both corners
    eco: leakage: 4784 of 5241 cells in SL with 20 ps to spare and at most 40 fF to drive taken to L
    eco: leakage: 214 of 916 registers in L with 20 ps to spare and at most 25 fF to drive taken to R
    eco: leakage: 32 registers of u_csr.read_data* keep 98.0 ps at SS at their data inputs (...)
    eco: after, setup slow 20.0 ps (0 under 0), hold slow 27.0 ps (0 under 8), setup fast 182.1 ps ...
    hold_origin: cts 9, grt 1, trim 810, eco 502 hold buffers

Release 1.7 against release 1.6
-------------------------------

Sign-off's figures; power groups by ``make power-split``, skews by the own checks.

================================  ========================  ========================
Figure                            Release 1.7, r16          Release 1.6, r15
================================  ========================  ========================
Power on the workload, sign-off   68.683 mW                 68.805 mW
Cells (limit 17.75 mW)            17.731 mW                 17.852 mW
Cells: registers                  6.567 mW                  6.493 mW
Cells: hold and repair buffers    1.013 mW                  1.43 mW
Cells: combinational              7.346 mW                  7.026 mW
Energy a sample, 5.0 GS/s         4.14 pJ                   4.16 pJ
Hold buffers (limit 1,412)        1,322                     2,565
Setup at SS                       +23.0 ps                  +38.3 ps
Hold at FF                        +10.1 ps                  +10.5 ps
Shift setup, hold                 +5,404 ps, +10.1 ps       +5,629 ps, +10.5 ps
Port registers off mean, SS/FF    10.1 / 10.7 ps            8.1 / 9.2 ps
Core skew SS / FF (own)           18.9 / 21.9 ps            17.6 / 19.1 ps
Detector adverse skew (own)       17.0 ps                   16.3 ps
IR drop                           0.33% VDD, 0.32% VSS      0.30% VDD, 0.28% VSS
Cells (count), synthesis          35,718, 30,604            37,769, 30,713
Spares                            616 in 56 modules, free   13 used, 603 left
Register port, path classes       +29.1 ps                  +38.0 ps
Tap loop, path classes            +29.7 ps, 0.5 ps credit   +45.2 ps, 0.3 ps credit
FIR tree / ACS / block magnitude  +26.4 / +23.5 / +26.5 ps  +42.2 / +40.5 / +41.5 ps
At 941 ps: setup SS, hold FF      +164.0 ps, +10.1 ps       +179.3 ps, +10.5 ps
At 941 ps: workload power         65.98 mW                  66.08 mW
================================  ========================  ========================

Setup is about 15 ps lower on every class, since the recovery now stops at
20 ps. ``read_data[4]``, which release 1.6 reached through spares at +26.6
ps by the flow, is synthesized with the rest, and the read data keeps at
least 98 ps by the flow; the register port's worst is ``u_csr.buffer[61]``,
+29.1 ps by sign-off's extraction.

Attempts
--------

Layouts of the folded sources to sign-off, on 8 threads; the last is r16.

=====  ======================================================  =======  ========  ========  =========
No.    Change                                                  Hold     Cells     Setup SS  Hold FF
                                                               buffers  (mW)      (ps)      (ps)
=====  ======================================================  =======  ========  ========  =========
b24    release 1.6's flow on the folded sources                1,530    not run   not run   not run
1      hold repaired once after the trim, at ends under the    672      17.85     +39.8     +3.9
       margin only (d12b5e4)
2      the router's padding of narrow ends kept (R68); the     1,322    17.87     not       not
       recovery takes registers to RVT; margin 36 ps                              recorded  recorded
3      recovery margin 20 ps (35664c6 with the margin)         1,322    17.756    +23.0     +10.1
4      SLVT cells up to 40 fF may take LVT (769223b); the      1,322    17.729    +23.0     +10.1
       rehearsal missed by 37.4 ps at ``read_data[11]``
5      80 ps reserve at the read data (7be9434), r16           1,322    17.731    +23.0     +10.1
=====  ======================================================  =======  ========  ========  =========

Attempt 1 padded only ends under the margin, which left ends of 8 to 16 ps
at FF beside switching nets (R68, serious); the router's padding costs 650
buffers. Its hold and repair buffers took 0.39 mW less than release 1.5's,
but the detector's new synthesis 0.33 mW more. The register swaps gained
little at 36 ps; at 20 ps, the flow's repair margin, the cells met the
target, and the SLVT load limit gained 0.027 mW more. Attempt 4 was a whole
``make signoff`` from an empty build (SIGNOFF PASS, 68.681 mW); its recovery
took the read data ends from 104-157 ps to 22-36 ps, which cost the
rehearsal its room; the reserve costs 0.002 mW.

Release 1.6's views
-------------------

``make release-views RELEASE=1.6`` (a clone of 769223b, 8 threads, 20
minutes) built c0c6883 and passed handoff-check, 203 pins as in release
1.5. Its netlist and SPEF views have run r15's checksums, and the ECO's
final files were:

.. code-block:: text

    66b89551bd4f1eba51606249b3b26ca2ba17f202784893cadd3a57bed2d656cf  err_count/6_final.def
    31299e39e6898232d4c011e80edcafe30430718ba810c3e90986d7d9280f1e65  err_count/6_final.v
    032954cbb22f923b538366efcfa5554b42bacd712f5e1260e161817b95ad0b5d  err_count/6_final.spef
    58f7e9e1fb957fac13ca95f6b39791d13959c8d28a426a3d7150501c5cbbea47  hyades_eq.v (view)

Run r15's record lists no DEF; a comparison with r15's build folder, before
a restart cleared it, found this DEF equal.

Hand-off and own checks
-----------------------

``make handoff-check`` passed: the standalone constraints, the block in a
top at each corner, the netlist with its SPEF (40,021 nets; setup +20.0 ps
at SS, hold +10.1 ps at FF by the flow), the LEF against the GDS, and the
outline and 203 pins as release 1.6's. The LEF is release 1.6's byte for
byte; the netlist view is ``af8bdc5d...``, the SPEF ``cbca58fc...``.

The own checks passed: floorplan (start 52.45%), skew, SLVT, macro clocks
(gates 1.25 to 2.61 um away), detector skew over 20,907 pairs, spares (672
of 672 kept, 56 modules, ties of at most 21 inputs within 3.2 um, every
register within 21.2 um; 9, 6 and 7 modules by the register port,
adaptation and store control), scan, reset and the withdrawn shape. ``make
release-fold-check`` found all 18 files equal to release 1.6's copy.

Metal-only rehearsal on release 1.7
-----------------------------------

On attempt 4's layout (769223b, in its clone), ``make metal-eco-final
metal-eco-check metal-eco-selftest ECO_NAME=holdoff_seen`` stopped first in
the golden netlist script, on 199 gates (``remapN``) of cones that the
setup repair after the tree rebuilt (fixed in 7316ddd), then in
``converge`` (``SAT 00000800 after ERR_COUNT alone``; bench patch rebased
in 00a68b2). With both, every check passed, but the patch took 23 spares
and missed setup at SS by the flow: ``read_data[11]``'s old next state had
36.3 ps, and the spare that joins it 13 um away cost 74 ps (-37.4 ps;
release 1.5: +8.1 ps). Slack floors of 60, 30 and 0 ps gave -37.5, -82.7
and -77.4 ps.

On this run's layout, in a clone of 7be9434 with ``METAL_ECO_BASE``
naming its results (4 threads, 22 minutes), the ECO, ``metal-eco-check``
and ``metal-eco-selftest`` passed. The patch took 14 spares in 5 modules
and 321.8 um of wire; setup at SS went from +20.0 to +4.9 ps by the flow
at ``u_csr.engine[0]``, whose output it reads, and ``read_data[11]``'s old
next state from +112.5 to +59.8 ps. ``metal-eco-check-own`` passed spares
and scan and failed its reset run, which expects ``SAT`` to read 0 after
reset. doc/eco.rst gives the details.

Failed on the way
-----------------

* The first top-up of the spare modules put a module at the register
  farthest from any, and legalization spread it 27 um from its tie; the
  top-up now uses the centres of half-pitch squares (d5a6753).
* Attempt 2's ECO stopped on a timer error for a cell it could not name
  (now skipped), and its mend left ``hold12081/Y`` at 381 ps of transition;
  the ECO now fails on any transition over the limit and mends up to three
  times (here one pin after the first mend, none after the second).
* CI rehearsed on 769223b failed ``sim-checks-selftest``: two bound-check
  faults no longer applied to the folded adaptation unit. 1a39ca2 rebased
  them (the layout and sign-off read neither); CI on 1a39ca2 passed in 830 s.
* The first start of attempt 5 set the floor of the worst paths with the
  reserve on, took no swap back and ended at 18.4 ps by the flow; it was
  stopped and 7be9434 fixed the order.
* A machine restart stopped the first release run (at fd24a0f) and cleared
  the builds of attempts 1 to 3, b23 and b24; their figures come from their
  logs.

Not checked, and weaknesses
---------------------------

* The recovery leaves 20 ps at SS by the flow (release 1.5: 36.0 ps) outside
  the read data; a patch that loads a register output meets its other
  paths (the rehearsal: +4.9 ps at ``u_csr.engine[0]``).
* The ECO takes out 605 hold buffers, puts 502 back and reroutes 1,969 nets.
* The ECO's weak-driver step passed over 15 cells whose load the timer could
  not read (sign-off's electrical check passed). ``u_csr.err_count`` keeps
  release 1.6's comment and ungated clock, so that the sources equal its copy.
  ``rtl`` leaves 31 of 15,347 points to random runs (13 in release 1.6).
* Unchanged: the macros' typical view, the 48 mW of the IR assumption,
  static IR fed at M9, LVS by tracing, DRC on 65 of 325 windows, the three
  surviving mutants and the control survivor, and ``TAPS`` other than 9
  only on edited copies.
