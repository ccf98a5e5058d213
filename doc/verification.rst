Hyades-EQ verification
======================

The testbench (tb/tb_hyades_eq.sv) drives ``hyades_eq`` and the cycle-exact
reference model (model/hyades_eq_model.sv) with the same stimulus, and
compares every output of the design with the model in every cycle after the
reset has acted: ``eq_sample``, ``eq_decision`` and ``hz_ready`` on the core
clock, ``reg_ack`` and ``reg_rdata`` on the register clock. ``scan_out`` is
left to the scan shift simulation. Both the model and the bench were written
from the specification, separately from the RTL. Each run also checks the
specification at the ports on its own, without the model.

Runs
----

Each run is selected with ``+test=NAME`` and has its own watchdog. All twelve
take a few seconds of simulation together in Verilator, the way sign-off runs
them, and about 18 s in the team simulator.

====================  ==============================================================
Run                   What it checks at the ports
====================  ==============================================================
workload              sustained two-reader partial-response channel data with tap and
                      target adaptation on, every cycle, no stall; prints
                      ``samples_per_cycle`` and gives the activity for power
converge              adaptation from a detuned set: the error sum falls below a third,
                      every tap settles within the dither of sign-sign LMS, and the
                      combined response of both readers lies within 4 output units of
                      the target at every delay
latency               ``eq_latency_cycles`` at offsets -32, 0, +17 and +32, the
                      coefficient-to-output delay of a port write,
                      ``adapt_latency_cycles`` from the turn of a tap ramp, and
                      ``load_latency_cycles`` from ``hz_switch`` to ``hz_ready``
store                 sets written and read through the port, switches with write-back,
                      a switch to index 0 first after reset, a switch to the live
                      index, back-to-back switches, and a switch meeting a port access
resets                each reset alone in mid-traffic and in mid-handshake, read and
                      write, an access in the first cycle after each reset, and a first
                      switch after reset that writes nothing back
limits                coefficient, target and output saturation, both ends of the
                      offset, an offset change and a phase change while samples flow,
                      full-range samples on every tap, and port fields that change
                      after their capture edge
random (seeds 1, 2)   random register accesses, switches and sample streams
store_live            store writes to the live set's index with adaptation off and on:
                      the live registers take the written set at once, and write-back,
                      a switch back and a same-index switch carry it; a switch
                      accepted one edge before, at and after the write
restart               adaptation paused, a switch, and adaptation turned on again in
                      four rounds with different phases and pauses; the output is
                      predicted from the paused taps and must not change before
                      ``L+22``
store_reset           a store write and a store read with the first core-reset edge
                      swept from ``L-3`` to ``L+3``: one acknowledge each, and the store
                      and ``STORE_DATA`` as the interface's reset table gives
reset_switch          ``hz_ready`` and ``hz_switch`` counted from the rise of
                      ``rst_core_n``: a switch in cycle ``k+3`` is accepted, one in
                      ``k+2`` ignored
====================  ==============================================================

Sign-off's ``faults`` check plants six faults of the plan (tests/cases/faults/) in
copies of the project and requires the bench to fail on each. Each was also
run in the simulator (``make sim`` on a patched copy), where these runs
failed:

==========================  ==================================================
Fault                       Runs that fail
==========================  ==================================================
``update_sign``             every run but store_reset and reset_switch
``bypass_without_live``     store, random 1 and 2
``ack_cleared_by_reset``    resets, random 1 and 2, store_reset
``store_live_not_taken``    store, random 1 and 2, store_live
``ctrl_not_event``          every run but store_reset and reset_switch
``store_ack_late``          store, store_live, store_reset
==========================  ==================================================

The runs store_live and store_reset also failed on the RTL of commit cca0a46,
before the fixes of R11 and R13 (*Hyades-EQ design review*). restart and
reset_switch passed there, because that design already had the rules that
they test.

Figures
-------

From sign-off's bench check on the RTL at commit 2d7c9b8 (run with
``--only lock,design,bench,coverage,mutants,faults``), the same as at
commit a908717:

==========================  ========  ============
Figure                      Limit     Measured
==========================  ========  ============
``samples_per_cycle``       4         4.00
``eq_latency_cycles``       8         6 in every run and offset
``adapt_latency_cycles``    10        9
``load_latency_cycles``     4         3
==========================  ========  ============

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks at commit 2d7c9b8, in the same run:

=================================  ==========  ==========
Item                               Bar         Result
=================================  ==========  ==========
RTL lines                          90%         99.6%
RTL branches                       90%         99.5%
mutants over all modules           26 of 30    27 of 30
mutants in control logic           14 of 20    20 of 20
=================================  ==========  ==========

Three mutants of the default draw survive. Each takes away a reset, or opens
a clock gate, on a register whose value no output can show:

* ``eq_adapt``: the block error magnitude loses its reset. It is added to
  ``ERR_SUM`` only after adaptation has been on for a cycle, when it holds a
  fresh value.
* ``eq_adapt``: the error stage's clock gate is always open. This costs power
  only, since the hold-off that follows turning adaptation on outlasts the
  stage (R12 in *Hyades-EQ design review*).
* ``eq_viterbi``: one bit of the reset value of the output sample delay line is
  inverted. The line is flushed within eight cycles of the reset, long before
  a register port access can turn adaptation on.

No port-level test can see these, so they are listed here and not answered
with a test. The design is not changed for them. At commit a908717 a fourth
survivor of that draw, the staged ``mu_c`` without its reset, was listed; the
RTL change of R11 changed the draw, and that mutant was not drawn again.

Known gaps
----------

* The saturation of ``ERR_SUM`` is not reached. It needs at least 671,089
  cycles at the largest block error, far beyond the bench's time budget.
* The stop of updates from edge ``C+4`` to *L* of a register write cannot be
  seen at the ports. Every such edge falls in a set load, whose own rule
  already stops updates. This holds for a store write to the live index too.
* A mutant of another draw (``--seed 2``) that inverts the clock of the
  store's save-register gate survives, because it only moves a capture of the
  same values half a cycle earlier, which a zero-delay simulation cannot see.
* ``TAPS`` other than 9 is tested only on edited copies in the simulator
  (6, 7 and 8 pass), since sign-off builds the design at its default.
