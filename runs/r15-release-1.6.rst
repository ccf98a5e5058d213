r15: release 1.6, ERR_COUNT as a metal-only ECO on release 1.5
================================================================

Release 1.6 adds ``ERR_COUNT`` (``CTRL`` bit 4), which lets ``ERR_SUM``
count with the coefficients frozen, and a revision field in ``ID``. The
change came after release 1.5's masks, so it was taken in the metal and via
layers alone, on release 1.5's spare cells, by the method of doc/eco.rst
(``eco/err_count``). Commit c0c6883 was cloned into a new folder beside the
project, with build/ a link to an empty folder, and built with::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8 NUM_CORES=8

It took 88 minutes. It rebuilt release 1.5 from the main line to GDS,
ran the project's own checks and signed it off, made the ECO on that layout
(``make release-layout``), ran the ECO's checks and own checks and signed off
release 1.6. The two verdicts were::

    SIGNOFF PASS hyades_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hyades_eq-err_count: 30 passed; not applicable: antenna, rebuilt, levels, record

Both configurations include the locked limits, and both lock checks passed.
Release 1.5's sign-off repeated run r14's figures exactly (68.80 mW, setup
+39.1 ps at SS, hold +10.5 ps at FF), and its final netlist, DEF and SPEF
were the same files as a rebuild at release 1.5's own commit (below), so
runs/signoff.csv kept its ``hyades_eq`` rows. Release 1.6's sign-off wrote
the ``hyades_eq-err_count`` rows.

The change
----------

``CTRL`` bit 4, ``ERR_COUNT``, is read and write and cleared by a core
reset. When it is set in cycle ``E+6``, edge ``E+8`` adds the block's error
magnitude to ``ERR_SUM`` exactly as when adaptation is on, and a block is
added once whatever else is set. It changes no tap, target or ``SAT`` bit,
and a ``CTRL`` write still starts a hold-off. ``ID`` reads ``0x48455100 +
16 * REVISION + TAPS``, ``0x48455119`` in release 1.6. The RTL, bench and
model changes are patches that make applies to a copy
(``build/eco/err_count/src``), so rtl/, tb/ and model/ stay release 1.5's.

The bench patch (``eco/err_count/bench.patch``) gives the model the new
function and the bench these checks, each compared with the model every
cycle:

==============================  =============================================================
Run                             New check
==============================  =============================================================
``converge``                    six passes replay the same data from the same set:
                                ``ERR_COUNT`` alone gives the ``ERR_SUM`` of adaptation with
                                zero steps and leaves taps, targets and ``SAT`` unchanged; a
                                ``CTRL`` write from adaptation to ``ERR_COUNT``, and one the
                                other way, count the block at the write once; adaptation with
                                and without ``ERR_COUNT`` gives the same ``ERR_SUM``, set and
                                ``SAT``
``resets``                      a core reset alone in mid-traffic with ``ERR_COUNT`` set, and
                                a register-side reset alone, each followed by an access in the
                                first cycle after the reset ends
``limits``                      ``CTRL`` read back with bit 4
every run                       the new ``ID`` at start-up
``+test=err_count_saturation``  ``ERR_COUNT`` alone until ``ERR_SUM`` saturates, then its
(long run)                      clears, with taps, targets and ``SAT`` unchanged
==============================  =============================================================

The design's list already holds 12 runs, sign-off's most, so the checks went
into existing runs. ``eco/err_count/bench_changes.txt`` lists every line of
the locked bench and model that the patch changes or removes, with its
reason. The moved expectations are the five ``ID`` reads and the ``CTRL``
read after a write of ``0xFFFFFFF0`` (now ``0x10``). The model counts a
block when any of the three bits is set and keeps ``CTRL`` bit 4, and the
bound gate check allows the error stage's clock with ``ERR_COUNT``.

