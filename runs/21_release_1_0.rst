.. ===========================================================================
.. 21_release_1_0.rst
.. Release 1.0 from a clean checkout
.. ===========================================================================

=======================
Run 21: Release 1.0
=======================

1 Clean Build
=============

Release 1.0 is commit ``dd03cc5``. A clone of it with an empty build folder
ran ``make signoff`` and then ``make handoff``. The first such clone, at an
earlier commit, stopped at the top's clock tree stage::

    Error: cts.tcl, 410 build/acq_subcarrier/views/acq_subcarrier_slow.lib has no index for scalar

In one make call the top chose its partition views when make read its
settings, before the partition was routed, and took the placed abstract.
Flat timing likewise chose the top's placed database. ``make signoff`` now
runs the partition, the top and the own scripts in three make calls. The
floorplan check then failed on the forwarded clock pins, which it did not
know, and it now expects them above the channel on each partition's
spine-facing side.

The release clone's layouts came out bit for bit as those of runs 18 and 20
(the same DEF checksums at both levels, at the flow's 8 threads), so every
figure of those runs stands for the release.

2 Verdicts
==========

The verdicts of ``make signoff`` and of the release runs
(``signoff run --release``, in which the extra bench does not count and an
open item fails) are listed below.

=================  ====================  ======================================
Level              ``make signoff``      ``signoff run --release``
=================  ====================  ======================================
acq_subcarrier     SIGNOFF PASS          SIGNOFF PASS
furling_acq        SIGNOFF OPEN          SIGNOFF FAIL (mutants)
=================  ====================  ======================================

The top misses only its mutant score, 25 of 30 against 26 by the main bench
alone (83.3%, 85% needed), with 20 of 20 in control logic. Every own script
passed in the same ``make signoff``: scan shift through the 4 and 36 chains,
flat timing in func and bypass at SS and FF, the skew check at SS, TT and FF,
the floorplan checks of both levels, the four-state run in func and bypass,
the SLVT share, and each check's run on a bad input.

The release run of the top ended::

    FAIL  mutants      1 of 2 items passed, 608 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL furling_acq (not signed off): 29 passed; failed: mutants

``make handoff`` built and checked the views of its manifest (GDS, LEF,
Liberty by corner and, at the top, by mode, netlists with the flat one,
SPEF, SDC, the partition's budgets and the PLL's views) from the release
clone's layouts.
