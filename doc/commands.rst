Commands
========

You build and check Hyades-EQ with make from the repository root. ``make
help`` prints a short form of the commands on this page. The main line's
sources hold release 1.6's change, and ``make signoff`` lays them out as
release 1.7. Release 1.6 and every earlier release are rebuilt at their own
commits.

Before you start
----------------

You need the machine's ``signoff`` command, which is the project's sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout and
Verilator, and the team's tools for synthesis, place and route, simulation
and equivalence. tools/README.rst names them, gives their versions and tells
which tool runs each step. The flow is taken from ``FLOW_HOME`` (CI uses
``/opt/orfs/flow``).

Every result goes to build/, which is never committed. A stage is run again
only when the content of its inputs changes, and the thread count
(``NUM_CORES``) counts as an input, so give every command of one build the
same ``NUM_CORES``. The runs in runs/ used ``NUM_CORES=8``.

Function checks
---------------

``make test`` is the test command. CI runs it, and it ends with ``test:
PASS``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make test``
     - A check that every tool is installed, sign-off's lock, design, bench,
       coverage and mutant checks, the bench in the simulator with the bound
       checks and their self-test, the store macro clock checks and their
       self-test, the ``ERR_SUM`` saturation run and its self-test, the
       platform race check and its self-test, the power split's self-test,
       the flow through placement with the floorplan, scan, reset and
       withdrawn-shape checks and the self-tests of every own check, the
       metal-only ECO's instance and base layer checks on small generated
       layouts, equivalence of the placed netlist with the RTL, and the early
       sign-off
   * - ``make function``
     - sign-off's lock, design, bench, coverage and mutant checks on the RTL
   * - ``make sim``
     - every bench run in the simulator with the checks bound into the RTL,
       and the crossing and reset runs again at 0.802 ns
   * - ``make sim-long``
     - the ``ERR_SUM`` saturation run in the simulator, about 50 s
   * - ``make store-clock-sim``
     - every bench run with each store macro's clock checked against its chip
       enable, and one bank an edge
   * - ``make store-clock-sim-selftest``
     - the store run on RTL whose macro gates miss port writes or stay open,
       which must fail
   * - ``make equivalence``
     - equivalence of the last netlist with the RTL

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make synth``
     - synthesis into build/synth
   * - ``make place``
     - floorplan and placement into build/flow
   * - ``make eco``
     - the post-route timing ECO on the routed database, with its report in
       build/flow/reports/eco.rpt
   * - ``make final-report``
     - clock tree, routing, ECO, GDS, report and pictures

Own checks
----------

The project's own checks measure the targets that sign-off leaves open, and
the results table of the README marks their figures "own check". ``make
signoff`` runs them on the final layout before the sign-off: the floorplan,
clock, SLVT, macro clock, detector skew and spare checks, scan and reset
simulation of the final netlist, and the withdrawn-shape check. Release 1.7
was signed off this way (run r16). Release 1.6, a metal-only ECO, ran only
the ECO's spare, scan, reset and withdrawn-shape checks first, and run r15
ran its clock, SLVT, macro clock and detector skew checks after it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make check-detector-skew``
     - the detector's worst adverse skew at SS over every pair of its
       registers
   * - ``make check-macro-clock``
     - each macro's clock feed, through its own gate from the store's part of
       the tree
   * - ``make check-spares [SPARE_ECO_USED=NAMES]``
     - the spare modules of the final layout against their targets, and
       unchanged since placement
   * - ``make check-spares-placed``
     - the spare modules of the placed layout
   * - ``make check-spares-selftest``
     - the spare check on a small layout and on edited copies, which must
       fail
   * - ``make check-platform-race``
     - two makes at once on the platform input list and a stage stamp
   * - ``make check-platform-race-selftest``
     - the same on the earlier rules, which must fail, and on refused kits

Sign-off
--------