The patched bench fails on release 1.5's RTL and passes on the patched RTL.
``make eco-bench-selftest ECO_NAME=err_count``, now in ``make test``, runs
it on a copy without the RTL patch and requires every listed run to fail. In
the development build every listed run failed as it must:
``workload`` on ``ID`` (``dut 48455109 model 48455119``), ``limits`` on
``CTRL`` (0 against ``0x10``), ``converge`` and ``resets`` on ``ERR_SUM``
(0 against ``0x15dee`` and ``0x50a5``), and the saturation run at its first
poll. Both long runs passed on the patched copy there (``make
eco-sim-long``), in 25 s and 22 s. The long runs are not part of ``make
signoff``.

Review
------

The plan was reviewed against the requirements, doc/eco.rst, release 1.5's
layout and the rehearsal's record, on the first layout of the plan. The
review's entries are R62 to R67 in doc/design_review.rst: the missing bench
patch and faults (serious), ``make signoff`` without the ECO (moderate), the
netlist for sign-off's equivalence needing a check of the synthesis it comes
from, and doc/eco.rst behind the method (minor). It found the patch's
timing, scan and hold, and the function of the error stage with
``ERR_COUNT`` alone, sound. Each fix is in this release.

The layout
----------

``make release-layout`` makes the ECO in about 2.5 minutes on 8 threads
(2 minutes 37 s in the development build, whose layout had the same
checksums but the GDS's date). The patch
took 12 spare gates and one spare register in five modules: ``spare_30``
(``ao21``, ``nor``), ``spare_33`` (``ao21``, ``ao22``, ``inv0``, ``nand``,
``nor``, ``reg``), ``spare_34`` (``ao21``), ``spare_37`` (``ao21``, ``nor``)
and ``spare_55`` (``ao21``, ``nand``). doc/eco.rst gives what each holds.
``spare_33_reg`` is ``err_count``. It keeps its place in chain 3, between
``u_adapt.target_plus1`` and ``u_adapt.block_magnitude[5]``, on the ungated
leaf of its nearest register.

603 spares are left, 55 of them registers:

=================  =======  ====  ====
Unit               Modules  Used  Left
=================  =======  ====  ====
Register port      8        1     87
Adaptation         7        8     69
Store control      9        0     99
FIR array          16       4     172
Detector           12       0     132
Aligners           3        0     33
Reset              1        0     11
=================  =======  ====  ====

==========================================  ========================  ========================
Figure                                      Release 1.5               Release 1.6
==========================================  ========================  ========================
Instances, fill and taps included           113,023                   113,023, none changed
Nets touched by the ECO                                               27, 12 of them new
Wire of those nets                          72.4 um                   475.3 um
Signal wire                                 328,018.1 um              328,421.0 um (+402.9)
Worst setup slack, SS, flow                 +36.0 ps                  +26.6 ps
Worst hold slack, SS, flow                  +27.7 ps                  +27.7 ps
Worst setup slack, FF, flow                 +164.0 ps                 +164.0 ps
Worst hold slack, FF, flow                  +10.5 ps                  +10.5 ps
Worst setup slack, SS, sign-off             +39.1 ps                  +38.3 ps
Worst hold slack, FF, sign-off              +10.5 ps                  +10.5 ps
Nets rerouted, sign-off                                               29 (goal at most 54)
==========================================  ========================  ========================

The flow's worst path of release 1.6 is ``read_data[4]``'s old next state
through ``spare_33_ao21`` (+66.6 to +26.6 ps). The ECO report gives the
setup slack at SS through every driver of the release that gained a load,
before and after:

.. code-block:: text

    u_adapt._2357_/Y: 397.5 ps, 347.2 ps
    u_csr._1150_/Y: 38.5 ps, 27.7 ps
    u_csr._1196_/Y: 61.1 ps, 53.3 ps
    u_csr._1306_/Y: 66.6 ps, 26.6 ps
    u_adapt.u_error_gate._02_/Y: 403.8 ps, 327.6 ps
    hold10960/Y: 534.0 ps, 464.3 ps
    rebuffer16314/Y: 419.2 ps, 338.3 ps
    _4043_/Y: 132.6 ps, 113.0 ps
    u_csr.u_gate_control._02_/Y: 283.7 ps, 156.1 ps

``hold10960`` and ``rebuffer16314`` are the hold and repair buffers whose
copies of ``access_data[4]`` and of the core reset the patch reads in place
of the registers themselves, which start paths with 38.5 and 39.3 ps.

Layers
~~~~~~

``make metal-eco-check-layers`` XORed the two GDS files layer by layer.
The 14 base layers, M8, V8, M9 and V9 and the other layers outside the
routing, 22 in all, are equal. Of the routing layers, these differ (the
count of XOR shapes):

.. code-block:: text

    M2 drawing 403, V1 drawing 84, V2 drawing 205, M3 drawing 424, V3 drawing 74, M4 drawing 193,
    V4 drawing 52, M5 drawing 162, V5 drawing 33, M6 drawing 63, V6 drawing 8, M7 drawing 12

M1 and V7 are unchanged, so the masks to make again are V1 to V6 and M2 to
M7, twelve in all.

Checks
------

Every check of doc/eco.rst and the ECO's own checks passed in the run,
before release 1.6's sign-off:

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
Instances                           113,023 of 113,023 keep master, place, orientation and
                                    status, none added or removed
Base layers                         22 layers equal, 14 base layers among them
Routing                             27 changed nets routed to every pin, no router violation
Patched bench on the ECO's netlist  12 of 12 runs pass (``make metal-eco-sim``)
ECO's netlist against patched RTL   EQUIVALENT, the used spare register renamed in a copy
Golden netlist against patched RTL  EQUIVALENT (below)
Spares                              672 of 672 kept since placement, the 13 used ones listed
                                    and every other one on its tie with no load
Scan shift                          all 8 chains on the ECO's netlist, and the self-test's
                                    cut chain fails
Reset                               the reset run on the ECO's netlist, and its self-test
Withdrawn shape                     in no view or netlist
==================================  ===========================================================

After the sign-off the path class report passed on its SS extraction: the
block's worst is +38.0 ps at ``read_data[4]``, where the register port's
worst was +44.8 ps in release 1.5, and the tap loop keeps +45.2 ps.

Release 1.6's sign-off passed 30 checks. ``frozen`` found no change in the
base layers, pins, pin order and outline against release 1.5's final DEF,
and ``goals`` held the cells added, removed, resized and moved at 0, the
rerouted nets at 29 (at most 54), the power at 68.80 mW (at most 72) and the
period at 0.8 ns. ``equiv`` proved 4,737 of 4,737 register next states, 78
outputs and every clock and reset equal to release 1.5's synthesis with the
patch, and left no point in ``points.txt``. ``rtl`` proved 4,724 of 4,737
next states equal to the patched RTL and left 13 to 64 random runs of 20,000
cycles, which found no difference. The twelve are release 1.5's and the
thirteenth, ``u_fir.g_tree[3].middle_negatives[3]``, is in logic that the ECO
does not touch. The function checks ran on the patched copy: the bench
passed at 800 ps (6, 9 and 3 cycles, 4 samples a cycle), coverage reached
99.643% of lines and 99.091% of branches, 27 of 30 mutants and 19 of 20 in
control logic were caught, ``gatesim`` passed on the golden and the final
netlist from three random starts and all ones, and 6 of 6 faults of the
change were caught. ``structure``, ``crossings``, ``placement``,
``macros``, ``grid``, ``routing``, ``drc``, ``lvs`` (by tracing),
``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``,
``constrained`` and ``exceptions`` passed as for release 1.5. The worst setup
path at SS is ``u_csr.delay0[1]`` to ``u_csr.read_data[4]``, +38.3 ps.

Equivalence in sign-off
-----------------------

The rehearsal's ``equiv`` (run r14) left ``u_viterbi.decision[0]``
undecided. Its ``files.synth`` was a new synthesis of the patched copy, and
a new synthesis restructures logic far from a change: against release 1.5's
synthesis it gave ``u_viterbi`` 10,613 cells (10,501), ``u_adapt`` 1,196
(1,240) and ``u_fir`` 12,830 (12,950), and the cone of
``u_viterbi.decision[0]`` 146 cells (133, with 64 full adders against 32).
The layout's netlist descends from release 1.5's synthesis, so sign-off had
to prove a restructured detector equal. Release 1.6's ``files.synth`` is
release 1.5's synthesis with the same patch (``make metal-eco-golden``),
found again over that netlist's nets and with ``err_count`` under the name
``spare_33_reg``. Every cone but the four patched ones is then the same on
both sides, and ``equiv`` passed with 6 of 6 items in 457 s. The
golden netlist script checks that every instance of the release's final
netlist, but the flow's buffers, inverters, ties, fill, taps and the spares,
keeps its name in the synthesis. The project's own proof in the run gives the
golden netlist EQUIVALENT to the patched RTL. In ``make metal-eco-selftest``
on the development build's identical layout, the script refused the patched
synthesis (829 instances missing), and the proof gave release 1.5's netlist
and its synthesis without the patch NOT-EQUIVALENT at ``reg_rdata[4]``.

Release 1.6 against release 1.5
-------------------------------

Figures are sign-off's in run r15. The power groups are ``make
power-split`` on each sign-off's folder, and the clock figures the own
checks on each final layout.

================================  ========================  ========================
Figure                            Release 1.6               Release 1.5
================================  ========================  ========================
Power on the workload, sign-off   68.805 mW                 68.804 mW
Cells                             17.852 mW                 17.851 mW
Cells: clock tree and gates       2.905 mW                  2.905 mW
Cells: registers                  6.493 mW                  6.493 mW
Cells: combinational              7.026 mW                  7.025 mW
Energy a sample, 5.0 GS/s         4.16 pJ                   4.16 pJ
Setup at SS                       +38.3 ps                  +39.1 ps
Hold at FF                        +10.5 ps                  +10.5 ps
Shift setup, hold                 +5,629 ps, +10.5 ps       +5,629 ps, +10.5 ps
Port skew at SS (limit 40)        8.1 ps                    8.1 ps
Core skew SS / FF (own)           17.6 / 19.1 ps            17.6 / 19.1 ps
Detector adverse skew (own)       16.3 ps                   16.3 ps
IR drop                           0.30% VDD, 0.28% VSS      0.30% VDD, 0.28% VSS
SLVT share (own)                  2.5%                      2.5%
Cells (count)                     37,769                    37,769
Spares used                       13                        none
Routed wire, sign-off             328,038 um                327,636 um
Register port, path classes       +38.0 ps                  +44.8 ps
Tap loop, path classes            +45.2 ps, 0.3 ps credit   +45.2 ps, 0.3 ps credit
FIR tree / ACS / block magnitude  +42.2 / +40.5 / +41.5 ps  +42.2 / +40.5 / +41.5 ps
================================  ========================  ========================

With ``ERR_COUNT`` clear, as on the workload, release 1.6 takes 0.7 uW more
than release 1.5: the spares switch with the register port's signals that
they read, and the spare register was clocked already. The register port's
worst path is the new read data bit. Every path class is as it was, and the
aligners' worst paths moved by 0.1 and 0.2 ps.

Release 1.6 at 941 ps
---------------------

In the same clone, ``make signoff-941`` ran sign-off's timing, power and
drop checks on release 1.6's layout with the core clock at 941 ps and the
patched copy's workload at that period. All passed (8 timing checks, then
power and IR): setup +179.3 ps at SS (+180.1 ps for release 1.5 in run r14),
hold +10.5 ps at FF, 66.08 mW on the workload (66.08 mW), 4.25 pJ a sample
at 4.25 GS/s with the macros counted once, and a drop of 0.29% on ``VDD``
and 0.28% on ``VSS``. One GDS therefore still serves both products.

