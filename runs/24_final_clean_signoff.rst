.. ===========================================================================
.. 24_final_clean_signoff.rst
.. Clean make signoff and make handoff at the last commit with scripts
.. ===========================================================================

========================================
Run 24: Clean Sign-Off after the Release
========================================

A clone of commit ``57b20e0``, the last commit that changes a script, with
an empty build folder, ran ``make signoff``, ``make handoff`` and
``make handoff-faults`` in turn, each with exit code 0, in 24 minutes
together at the flow's 8 threads.

=================  ====================  ======================================
Level              ``make signoff``      Layout
=================  ====================  ======================================
acq_subcarrier     SIGNOFF PASS          the DEF of runs 18, 21, 22 and 23
furling_acq        SIGNOFF OPEN          the DEF of runs 20, 21, 22 and 23
=================  ====================  ======================================

The top's sign-off is open on its mutant score alone, as in runs 20 and 21::

    OPEN  mutants      1 of 2 items passed, 528 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN furling_acq (not signed off): 29 passed; open: mutants

The figures in the top's report equal those of run 20 (setup +50.0 ps in
func at SS, hold +10.9 ps in func at FF, die 113,305 um², drop 1.50% at the
PLL's VSS). Every own script passed in the same run, and each check on a bad
input failed as intended. The hand-off built its 40 files, with the flat
netlist proved equal (run 22) and the five resolved modes read back to the
same slacks (run 23).
