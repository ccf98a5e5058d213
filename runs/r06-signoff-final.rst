r06: whole sign-off at the release commit
=========================================

``make signoff`` at commit 359a75c (flow on 8 threads, sign-off on 12), with
the review's three faults now planted by sign-off's ``faults`` check and the
figures compared with runs/signoff.csv by its ``record`` check. The layout's
inputs were unchanged since r05, so the flow rebuilt nothing and the figures
equal r05's. The run took 22 minutes.

Verdict lines that differ from r05::

    PASS  faults       3 of 3 items passed, 176 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hyades_eq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each fault failed the bench run that its review finding names:

=========================  =============================================  ==============
Fault                      Planted change                                 Failing run
=========================  =============================================  ==============
``update_sign``            equal sign bits select ``c + mu_c``            ``workload``
``bypass_without_live``    the same-index bypass acts with no set live    ``store``
``ack_cleared_by_reset``   a core reset clears an executed access's       ``resets``
                           acknowledge and read data
=========================  =============================================  ==============

The project's own checks passed as in r05: floorplan, clock, SLVT share
(11.6%), scan shift (8 of 8 chains), reset simulation and withdrawn shape.