Hand-off views
--------------

In the same clone after the sign-off, ``make handoff`` wrote release 1.6's
views from the ECO's layout and ``make handoff-check`` read them back and
passed: the standalone constraints give the project's slack at 13 ports in
both modes at both corners, the block reads back in a top at each corner
(setup +26.6 ps at SS on the flow's extraction, at ``u_csr.read_data[4]``,
and hold +10.5 ps at FF), the LEF matches the GDS, and the outline and 203
pins are release 1.5's (tests/cases/handoff/release_1.5_pins.txt). The
netlist carries the used spares under their own names
(``spare_33_reg`` is ``err_count``). The LEF is byte for byte release 1.5's,
and the views' checksums are:

.. code-block:: text

    8814965bb84f9ea3b1bfd2a6f2805233504bf0797ac3f1f162786bd756037f09  hyades_eq.gds
    cfcabe97959c75ba54ca92bf571ae80f50885002835e33912aaed35d0cae8432  hyades_eq.lef
    032954cbb22f923b538366efcfa5554b42bacd712f5e1260e161817b95ad0b5d  hyades_eq.spef
    58f7e9e1fb957fac13ca95f6b39791d13959c8d28a426a3d7150501c5cbbea47  hyades_eq.v
    48f7803a278960f1cc550479e12ae02a87caceebc6081385e3955796f5401cee  hyades_eq_fast.lib
    898297f5f89dab52967ed189856e14062358844b70bed14612b61fed07a82b57  hyades_eq_func.sdc
    35675f32678dde61532b84a244a2983ee5ae483f7bd64feeba652e15a793bd1f  hyades_eq_shift.sdc
    be4b7f69d803f1d5509f934269591d37c8062771d318190cf21a4c26b09eb9af  hyades_eq_slow.lib