A release is signed off only when ``signoff`` reports SIGNOFF PASS.
``make signoff`` writes the run's figures into runs/signoff.csv (``--record``);
``make signoff SIGNOFF_ARGS=`` leaves them out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make early``
     - early sign-off of the placed design
   * - ``make signoff``
     - the project's own checks, the whole sign-off of the final layout, its
       path classes on sign-off's extraction and the 941 ps checks
   * - ``make signoff-941``
     - sign-off's timing, power and drop checks of the final layout with the
       core clock at 941 ps

ECOs
----

doc/eco.rst describes both methods. Every ECO command takes the ECO's folder
under eco/ as ``ECO_NAME``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make eco-final ECO_NAME=NAME``
     - a functional ECO on the routed database, to GDS (release 1.1 was its
       last run)
   * - ``make eco-signoff ECO_NAME=NAME``
     - the own checks, equivalence and sign-off of that ECO
   * - ``make metal-eco-final ECO_NAME=NAME [METAL_ECO_BASE=DIR]``
     - a metal-only ECO on the spare cells of a release (the final layout in
       build/flow by default), to GDS, with the netlist that sign-off's
       equivalence reads
   * - ``make metal-eco-check ECO_NAME=NAME``
     - its instance, base layer, routing, patched bench and equivalence
       checks
   * - ``make metal-eco-check-own ECO_NAME=NAME``
     - its spare, scan, reset and withdrawn-shape checks
   * - ``make metal-eco-selftest ECO_NAME=NAME``
     - those checks on bad ECOs made from it, which must fail
   * - ``make eco-sim ECO_NAME=NAME``
     - every bench run of the ECO's patched copy in the simulator, with its
       bound checks
   * - ``make eco-sim-long ECO_NAME=NAME [ECO_LONG_RUNS=RUNS]``
     - the long runs on the patched copy
   * - ``make eco-bench-selftest ECO_NAME=NAME``
     - the patched bench on the release's RTL, which must fail

Releases and hand-off
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make handoff``
     - the final layout's GDS, LEF, Liberty for each corner, netlist, SPEF and
       standalone constraints in build/handoff
   * - ``make handoff-check``
     - the hand-off views read back: the standalone constraints against the
       project's, the block in a top at each corner, the netlist with its
       SPEF and both modes' standalone constraints at each corner, the LEF
       against the GDS, and the outline and pins against release 1.6's
       (tests/cases/handoff/release_1.6_pins.txt), which release 1.7 keeps
   * - ``make release-views RELEASE=1.6``
     - the views of a release from 1.0 to 1.7, built and read
       back in a work tree of its commit under build/releases, with their
       checksums in build/releases/RELEASE.sha256
   * - ``make release-fold-check [FOLD_RELEASE=1.6]``
     - the patched copy of release 1.6 (or 1.1), built at its commit, against
       rtl/, tb/ and model/, file for file

Reports
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make place-report``
     - placement with slack, congestion and a picture
   * - ``make clock-report``
     - the trunk, roots, clock gates and pads of the clock tree with their
       arrivals at SS and FF
   * - ``make clock-image``
     - the core clock's nets by level over the floorplan
   * - ``make detector-report``
     - the detector's register placement, clock arrivals and worst paths of
       one stage's database
   * - ``make path-classes PATH_STAGE=5_1_grt [PATH_SPEF=FILE]``
     - the worst path of each unit and path class at SS at one stage
       (``3_place``, ``5_1_grt`` or ``6_final``), the tap loop found by
       query, with depth, wire share and skew, into
       build/flow/reports/path_classes_STAGE.rpt and .csv
   * - ``make path-classes-signoff``
     - the same on the final layout with sign-off's SS extraction
   * - ``make path-classes-selftest``
     - the path class report on a small netlist, with its tap loop cut
   * - ``make hold-origin [HOLD_ORIGIN_RESULTS=DIR]``
     - each hold buffer of the final layout traced to the repair that
       inserted it and to the ends that it serves, with those ends timed at
       both corners on each stage's database, into
       build/flow/reports/hold_origin.rpt
   * - ``make power-split POWER_RUN=DIR``
     - a sign-off run's workload power at SS by group and unit, each group
       found by query, into build/flow/reports/power_split.rpt and .csv
   * - ``make power-split-selftest``
     - the power split on a small layout, with bad inputs that must fail
