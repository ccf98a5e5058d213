Hyades-EQ integration notes
===========================

These notes are for you if you place ``hyades_eq`` in the drive SoC. The
block is a hard macro of 248.40 by 126.36 um on ASAP7, with its signal pins
on M4 and M5 along the four edges and its supply on M9 straps. What you see at
the ports and registers is specified in *Hyades-EQ interface*.

These notes describe release 1.7 (commit 7be9434), which has release 1.6's
function with new masks on every layer. Every figure on this page that is
not a limit of the specification comes from run r16, the whole sign-off
(``make signoff``) of release 1.7 at that commit, unless it names an earlier
release. Release 1.6's figures come from run r15 (commit c0c6883), release
1.5's from run r14 (commit 3908b47), release 1.4's from run r13 (commit c5de1fa),
release 1.3's from run r12 (commit 951c4dd), release 1.2's from run r11
(commit 16c5538) and release 1.1's from run r10 (commit 8416a85).

Changes in release 1.7
----------------------

Release 1.7 is release 1.6's function, cycle for cycle, laid out afresh from
sources that now hold it. Nothing changes at the ports or registers:
``ERR_COUNT`` is ``CTRL`` bit 4 as in release 1.6, and ``ID`` reads
``0x48455119`` in both releases (``REVISION`` 1), so firmware cannot tell
them apart and needs no change. The outline, the 203 pins and their shapes,
the macro places and the power grid are release 1.6's
(``make handoff-check`` compares the abstract with
tests/cases/handoff/release_1.6_pins.txt). Your integration changes in these
ways:

* Every mask is made again, base layers included. Take every view of
  release 1.7 together; none of release 1.6's views fits its GDS.
* The netlist is new. The ``ERR_COUNT`` register is ``u_csr.err_count``,
  synthesized with the rest, and the 616 spare cells of the 56 modules
  ``spare_00`` to ``spare_55`` are all free again: 56 registers and 560
  gates, each module with its tie, as release 1.5 had them. The modules
  stand at new places, listed below.
* The scan chains are stitched afresh: chains 0 to 5 hold 662 flops, chain
  6 663 and chain 7 87, with the 56 spare registers among them (table in
  *Scan chains*). Regenerate the test patterns from this release's netlist
  and chain file.
* The block has 1,322 hold buffers against release 1.6's 2,565, and the
  cells take 17.73 mW on the workload (17.85 mW). Power on the workload at
  SS is 68.68 mW by sign-off (68.80 mW), and the energy 4.14 pJ a sample
  with the macros counted once.
* The worst setup slack at SS is +23.0 ps (+38.3 ps): the post-route
  recovery now trades the slack above 20 ps for power, but for the
  register port's read data, which keeps at least 98 ps by the flow for a
  later metal-only fix. Hold at FF is
  +10.1 ps (+10.5 ps). The mean arrival of ``clk_core`` at the port
  registers is 252.0 ps at SS and 151.9 ps at FF (247.2 and 149.9 ps), and
  the port registers lie within 10.7 ps of it. Shift the budgets' edge by
  the new arrival (*Timing budgets*).
* The static drop is 0.33% on ``VDD`` and 0.32% on ``VSS`` (0.30% and
  0.28%).

=================================  ======================  ======================
Figure, sign-off                   Release 1.7, run r16    Release 1.6, run r15
=================================  ======================  ======================
Power on the workload at SS        68.683 mW               68.805 mW
Cells on the workload              17.73 mW                17.85 mW
Energy a sample, macros once       4.14 pJ                 4.16 pJ
Setup slack at SS                  +23.0 ps                +38.3 ps
Hold slack at FF                   +10.1 ps                +10.5 ps
Shift setup, hold                  +5,404 ps, +10.1 ps     +5,629 ps, +10.5 ps
Port registers from the mean, SS   within 10.1 ps          within 8.1 ps
Tap update loop                    +29.7 ps                +45.2 ps
Static drop VDD, VSS               0.33%, 0.32%            0.30%, 0.28%
Hold buffers                       1,322                   2,565
Spares free                        616 in 56 modules       603, 13 used
=================================  ======================  ======================

Which release's views to take:

=================  ==========  =====================================================
Product            Release     Why
=================  ==========  =====================================================
5.0 GS/s           1.7         signed off at 800 ps, with ``ERR_COUNT`` and every
                               spare free for the next metal-only fix
4.25 GS/s          1.7         timed, powered and dropped at 941 ps too (run r16):
                               65.98 mW on the workload
=================  ==========  =====================================================

