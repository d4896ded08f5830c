.. ===========================================================================
.. 26_clean_release_1_1.rst
.. Clean make signoff and make handoff of release 1.1
.. ===========================================================================

==================================================
Run 26: Clean Sign-Off and Hand-Off of Release 1.1
==================================================

A clone of commit ``ef2341a`` with an empty build folder ran
``make signoff``, ``make handoff`` and ``make handoff-faults`` in turn, each
with exit code 0, in 44, 4 and 1 minutes at the flow's 8 threads.

=================  ====================  ======================================
Configuration      ``make signoff``      Layout
=================  ====================  ======================================
acq_subcarrier     SIGNOFF PASS          the DEF of runs 18 and 21 to 25
furling_acq        SIGNOFF OPEN          the DEF of runs 20 and 21 to 25
furling_acq_eco    SIGNOFF OPEN          the DEF of run 25
=================  ====================  ======================================

Both top-level configurations are open on the mutant score alone::

    SIGNOFF OPEN furling_acq (not signed off): 29 passed; open: mutants
    SIGNOFF OPEN furling_acq_eco (not signed off): 30 passed; open: mutants

The three DEFs equal those of run 25's build bit for bit, so release 1.0's
databases rebuild unchanged beside the ECO. The ECO's figures were within
the recorded ones (``record`` passed). Every own script passed on both
top-level layouts, and each check on a bad input failed as intended. The
hand-off built release 1.0's 40 files and release 1.1's, whose flat netlist
was proved equal to the ECO's top and the partition, and its comparison with
release 1.0's showed 11 of 38 files changed, none of them among those that
must stay as they were. CI (``.ci/run``) on a clean clone with an empty HOME
passed 17 steps and failed none, in 15 minutes.
