r01: first synthesis and the choice of TAPS
============================================

The first synthesis of the full RTL ran at the slow corner with the LVT, RVT
and SLVT libraries, registers kept as the RTL names them, and the functional
constraints (``make synth``). The cell count by unit decides ``TAPS``, which
must lie between 6 and 9 and come nearest the planned 50,000 cells.

Count by unit
-------------

============  ===========  ===========
Unit          TAPS 8       TAPS 9
============  ===========  ===========
u_fir         11,232       12,436
u_viterbi     10,121       10,111
u_store       1,507        1,623
u_csr         1,309        1,305
top           1,320        1,386
u_adapt       1,053        1,064
u_align0/1    987 / 983    1,020 / 946
u_regs        194          190
total         28,712       30,087
registers     4,679        4,853
============  ===========  ===========

Each tap adds about 690 cells (two tap slices and a wider phase tree), so
``TAPS`` = 9 comes nearest the planned size, at 30,087 cells, and is the
default from this run on. The design is smaller than planned because the
detector needs 6-bit branch metrics and exact 9-bit path metrics only, about
10,000 cells against the plan's 15,000 to 20,000. No logic is added to reach a
size. The outline follows from the real figure (see r02).

The synthesis estimate met the 941 ps clock with 1 ps to spare at ``TAPS`` =
8, with the error magnitude and the 32-bit ``ERR_SUM`` add in one stage as the
latest path (``u_adapt/g1`` to ``u_adapt/err_sum``). The accumulation was
moved into a stage of its own (E+8), which the specification now states.

Unchecked here
--------------

The synthesized netlist was proved equal to the RTL at ``TAPS`` = 8. The
figures above are estimates of the synthesis tool, without placement.
