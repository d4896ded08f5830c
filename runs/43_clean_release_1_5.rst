.. ===========================================================================
.. 43_clean_release_1_5.rst
.. Release 1.5 rebuilt from a clean checkout
.. ===========================================================================

====================================================
Run 43: Release 1.5 Rebuilt from a Clean Checkout
====================================================

A fresh clone at commit ``ccd83ff``, which builds the sources of release 1.5
(commit ``fe4282a``) with the figures of run 42 recorded, ran ``make signoff``
with an empty build folder at 8 threads. It took 74 minutes, while release
runs of run 42 shared the machine.

=============================  ==================================================
Configuration                  Verdict
=============================  ==================================================
``acq_subcarrier_1125``        SIGNOFF PASS, 29 passed, record compared
``acq_subcarrier``             SIGNOFF PASS, 29 passed, record compared
``furling_acq_1125``           SIGNOFF PASS, 30 passed, record compared
``furling_acq``                SIGNOFF PASS, 30 passed, record compared
=============================  ==================================================

Both routed DEFs are those of run 42 bit for bit (partition ``65f782f1``,
top ``477abb07``), so every figure of run 42 holds for this build. The own
scripts that ``make signoff`` runs after the sign-off passed: scan shift
through every chain of both levels, flat timing at both grades, the skew
check, the floorplan and spare checks, the four-state run and the SLVT
share, and each of their fault runs failed where it must. The GDS files
differ from run 42's byte for byte; the difference was not traced, and this
build's GDS passed the sign-off's LVS and DRC of all four configurations.

CI (``.ci/run``) on a fresh clone of commit ``69c1f4e`` with an empty HOME
passed all 18 steps in 10.2 minutes, the lockstep run, its four fault runs,
the forwarded clocks' testbench and its two fault runs included.