``make signoff-941`` ran sign-off's timing, power and drop checks on release
1.7's layout with the core clock at 941 ps and the workload at that period
(run r16). All passed: setup slack +164.0 ps at SS, hold slack +10.1 ps at
FF, 65.98 mW on the workload, 4.23 pJ a sample at 4.25 GS/s with the
macros counted once, and a drop of 0.29% on ``VDD`` and 0.28% on ``VSS``.
One GDS therefore serves both products, as release 1.6's did. Release 1.6's
views stay valid for a chip that already uses them (``make release-views
RELEASE=1.6`` rebuilds them with run r15's checksums), and the next
metal-only fix starts from release 1.7's base (doc/eco.rst).

The spare modules stand at these places, the mean of each module's cell
origins in the final DEF of run r16, listed by scripts/spare_places.py:

============  ======  ======
Module        x (um)  y (um)
============  ======  ======
``spare_00``  13.1    26.3
``spare_01``  11.0    36.7
``spare_02``  15.7    65.9
``spare_03``  11.0    84.0
``spare_04``  42.2    47.7
``spare_05``  36.7    65.0
``spare_06``  35.7    77.5
``spare_07``  243.6   43.0
``spare_08``  244.7   62.2
``spare_09``  243.9   83.9
``spare_10``  242.0   98.5
``spare_11``  65.3    25.1
``spare_12``  65.0    36.8
``spare_13``  60.2    62.7
``spare_14``  60.4    88.1
``spare_15``  62.8    100.7
``spare_16``  66.7    123.8
``spare_17``  82.7    48.9
``spare_18``  86.7    58.5
``spare_19``  88.3    74.8
``spare_20``  113.6   18.4
``spare_21``  113.2   40.0
``spare_22``  108.8   59.4
``spare_23``  113.9   86.3
``spare_24``  114.8   98.8
``spare_25``  134.9   46.8
``spare_26``  133.5   61.1
``spare_27``  134.0   76.5
``spare_28``  160.6   46.0
``spare_29``  155.3   61.1
``spare_30``  161.4   82.9
``spare_31``  168.5   121.3
``spare_32``  166.3   122.8
``spare_33``  180.8   46.1
``spare_34``  188.1   63.5
``spare_35``  180.7   80.5
``spare_36``  170.6   121.8
``spare_37``  170.9   122.8
``spare_38``  209.8   41.2
``spare_39``  205.4   63.3
``spare_40``  208.6   83.9
``spare_41``  213.1   121.5
``spare_42``  212.8   122.6
``spare_43``  230.9   36.5
``spare_44``  232.6   60.0
``spare_45``  229.8   87.8
``spare_46``  227.4   100.7
``spare_47``  218.2   122.6
``spare_48``  128.8   73.8
``spare_49``  175.6   67.7
``spare_50``  99.7    76.3
``spare_51``  134.0   54.7
``spare_52``  117.2   50.4
``spare_53``  7.6     55.1
``spare_54``  170.5   92.1
``spare_55``  215.2   55.6
============  ======  ======

Changes in release 1.6
----------------------

Release 1.6 is release 1.5's layout with new wiring in the metal and via
layers. Every cell, fill cell and tap keeps its master and place, the pins,
the outline and the power grid are release 1.5's, and so are the base layers
of the GDS. Your integration changes in these ways:

* Firmware sees two changes (doc/interface.rst). ``CTRL`` bit 4,
  ``ERR_COUNT``, makes ``ERR_SUM`` count the error magnitude of every block
  while the coefficients are frozen, so that a head and zone can be
  qualified with a set as it stands. ``ID`` reads ``0x48455119``, which is
  ``0x48455100 + 16 * REVISION + TAPS`` with ``REVISION`` 1. Release 1.5 and
  earlier read ``0x48455109``, so firmware finds ``ERR_COUNT`` by reading
  ``REVISION`` (``ID`` bits 7:4) as 1 or more. Nothing else changes at the
  ports or registers, and adaptation, its latency and the hold-off are as in
  release 1.5.
* Twelve masks are made again: M2 to M7 and V1 to V6. M1, V7, M8, V8, M9,
  V9 and every base layer are release 1.5's, by an XOR of the two GDS files
  layer by layer (``make metal-eco-check-layers``).
* The netlist carries the 13 used spares under their own instance names,
  with new connections: ``spare_30_ao21``, ``spare_30_nor``,
  ``spare_33_ao21``, ``spare_33_ao22``, ``spare_33_inv0``,
  ``spare_33_nand``, ``spare_33_nor``, ``spare_33_reg`` (the ``ERR_COUNT``
  register), ``spare_34_ao21``, ``spare_37_ao21``, ``spare_37_nor``,
  ``spare_55_ao21`` and ``spare_55_nand``. The scan chains are release 1.5's
  (``spare_33_reg`` keeps its place in chain 3), but the captured values
  change, so regenerate the test patterns from this release's netlist.
* 603 spares are left for the next fix, 55 of them registers: 87 by the
  register port, 69 by adaptation, 99 by the store control and 348 in the
  other units.
* Timing and power are release 1.5's within a few ps and uW (table below).
  The worst setup slack at SS is +38.3 ps (+39.1 ps in release 1.5), now at
  ``u_csr.read_data[4]``, and the hold slack at FF +10.5 ps. The tap update
  loop keeps +45.2 ps.
* ``make handoff-check`` compares the abstract with release 1.5's list of
  pins and outline (tests/cases/handoff/release_1.5_pins.txt), which is
  release 1.4's.

=================================  ======================  ======================
Figure, sign-off in run r15        Release 1.6             Release 1.5
=================================  ======================  ======================
Power on the workload at SS        68.805 mW               68.804 mW
Cells on the workload              17.85 mW                17.85 mW
Energy a sample, macros once       4.16 pJ                 4.16 pJ
Setup slack at SS                  +38.3 ps                +39.1 ps
Hold slack at FF                   +10.5 ps                +10.5 ps
Shift setup, hold                  +5,629 ps, +10.5 ps     +5,629 ps, +10.5 ps
Port registers from the mean, SS   within 8.1 ps           within 8.1 ps
Tap update loop                    +45.2 ps                +45.2 ps
Static drop VDD, VSS               0.30%, 0.28%            0.30%, 0.28%
=================================  ======================  ======================

Which release's views to take:

=================  ==========  =====================================================
Product            Release     Why
=================  ==========  =====================================================
5.0 GS/s           1.6         signed off at 800 ps, with ``ERR_COUNT``
4.25 GS/s          1.6         timed, powered and dropped at 941 ps too (run r15):
                               66.08 mW on the workload
=================  ==========  =====================================================

``make signoff-941`` ran sign-off's timing, power and drop checks on release
1.6's layout with the core clock at 941 ps and the workload at that period
(run r15). All passed: setup slack +179.3 ps at SS, hold slack +10.5 ps at
FF, 66.08 mW on the workload, 4.25 pJ a sample at 4.25 GS/s with the macros
counted once, and a drop of 0.29% on ``VDD`` and 0.28% on ``VSS``.

Take release 1.5's views (``make release-views RELEASE=1.5``) only where the
firmware cannot yet read ``ID``'s revision. Release 1.5's function is
release 1.6's with ``CTRL`` bit 4 reading zero.

Changes in release 1.5
----------------------

Release 1.5 has release 1.4's function cycle for cycle, at the same 800 ps,
with the same outline, pins, macro places and power grid. It carries 56
modules of spare cells, so that a fix found after the masks can be taken in
the metal and via layers alone (doc/eco.rst). Your integration changes in
these ways:

* The netlist and the DEF carry 672 more cells, named ``spare_NN_SLOT`` and
  ``spare_NN_tie``: in each module two ``INVx2``, a ``BUFx2``, a
  ``NAND2x1``, a ``NOR2x1``, an ``AO21x1``, an ``OA21x2``, an ``XOR2x1``, an
  ``AO22x1`` and an ``HB2xp67``, all LVT, an ``SDFHx1_ASAP7_75t_R`` register
  and a ``TIELOx1`` that holds their inputs low. The modules stand among the
  registers, at most 22.8 um from any register, 8 of them by the register
  port, 7 by adaptation and 9 by the store control.
  build/handoff/hyades_eq.v and the final DEF give each module's cells and
  places. A spare gate's output is open, so your own checks may see
  constant or unloaded cells there.
* The spare registers are clocked, each on the leaf of its nearest register,
  and stitched into the scan chains: chains 0 to 6 now hold 662 or 663
  flops and chain 7 holds 84 (655 and 80 in release 1.4). Regenerate the
  test patterns from this release's chain file.
* Power on the workload at SS is 68.80 mW by sign-off (68.64 mW in release
  1.4), of which the cells take 17.85 mW (17.69 mW). The static drop is
  0.30% on ``VDD`` and 0.28% on ``VSS``. The energy is 4.16 pJ a sample with
  the macros counted once (4.13 pJ).
* The worst setup slack at SS is +39.1 ps (+43.5 ps) and the hold slack at
  FF +10.5 ps (+10.1 ps). The mean arrival at the port registers is 247.2 ps
  at SS and 149.9 ps at FF (244.9 and 149.3 ps in release 1.4), and the port
  registers lie within 8.1 ps of it.
* Nothing changed at the pins. ``make handoff-check`` compares the abstract
  with release 1.4's list of pins and outline
  (tests/cases/handoff/release_1.4_pins.txt).
* Every view is new.

The modules stand at these places, the mean of each module's cell origins in
the final DEF of run r14, listed by scripts/spare_places.py. Each module's
cells lie within about 3 um of it, in two rows.

============  ======  ======
Module        x (um)  y (um)
============  ======  ======
``spare_00``  6.6     24.9
``spare_01``  8.8     38.5
``spare_02``  15.7    67.3
``spare_03``  12.2    82.6
``spare_04``  18.7    123.8
``spare_05``  38.3    46.3
``spare_06``  36.9    62.4
``spare_07``  36.8    77.2
``spare_08``  20.2    121.9
``spare_09``  56.5    122.6
``spare_10``  243.6   41.4
``spare_11``  243.3   61.8
``spare_12``  243.6   82.4
``spare_13``  68.8    25.1
``spare_14``  64.2    38.7
``spare_15``  61.8    61.5
``spare_16``  60.8    84.6
``spare_17``  60.9    101.6
``spare_18``  66.9    123.7
``spare_19``  86.1    47.4
``spare_20``  86.9    60.7
``spare_21``  80.2    79.9
``spare_22``  114.8   12.0
``spare_23``  112.9   39.1
``spare_24``  107.0   60.8
``spare_25``  113.4   87.2
``spare_26``  114.0   98.8
``spare_27``  116.0   122.8
``spare_28``  121.2   22.2
``spare_29``  133.5   47.5
``spare_30``  133.9   61.4
``spare_31``  133.2   78.1
``spare_32``  161.9   47.3
``spare_33``  155.2   63.1
``spare_34``  162.1   82.9
``spare_35``  166.8   123.6
``spare_36``  180.6   47.3
``spare_37``  177.7   62.1
``spare_38``  177.8   80.5
``spare_39``  209.6   42.6
``spare_40``  206.7   61.6
``spare_41``  208.4   83.4
``spare_42``  212.5   121.4
``spare_43``  212.3   122.9
``spare_44``  229.6   37.5
``spare_45``  234.1   63.7
``spare_46``  230.7   84.6
``spare_47``  224.2   121.9
``spare_48``  223.2   123.1
``spare_49``  15.3    2.5
``spare_50``  99.7    79.1
``spare_51``  119.3   42.4
``spare_52``  123.9   70.6
``spare_53``  132.6   54.2
``spare_54``  111.7   61.4
``spare_55``  139.6   67.7
============  ======  ======

Which release's views to take:

=================  ==========  =====================================================
Product            Release     Why
=================  ==========  =====================================================
5.0 GS/s           1.5         signed off at 800 ps, 68.80 mW on the workload, with
                               spare cells for metal-only fixes
4.25 GS/s          1.5         timed, powered and dropped at 941 ps too (run r14):
                               66.08 mW on the workload
=================  ==========  =====================================================

``make signoff-941`` ran sign-off's timing, power and drop checks on release
1.5's layout with the core clock at 941 ps and the workload at that period
(run r14). All passed: setup slack +180.1 ps at SS, hold slack +10.5 ps at
FF, 66.08 mW on the workload (the cells 15.35 mW), 4.25 pJ a sample at 4.25
GS/s with the macros counted once, and a drop of 0.29% on ``VDD`` and 0.28%
on ``VSS``. One GDS therefore serves both products, as release 1.4's did.

Changes in release 1.4
----------------------

Release 1.4 is release 1.3 with its power recovered. Its function is
release 1.3's cycle for cycle, at the same 800 ps, with the same outline,
pins, macro places and power grid. Your integration changes in these ways:

* Power on the workload at SS is 68.64 mW by sign-off (123.7 mW in release
  1.3). Of it, the cells take 17.69 mW, the macros' own view 2.95 mW and the
  limits add 3 mW a macro, 48 mW, which the IR budget keeps for 16 active
  macros. With the macros counted once, the block takes 4.13 pJ a sample at
  5.0 GS/s (15.1 pJ in release 1.3). The static drop is 0.47% on ``VDD`` and 0.44% on ``VSS``.
* Almost all of the saving is the macros'. Each macro is now clocked through
  its own gate, only in the cycles that access its bank and in reset, and
  the macro's view charges its clock pin on every edge whatever the chip
  enable. A memory with a datasheet may save less when it is clocked with
  its chip enable low, so treat the macros' part as the view's.
* The cells' part comes from gated registers (the register port's set
  buffer and access registers, and the aligners' history written one row a
  cycle) and from cells taken to a higher threshold where 40 ps of setup
  slack remain. The worst setup slack at SS is +43.5 ps (+67.0 ps in release
  1.3) and the hold slack at FF +10.1 ps (+10.2 ps).
