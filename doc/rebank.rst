Coefficient store rebank
========================

The coefficient store holds 1,024 sets of 256 bits, one for each head and
zone. It was planned as eight macros of the 256x128 shape, two deep and four
wide. The current memory release withdraws that shape, so the store is
rebanked as sixteen single-port ``fakeram_256x64`` macros, four deep and four
wide.

Organization
------------

==================  =====================  =====================
Item                Planned (withdrawn)    Rebanked
==================  =====================  =====================
Macro               256 x 128              ``fakeram_256x64``
Macros              8                      16
Deep banks          2                      4, set index bits 9:8
Width slices        2 of 128 bits          4 of 64 bits
Row address         set index bits 7:0     set index bits 7:0
Macro size          16.72 x 84.0 um        16.72 x 42.0 um
Macro area          8 x 1,404 um2          16 x 702 um2 = 11,236 um2
==================  =====================  =====================

A set is still read or written in one macro cycle, because the four macros of
one deep bank are read together. Only the bank's four macros are enabled in an
access, and every macro's chip enable is low while the store is idle. The
read data of the four deep banks meet in a 256-bit, four-way bank multiplexer
in front of the staging register.

What stays the same
-------------------

The set layout, the register map and the switch sequence are unchanged. A set
load still takes 3 cycles from the request to the staging register against the
limit of 4, and a write-back still takes one macro cycle, at edge 3 of the next
switch. The interface specification gives the collision rules of the store,
which do not depend on the banking.

What changes
------------

* Twice as many macros, each half as wide, stand in two rows of eight along
  the north and south core edges. The north row holds width slices 2 and 3
  (reader 1) and the south row slices 0 and 1 (reader 0), so that each row
  faces the tap slices of its own reader.
* The bank multiplexer grows from two to four ways. Its select comes from a
  register, so it adds one level of logic to the path from the macros' outputs
  to the staging register.
* Each macro pin set sits on the macro's west edge in M4, so the macros stand
  as back-to-back pairs whose pins face channels of at least 10 um, which
  hold the bank select and the hold buffers of the macros' inputs.
* Power and IR drop add 3 mW for every macro, all active, 48 mW in all, to
  what the macro's typical view gives (see *Costs*).

Costs
-----

The figures below are from run r09, the whole sign-off (``make signoff
SIGNOFF_ARGS=--record``) of release 1.0 (commit 999ca6f), which equal those
of run r08 on the same layout.

========================  ===============================  =================================
Item                      Store                            Block
========================  ===============================  =================================
macro area                16 x 702 um2 = 11,236 um2        37.7% of the 29,787.5 um2 core,
                                                           against 5,108 um2 of cells
macro power, specified    16 x 3 mW = 48 mW, all active    the specification's figure
macro power, counted      95.7 mW, as the sign-off         of the sign-off's 111.9 mW
                          counted it at SS
worst static drop         at a macro on both rails         3.5 mV on VDD, 3.3 mV on VSS
bank multiplexer stage    +247.6 ps of setup slack at SS   worst of the block +70.4 ps
========================  ===============================  =================================

The macros take more than twice the core area of the standard cells. The
specification puts the store at 48 mW, 3 mW for each macro with all active.
The sign-off counted 95.7 mW, because it adds the limits' 3 mW a macro to the
47.7 mW that the macro's typical view already gives at the workload's
activity, so its 111.9 mW is high by about 48 mW (see *Hyades-EQ integration
notes*). It does not split the drop by its sources, but the worst point
of each rail lies at a store macro (``u_store.g_bank[3].g_slice[1]`` on VDD,
``u_store.g_bank[2].g_slice[3]`` on VSS).

The bank multiplexer sits between edges 2 and 3 of a set load, from the
macros' read data to the staging register. The worst setup path into the
staging register at SS starts at the bank select register
``u_store.read_bank[0]`` and ends at ``u_store.stage_taps0[31]``, with
+247.6 ps of slack. The worst path from the bank select ends in the register
port's set buffer (``u_csr.buffer[36]``), with +234.4 ps. At FF the worst path
into the staging register starts at a macro's read data, with +502.9 ps. These
are the worst paths of each endpoint in the sign-off's timing table
(timing/func/SS/sta.tsv and timing/func/FF/sta.tsv). Its path report lists
only the worst paths of each group, and none of them is in the store. A path
that starts at a macro's read data is timed with the macro's typical view.

Withdrawn shape
---------------

The build's technology set-up makes a run-time copy of the ASAP7 platform
without the withdrawn shape's LEF, Liberty and Verilog, and every step of the
flow reads only that copy. A project script reads every view and netlist that
the flow reads and fails if any of them names the withdrawn shape.
