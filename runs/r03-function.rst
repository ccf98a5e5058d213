r03: bench, coverage and mutants on the RTL
===========================================

Sign-off's function checks on the RTL at commit a908717 (``--only
lock,design,bench,mutants,coverage``, 12 threads), after the bench was made
correct for ``TAPS`` = 9 and the access engine was fixed.

Two faults were found on the way and fixed before this run:

* The converge run failed at ``TAPS`` = 9 with "the taps did not settle,
  largest tap change over the last window 65". The design matched the model
  in every cycle. The step schedule jumped from 8 to 1, and the weakly held
  taps (both readers see the same bits) were still being acquired. The run now
  steps 8, 8, 4, 4, 2, 2, 1, 1, holds each tap's net change within
  ``4 mu_c sqrt(N)`` over a window of N = 276 known updates, and checks the
  combined response of both readers against the target.
* A register-side reset while a taken write waited behind back-to-back
  switches let the next request, a read, take the write's acknowledge and
  zero read data. The engine now leaves an access unacknowledged if its
  request fell while it ran, and the interface specification says so.

The mutant check first stopped with ERROR: with no mutant on, the store run
failed on the RTL as the mutation reader writes it, because a variable
part-select of the set buffer became a part-select with a negative start that
Verilator ignores. The buffer's writes now use constant word positions. The
clock gate wrapper, which holds the kit's ICG cell, is simulated as written.

Results
-------

=================================  ==========  ==========
Check                              Bar         Result
=================================  ==========  ==========
bench runs                         all pass    8 of 8
RTL lines                          90%         99.6%
RTL branches                       90%         99.5%
mutants over all modules           26 of 30    26 of 30
mutants in control logic           14 of 20    20 of 20
=================================  ==========  ==========

::

    PASS  bench        12 of 12 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  mutants      3 of 3 items passed, 255 s
            note: survivor 3 (all): rtl/eq_adapt.sv:138: u_rst_core.rst_n stuck at 1 as the condition of 'if (rst) begin', in the logic of u_adapt.block_magnitude
            note: survivor 18 (all): rtl/eq_adapt.sv:128: u_adapt.error_enable stuck at 1
            note: survivor 26 (all): rtl/eq_viterbi.sv:123: bit 146 of a constant inverted in 'if (rst) begin', in the logic of u_viterbi.y_line
            note: survivor 28 (all): rtl/eq_store.sv:197: u_rst_core.rst_n stuck at 1 as the condition of 'if (rst) begin', in the logic of u_store.staged_mu_tap

The four survivors and why no port-level test can see them are in the
verification notes (*Hyades-EQ verification*, section Coverage and
mutants). The only uncovered branch is the
saturation of ``ERR_SUM``, which needs at least 671,089 cycles.