* The core clock's tree is longer: the mean arrival at the port registers is
  244.9 ps at SS and 149.3 ps at FF (225.4 and 132.5 ps in release 1.3), so
  balance your tree to the new figures. The port registers lie within
  9.4 ps of the mean arrival, against 40 ps.
* Nothing changed at the pins. ``make handoff-check`` compares the abstract
  with release 1.3's list of pins and outline
  (tests/cases/handoff/release_1.3_pins.txt), and now also reads the netlist,
  the SPEF and both modes' standalone constraints back at each corner.
* The timing views give a minimum period of 760.3 ps for ``clk_core`` at SS
  (739.9 ps in release 1.3).
* Every view is new. In scan mode every clock gate is open, as before.

Which release's views to take:

=================  ==========  =====================================================
Product            Release     Why
=================  ==========  =====================================================
5.0 GS/s           1.4         signed off at 800 ps, 68.64 mW on the workload
4.25 GS/s          1.4         timed, powered and dropped at 941 ps too (run r13):
                               65.95 mW on the workload against release 1.2's
                               112.2 mW
=================  ==========  =====================================================

``make signoff-941`` ran sign-off's timing, power and drop checks on release
1.4's layout with the core clock at 941 ps and the workload at that period
(run r13). All passed: setup slack +184.5 ps at SS, hold slack +10.1 ps at
FF, 65.95 mW on the workload (the cells 15.22 mW), 4.22 pJ a sample at 4.25
GS/s, and a drop of 0.40% on ``VDD`` and 0.37% on ``VSS``. One GDS therefore
serves both products. Set ``hyades_eq_core_period`` to 941 before you read
the functional constraints to time the block at that period. Release 1.2
stays buildable at its commit (``make release-views RELEASE=1.2``) if you
want the views that were signed off in full at 941 ps.

