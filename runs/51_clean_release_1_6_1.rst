.. ===========================================================================
.. 51_clean_release_1_6_1.rst
.. Release 1.6.1 from a clean checkout, both outlines
.. ===========================================================================

==========================================================
Run 51: Release 1.6.1 from a Clean Checkout, Both Outlines
==========================================================

A fresh clone of commit ``8e7d47f``, with ``build/`` an empty folder and an
empty HOME, ran ``make signoff`` at 8 threads. It built every level of both
outlines from the sources, signed off the base with both grades'
configurations and outline B with its own, and ran both outlines' own
scripts after all the levels. The whole build took 120 minutes, with CI
running beside it for its first 16 minutes, and ended::

    sign-off build: base outline passed, outline B passed

1. Layouts
==========

Every DEF and GDS came out the same as release 1.6's (runs 47 and 48):

======================  ===============  ===============
Level                   ``final.def``    ``final.gds``
======================  ===============  ===============
``acq_subcarrier``      ``65f782f1…``    ``422b09eb…``
``furling_acq``         ``477abb07…``    ``0f344130…``
``acq_subcarrier``, B   ``0ee52285…``    ``7bbd3c85…``
``furling_acq``, B      ``8f4633fa…``    ``7cabe3b9…``
======================  ===============  ===============

2. Sign-Off
===========

Each configuration compared its figures with the record::

    SIGNOFF PASS acq_subcarrier_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acq_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS furling_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS acq_subcarrier_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3. Own Scripts
==============

Every own script passed for both outlines: scan shift through the 4
partition and 36 top chains, flat timing (both grades for the base, the
standard grade for B), the skew check, the floorplan checks of both levels
placed and routed with the die goals read from the locked limits, the
four-state run, the SLVT shares and every fault run, with the floorplan
check's 107 tests in each outline's run::

    PASS  die area                113,931.2 um2, die 825.768 x 137.970 um (limit 114,000 in signoff/furling_acq_1125.limits.toml and signoff/furling_acq.limits.toml)
    PASS  register file columns   2 columns of 2 fakeregfile_64x64 in FN against the west edge, ...
    107 passed in 246.17s (0:04:06)
    107 passed in 227.70s (0:03:47)

``make sram-paths`` was run on the same build afterwards and gave the
figures of the release notes (reads +83.6 and +135.8 ps, writes +140.1 and
+192.3 ps at SS, hold +15.2 ps at FF, estimates).

4. Figures Against the README
=============================

Every figure of the README's two targets tables and of the release notes'
further figures and SRAM paths was read from this build's reports (the
sign-off reports, the flat timing, skew and scan reports and the own
scripts' lines in make's output) and compared with the documents. Of 109
figures, 93 were the same, 13 are not made by this build and 3 differed.

The 13 not compared are the testbench's latencies (report to spine,
outputs after the last report and after a time-out, Run ``tb``), which no
report of ``make signoff`` prints, and the six SRAM path figures, which
``make sram-paths`` gave the same afterwards.

The three that differed are the base's flat timing figures at the fast
grade, listed below. Run 48's clean build of release 1.6 gave this run's
figures as well.

=====================================  ===============  ===============
Figure, base, 1,125 MHz                Run 42           Runs 48 and 51
=====================================  ===============  ===============
North ports from the tap, setup at SS  +30.7 ps         +31.4 ps
South ports from the tap, hold at FF   +27.0 ps         +27.3 ps
South ports in bypass, setup at SS     +101.8 ps        +102.4 ps
=====================================  ===============  ===============

The lines of this build's flat timing reports::

    north sc0                 -24.0     31.4    121.5        (flat/func_SS.txt)
    south                      -3.1    290.9     27.3        (flat/func_FF.txt)
    south                      484.5     -35.4    102.4    119.5    (flat/bypass_SS.txt)

The layouts and the flat timing script are the same as run 42's, and the
clean figures at the fast grade are those of the standard grade less the
52.3 ps between the periods (83.7 − 52.3 = 31.4, 154.7 − 52.3 = 102.4),
with the same south hold at both grades. Run 42's working build no longer
exists, so why its fast-grade port figures differed by 0.3 to 0.7 ps was
not traced. Run 43 stated that every figure of run 42 held for its build
because the DEFs were the same, without comparing these. A run of the same
script on the router's own parasitics instead of the sign-off's gave
+31.0 ps for the north ports, so that is not the cause either. The README
now gives the clean builds' figures.

5. Hand-Off
===========

``make handoff`` in the same checkout then built both outlines' sets in
281 seconds, the base's 60 files and B's 48, with every check passing.
Both manifests are line for line those of release 1.6's build, so every
view carries the same checksum. ``make handoff-faults`` was not run here.

6. Not Checked
==============

The testbench's latencies were not compared with a report, and the
hand-off checks' fault runs were not repeated in this checkout.