The same clone then ran ``make metal-eco-image``, the power split of both
sign-offs, and the clock, SLVT, macro clock and detector skew checks on the
ECO's layout, all with exit 0 (figures above). The clock tree is release
1.5's: the ECO moved no clock pin.

Release 1.5's views
-------------------

``make release-views RELEASE=1.5`` built release 1.5 at commit 3908b47 in a
work tree of its own (in the development build folder, on 8 threads) and
read its views back. Its handoff-check passed, with the outline and 203 pins
as in release 1.4, and its final netlist, DEF and SPEF have the same
checksums as release 1.5 rebuilt from the main line. The views' checksums:

.. code-block:: text

    # release 1.5, commit 3908b4735f1b9df4fca93ada7364a003a71f431d, views in build/releases/1.5/build/handoff
    62d63681f8ba8397660b160b08fda5121c1cf8d61e0e0ef5c4b423ee85af2b70  hyades_eq.gds
    cfcabe97959c75ba54ca92bf571ae80f50885002835e33912aaed35d0cae8432  hyades_eq.lef
    dc4ec559e00c1e5cbe1b7f8da90832b84962cc2cf745eab69dc9df3470624a34  hyades_eq.spef
    791064ac4362fd7454fdf1edf27f71fbb1b76d58cc71e148af0458bf23e8e4fc  hyades_eq.v
    0c2a9cda65241944b8fb09b1ea6aa645f60a6617533a0222a32672a6f103735e  hyades_eq_fast.lib
    90a0d4d7c3e7740ec395701d35685e4fa1c370322b3e25953618c5ae6f11df6c  hyades_eq_func.sdc
    7d6bec40267cb484d10574a350af01f806e69b96c303234edb9bfffe0d0f9ca0  hyades_eq_shift.sdc
    a1d0e259c049af0eaed21a475e318c4e48f6fd8cadddbc42f8da2001917e4997  hyades_eq_slow.lib