Changes in release 1.3
----------------------

Release 1.3 is a speed grade of release 1.2 for the 5.0 GS/s product. Its
function is release 1.2's cycle for cycle, and the RTL is the same. Your
integration changes in these ways:

* ``clk_core`` runs at 800 ps (1.25 GHz) in place of 941 ps. ``clk_reg``
  stays at 4 ns.
* Nothing changed at the pins. The outline, every pin's place and layer and
  the pin order are those of release 1.2, and ``make handoff-check`` compares
  the abstract of release 1.3 with release 1.2's list of pins and outline
  (tests/cases/handoff/release_1.2_pins.txt). The M9 supply straps are also
  unchanged.
* The budgets outside the block are the same in picoseconds, so they are a
  larger share of the shorter cycle and the block's share is smaller (see
  *Timing budgets*). The port registers lie within 5.6 ps of the mean
  arrival, against 40 ps (5% of 800 ps).
* The mean arrival at the port registers is 225.4 ps at SS and 132.5 ps at FF
  (218.5 and 128.8 ps in release 1.2), so balance your tree to the new
  figures.
* Power on the workload is 123.7 mW at SS, of which the cells take 19.9 mW
  and the macros' own view 55.9 mW (16.4 and 47.7 mW in release 1.2 at
  1.0625 GHz). With the macros counted once, both grades take 15.1 pJ a
  sample. The static drop is 0.60% on ``VDD`` and 0.57% on ``VSS``.
