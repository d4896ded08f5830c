.. ===========================================================================
.. 39_clean_release_1_4.rst
.. Release 1.4 rebuilt from a clean checkout
.. ===========================================================================

=============================================
Run 39: Release 1.4 from a Clean Checkout
=============================================

A clean clone of commit ``5e4ea77``, with an empty build folder and an empty
``HOME``, ran ``make signoff`` at 8 threads in 73 minutes, beside other
runs on the machine. It built both levels from the sources, ran the four
sign-off configurations and then the own scripts::

    SIGNOFF PASS acq_subcarrier_1125: 29 passed
    SIGNOFF PASS acq_subcarrier: 29 passed
    SIGNOFF OPEN furling_acq_1125 (not signed off): 29 passed; open: mutants
    SIGNOFF OPEN furling_acq (not signed off): 29 passed; open: mutants

Every record check passed against the figures of run 38, and so did the
levels check of both tops. Both routed DEFs equal run 38's bit for bit
(``md5sum`` 25665f97... for the partition and b0fd7251... for the top). The
own scripts passed: scan shift through the 4 and 36 chains, flat timing at
both grades in func and bypass at SS and FF, the skew check (41.8 ps,
insertion 477.0 ps), the floorplan and spare items on the placed and routed
layouts, four-state simulation, the SLVT share (0.42% and 0.37%) and each
check's run on a bad input.

CI (``.ci/run``) on a clean clone of the last commit with an empty ``HOME``
passed its 14 steps in 9.3 minutes, while this build ran.

The hand-off was not rebuilt from this checkout. It was built from the same
layouts in run 38. The later commits change only documents and run
records.