The GDS holds the time it was written, so its checksum changes with every
build, while the other views repeat byte for byte.

Failed on the way
-----------------

The first layouts of the patch failed on the release's own paths at SS, by
the flow's extraction, each on release 1.5 rebuilt from the main line:

=====  ===================================================  ==========  ========
Trial  Patch                                                Spares      Setup SS
=====  ===================================================  ==========  ========
A      ``err_count`` from the patched synthesis; hand       28 in 9     -40.5 ps
       patch decoding the engine and the address
B      A with the release's nets read by slack              19 in 6     -13.4 ps
C      B with cells drawn to drivers under the floor        19 in 6     -34.3 ps
D      hand patch on the release's read capture term,       13 in 5     -8.2 ps
       control gate enable and ``CTRL`` select
E      D with the ``CTRL`` decode alone (the release)       13 in 5     +26.6 ps
=====  ===================================================  ==========  ========

In A the patch loaded the register port's control registers, whose paths
into the tap coefficients had 36 to 42 ps of slack at SS, with long branches
of wire (``u_csr.settle[0]`` went from +40.4 to -40.5 ps, ``_3664_`` from
+37.5 to -40.5 ps). B read the release's nets by slack, and took
``access_data[4]`` and the reset from hold and repair buffer copies with over
100 ps, but left ``access_address[6]`` and ``[7]`` on long branches (-10.8 and
-13.4 ps). C drew those cells to their drivers, and the new worst was
``err_count``'s own next state, ten spares deep. D built the register and the
read bit on the release's own terms, but its ``CTRL``
select also holds the core reset, which arrives through the reset tree at
745 ps, and ``err_count``'s next state missed by 8.2 ps. E takes the
release's ``CTRL`` decode, which a reset cannot change where it matters,
since the reset term clears the register anyway.