* The timing views give a minimum period of 739.9 ps for ``clk_core`` at SS
  (release 1.2's give 840.0 ps, so they cannot serve the 5.0 GS/s product).
* Every view is new: the GDS, the timing views, the netlist, the SPEF and the
  standalone constraints. The scan chains have the lengths of release 1.2's.

Which grade's views to take:

=================  ==========  =====================================================
Product            Release     Why
=================  ==========  =====================================================
5.0 GS/s           1.3         signed off at 800 ps
4.25 GS/s          1.2         signed off at 941 ps in full, with fewer cells and
                               hold buffers
=================  ==========  =====================================================

Release 1.3's layout also meets 941 ps: timed at that period (timing only,
run r12), its setup slack at SS is +208.0 ps and its hold slack at FF +10.2 ps,
since hold and the port budgets do not depend on the period. One GDS can
therefore serve both products if you prefer a single layout. Set
``hyades_eq_core_period`` to 941 before you read release 1.3's functional
constraints to time it at that period. Its power and IR drop at 941 ps were
not run, so release 1.2 stays the view set for the 4.25 GS/s product.

At commit 951c4dd, ``make handoff`` built the views of release 1.3. They are
now built by ``make release-views RELEASE=1.3``.

Changes in release 1.2
----------------------

Release 1.2 has the function of release 1.1 in a new layout. Your
integration changes in these ways:

* Nothing changed at the pins. The outline, every pin's place and layer and
  the pin order are those of release 1.1, and ``make handoff-check`` compares
  the abstract of release 1.2 with release 1.1's list of pins and outline.
  The M9 supply straps are also unchanged.
* The block's insertion delay is shorter. The port budgets count from the mean
  arrival at the port registers, which is now 218.5 ps at SS and 128.8 ps at
  FF (286.1 and 156.5 ps in release 1.1), so balance your tree to the new
  figures in *Timing budgets*. The budgets themselves are unchanged.
* The scan chains are stitched afresh. Chains 0 to 5 hold 654 flops and chain
  6 holds 655, and the first and last flops have changed (see *Scan chains*).
* Every view is new: the GDS, the timing views, the netlist, the SPEF and the
  standalone constraints.

At commit 16c5538, ``make handoff`` built the views of release 1.2. They are
now built by ``make release-views RELEASE=1.2``.

Changes in release 1.1
----------------------

Release 1.1 adds the register ``SAT`` at address 0x06, whose two sticky bits
tell the firmware that adaptation drove a tap or a target to a limit (see
*Hyades-EQ interface*). It was made as an ECO on the routed layout of release
1.0 (doc/eco.rst), so most of your integration stays as it was:

* Nothing changed at the pins. The outline, every pin shape and the pin order
  are those of release 1.0, and so is the place of every cell of release 1.0.
  The sign-off's frozen table checked all four against the layout of release
  1.0. The abstract is the same.
* Scan chain 3 was 660 flops long instead of 653, since the seven new
  registers joined it, so it no longer inverted. The other chains were
  unchanged.
* The timing views, the netlist, the SPEF and the GDS were new, with a mean
  clock arrival at SS of 286.1 ps. The budgets were unchanged.

At commit 8416a85, ``make handoff`` built the views of release 1.1 and
``make handoff RELEASE=1.0`` those of release 1.0. Both are now built by
``make release-views``.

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

Each port group has a fixed share of its clock's cycle outside the block. For
an input it is the time from the launching clock edge at your register to the
block's pin, and for an output the time from the pin to the capturing edge at
your register. The block uses the rest of the cycle, counted from the mean
clock arrival at its own port registers. That share includes the 28 ps of
setup uncertainty, and for an input the setup time of the capturing register.

====================================  ========  =========  =================  =========
Ports                                 Clock     Period     Outside the block  Inside
====================================  ========  =========  =================  =========
``smp_rd0``, ``smp_rd1`` in           clk_core  800 ps     375 ps (46.9%)     425 ps
``eq_sample``, ``eq_decision`` out    clk_core  800 ps     425 ps (53.1%)     375 ps
``hz_head``, ``hz_zone``,             clk_core  800 ps     450 ps (56.3%)     350 ps
``hz_switch`` in
``hz_ready`` out                      clk_core  800 ps     450 ps (56.3%)     350 ps
``reg_*`` in and out                  clk_reg   4,000 ps   2,000 ps (50%)     2,000 ps
``scan_en``, ``scan_mode``,           clk_core  800 ps     320 ps (40%)       480 ps
``scan_in[6:0]``, ``scan_out[6:0]``
``scan_in[7]``, ``scan_out[7]``       clk_reg   4,000 ps   1,600 ps (40%)     2,400 ps
every port in scan shift              either    10 ns      4.0 ns (40%)       6.0 ns
====================================  ========  =========  =================  =========

For hold the constraints take a delay of 0 ps outside on every port, in and
out. An input may therefore change at the mean arrival, and an output changes
no earlier than the block's own clock-to-output delay after it.

The budgets count from a clock edge at the block's mean arrival, not at its
``clk_core`` or ``clk_reg`` pin. Your clock must reach the neighbouring
register at that time, so you must balance your tree to the block's clock pin
with the block's insertion delay taken as a latency of the pin:

========  ================  ================  ====================  ==========
Clock     Mean arrival, SS  Mean arrival, FF  Port registers off    Limit
                                              the mean, SS and FF
========  ================  ================  ====================  ==========
clk_core  252.0 ps          151.9 ps          10.1 ps and 10.7 ps   40 ps
clk_reg   103.6 ps          61.2 ps           2.8 ps and 2.1 ps     200 ps
========  ================  ================  ====================  ==========

