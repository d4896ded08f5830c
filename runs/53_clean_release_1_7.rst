.. ===========================================================================
.. 53_clean_release_1_7.rst
.. Release 1.7 from a clean checkout, both outlines
.. ===========================================================================

========================================================
Run 53: Release 1.7 from a Clean Checkout, Both Outlines
========================================================

A fresh clone of commit ``b5b3eaf``, with ``build/`` an empty folder and an
empty HOME, ran ``make signoff`` at 8 threads. It built every level of both
outlines from the sources, signed off the base with both grades'
configurations and outline B with its own, compared each with the record of
run 52, and ran both outlines' own scripts after all the levels. The whole
build took 116 minutes, with CI and run 52's release runs sharing the
machine, and ended::

    sign-off build: base outline passed, outline B passed

1. Layouts
==========

Every DEF and GDS came out the same as run 52's:

======================  ===============  ===============
Level                   ``final.def``    ``final.gds``
======================  ===============  ===============
``acq_subcarrier``      ``0fe8f69c…``    ``77d03e56…``
``furling_acq``         ``57e0670a…``    ``9960ba34…``
``acq_subcarrier``, B   ``3a5cdeb3…``    ``e5acfbe0…``
``furling_acq``, B      ``bac9cb22…``    ``113d8e87…``
======================  ===============  ===============

2. Sign-Off
===========

::

    SIGNOFF PASS acq_subcarrier_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acq_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS furling_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS acq_subcarrier_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup, hold, power and wire length of every configuration are run 52's to
the last digit of the reports.

3. Own Scripts
==============

Every own script passed for both outlines, with the floorplan check's 107
tests in each outline's run. The flat timing reports of both grades of the
base and of B, the skew and insertion (40.2 and 62.7 ps, 459.6 and 479.4 ps
at SS), the spare reach and the SLVT shares read the same as run 52's.

4. Hand-Off
===========

``make handoff`` in the same checkout then built both outlines' sets in 4
minutes, the base's 60 files and B's 48, with every check passing. Both
manifests are line for line run 52's, so every view carries the same
checksum. ``make handoff-faults`` was not run here; it passed 12 of 12 for
each outline in run 52.

5. Not Checked
==============

The SRAM paths and the testbench's latencies were not made again here.