Also on the way:

* The first ``make metal-eco-final`` ran the functional ECO's rule, since
  both wrote the variant's GDS. The metal-only target now ends at a file of
  its own (``final.sha256``).
* The first golden netlist declared its new nets after their first use,
  which the equivalence checker refused (``a name declared twice``), and
  named its cells without the space that the renaming script expects.
* The path class report of release 1.6 first overwrote release 1.5's, until
  it took a name of its own.
* A sign-off of the layout with ``--only`` failed ``goals``, since the
  checks that measure the bench figures and the power were left out. The
  whole sign-off above measured them.
* A rehearsal of CI (``.ci/run`` on a clean clone of commit fdf2ba7 with an
  empty home folder), run while the 941 ps checks loaded the machine, failed
  in sign-off's ``mutants`` check, whose bench could not start one run
  (``prlimit: failed to execute ... Text file busy``). The same rehearsal
  run again with the machine otherwise idle passed ``make test`` in 1,009 s.
  The fault lies in the launch of the check's own runs, not in the design,
  and the check passed in both sign-offs of this run.

Not checked
-----------

* The ECO's own checks in ``make signoff`` are the spare, scan, reset and
  withdrawn-shape checks. The clock, SLVT, macro clock and detector skew
  checks ran on the ECO's layout after the sign-off, in the same clone.
* ``make metal-eco-selftest`` (the bad ECOs: a buffer, a threshold swap, a
  moved register, an unrouted net, a router violation, the release's netlist
  and synthesis, and a synthesis that the layout does not descend from) ran
  on the development build with the same layout, not in this clone, and
  every case failed its check as it must.
* Release 1.5's views were rebuilt by ``make release-views`` in the
  development build, not in this clone.
* The flow's worst setup path of release 1.6 is +26.6 ps at SS, 9.4 ps under
  release 1.5's by the flow, while sign-off reads +38.3 ps. The method's
  slack floor rests on the flow's extraction.
* The spare register of ``err_count`` gets no hold repair in metal. Its
  hold at FF is +75.8 ps at its data input and +27.7 ps at its scan input by
  the flow (R66), and sign-off's worst hold (+10.5 ps) is elsewhere.
* The workload runs with ``ERR_COUNT`` clear, so the power with
  ``ERR_COUNT`` set, when the error stage runs with adaptation off, is not
  measured.
* Unchanged from release 1.5: the macros' typical view, the 48 mW of the
  IR assumption, static IR fed at M9, LVS by tracing, DRC on 65 of 325
  windows, the three surviving mutants, and ``TAPS`` other than 9 only on
  edited copies.