The arrivals are those of the sign-off's timing of the functional mode, from
the clock pin driven by a ``BUFx2``. If your tree reaches the pin at another
slew, the arrival moves a little, and the standalone constraints below let
you time the block with your own clock.

The constraints assume a ``BUFx2`` driver on every input and a load of 4 fF
on every output. If a neighbour sits farther away, give the block's
constraints your real driver and load and time the block again.

Clocks and resets
-----------------

``clk_core`` runs at 1.25 GHz and ``clk_reg`` at 250 MHz, asynchronous to
each other. Both resets are active low and asynchronous at the pins, and each
passes a two-flop synchronizer inside the block, so both the assertion and the
release of a reset act only while its clock runs. At power-up, apply both
resets with both clocks running, as *Hyades-EQ interface*, *Resets*, gives:
it says how long each pin is held low and how long ``rst_core_n`` is held
after ``rst_reg_n`` falls. Each reset can later be applied alone, with the
outcomes that the interface specification gives.

The synchronizer takes two edges. Counted in cycles of the reset's own clock,
with the pin changing in cycle *k*:

===================================================  =====================
Event                                                Edge or cycle
===================================================  =====================
pin falls in cycle *k*, first edge that resets       edge *k+3*
pin rises in cycle *k*, first sampled at edge *k+1*  last reset edge *k+2*
``hz_ready`` rises after a core reset                edge *k+3*
first ``hz_switch`` that is accepted                 in cycle *k+3*
``hz_switch`` accepted in every case                 from cycle *k+4*
===================================================  =====================

A switch in cycle *k+3* is accepted at edge *k+4* only when edge *k+1* samples
the rise. A rise close to edge *k+1* can be sampled first at *k+2*, so from
cycle *k+4* on a switch is always accepted. ``hz_ready`` shows the exact
cycle.

Set the mode pins to ``scan_en`` = 0 and ``scan_mode`` = 0 in function. In
scan shift both clocks run at 100 MHz with ``scan_en`` = 1, ``scan_mode`` = 1
and both resets inactive.

Scan chains
-----------

The block has eight chains of muxed scan flops. Each chain starts at its
``scan_in`` pin, runs through the flops in the order below and ends at its
``scan_out`` pin through a buffer. The chains are stitched by location after
placement. The core clock's flops are split into seven bands of equal count
from south to north, chain 0 the southernmost. Within a band the flops are
taken in columns 5 um wide from west to east, northward in one column and
southward in the next. Chain 7 holds the register clock's
flops in the same order. No chain ends on a synchronizer's first stage.

ASAP7's scan flop has only an inverted output, so each flop passes the
complement of its own state to the next. A chain of an odd length inverts from
``scan_in`` to ``scan_out`` and one of an even length does not.

=====  ========  =====  =======  =================================  ==================================
Chain  Clock     Flops  Inverts  First flop, after scan_in          Last flop, before scan_out
=====  ========  =====  =======  =================================  ==================================
0      clk_core  662    no       ``u_align0.captured[2]``           ``u_viterbi.forward_c0_late[8]``
1      clk_core  662    no       ``u_align0.captured[17]``          ``u_viterbi.late_metrics[35]``
2      clk_core  662    no       ``u_fir.sign_line[51]``            ``u_viterbi.backward_c1_late[23]``
3      clk_core  662    no       ``u_fir.sign_line[27]``            ``u_viterbi.backward_c2[17]``
4      clk_core  662    no       ``u_align1.history[76]``           ``u_viterbi.forward_c2[32]``
5      clk_core  662    no       ``u_align1.history[53]``           ``u_viterbi.backward_c2_late[7]``
6      clk_core  663    yes      ``u_align1.history[129]``          ``spare_10_reg``
7      clk_reg   87     yes      ``u_regs.u_ack_sync.first_stage``  ``u_regs.held_data[7]``
=====  ========  =====  =======  =================================  ==================================

Release 1.7's chains hold the 56 spare registers, 49 in chains 0 to 6 and 7
in chain 7. In release 1.5 and 1.6 chains 0, 1, 3 and 5 held 662 flops,
chains 2, 4 and 6 663 and chain 7 84, with 52 spare registers in chains 0
to 6 and 4 in chain 7. In release 1.4 chains 0 to 5 held 655 flops, chain 6 655
and chain 7 80, and in release 1.1 chains 0 to 5 held 653 flops except chain
3 with 660, and chain 6 654. Each release stitches every chain afresh on its
own placement, so use this table and the chain file of release 1.7 for
release 1.7, the chain file of release 1.5 for releases 1.5 and 1.6, and
each earlier release's own for it. Release 1.6 kept release 1.5's chains,
``spare_33_reg`` at position 454 of chain 3 among them.

The whole order, one line a flop with its chain and position counted from
``scan_in``, is written to
build/flow/results/asap7/hyades_eq/base/scan_chains.txt. In the netlist each
name carries a suffix of the flop's kind, such as ``$_SDFF_PP0_``. A flop at
an odd position holds the complement of the bit that entered at ``scan_in``.
The project's scan shift simulation shifted all eight chains of release
1.7's final netlist in that order in run r16, each with the inversion given
above.

Power and IR drop
-----------------

The sign-off takes power at SS, 0.63 V and 100 C, with the activity of the
bench's ``workload`` run (two-reader channel data with tap and target
adaptation on) simulated on the final netlist, with ``clk_core`` at 800 ps
and ``clk_reg`` at 4 ns.

======================  ========  ==================================================
Part                    Power     Contents
======================  ========  ==================================================
standard cells          17.7 mW   internal 10.4, switching 7.1 and leakage 0.2 mW,
                                  of which the clock tree and gates are 2.8 mW
macros, their own view  3.0 mW    the typical view of ``fakeram_256x64`` at the
                                  workload's activity, 0.18 mW a macro, of which
                                  0.13 mW is leakage
macros, added           48.0 mW   the limits' 3 mW a macro, all active
total                   68.7 mW
======================  ========  ==================================================

The sign-off adds the limits' 3 mW a macro to what the macro's own view gives.
With the macros gated their view gives mostly leakage, so the 48 mW is the
specification's assumption for 16 active macros, which the drop below is
computed with, and the total is high by about that much on this workload.
Glitch power is left out, because the activity comes from a simulation
without cell delays.

The static drop is limited to 3% of the 0.63 V supply, 18.9 mV, on each rail,
and this limit covers the block and your grid together. The sign-off measures
the block's own drop from its M9 pins at the power above. What is left is
your grid's share, from the pins back to the supply:

======  ===================  ==================  ===================
Rail    Block, from M9 pins  Share of the limit  Left for your grid
======  ===================  ==================  ===================
VDD     2.1 mV (0.33%)       11%                 16.8 mV (2.67%)
VSS     2.0 mV (0.32%)       11%                 16.9 mV (2.68%)
======  ===================  ==================  ===================

The worst drop of both rails lies at a leaf buffer of the detector's clock,
``clkbuf_leaf_63_clknet_root_detector7930`` at (208.8, 82.9) um, among the
detector's registers. The figures are static and
count the macros' power as above, so they are on the safe side.

Estimates
---------

The store macro ``fakeram_256x64`` has a typical view only. Every figure that
involves the 16 macros is therefore an estimate:

* Timing at SS and at FF takes the macro's typical delays with a derate of
  10% early and late. This holds for every path from or to a macro pin, the
  paths from the macros' read data through the bank multiplexer to the
  staging register and the hold paths into the macros' inputs among them.
* Power and the IR drop take the macro's typical view at the workload's
  activity and add the limits' 3 mW for each macro, as given above.
* The timing views ``hyades_eq_slow.lib`` and ``hyades_eq_fast.lib`` carry
  the same estimate in every arc that passes through the store.

Hand-off views
--------------

``make handoff`` builds release 1.7's views into build/handoff from its
finished layout. To rebuild the views of a release at its own commit,
``make release-views RELEASE=1.6`` (or ``1.7`` down to ``1.0``) checks out
that commit as a work tree in build/releases, builds the views there and
reads them back, and writes their checksums to build/releases/1.6.sha256. The GDS holds the
time it was written, so its checksum changes with every build.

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
  (tests/cases/handoff/hyades_top.v) from the abstract and each corner's view, and
  times one port of each group against its budget above. The top's port
  delays are the budgets shifted by the mean arrival from the header of the
  standalone constraints.
- ``handoff-lef-check`` compares the outline and every pin shape of the
  abstract with the GDS, and checks that each signal pin lies on an edge.
- ``handoff-pin-check`` compares the outline and every pin's layer and shapes
  in the abstract with those of release 1.6
  (tests/cases/handoff/release_1.6_pins.txt, written by scripts/lef_pins.py
  from the abstract that ``make release-views RELEASE=1.6`` built, and the
  same as releases 1.2 to 1.5), and fails on any difference.

The read-back does not read the netlist, the SPEF or the shift constraints,
and it times the top without derates. ``make handoff-check-selftest`` runs
the checks on broken copies of the views, each of which must fail.
