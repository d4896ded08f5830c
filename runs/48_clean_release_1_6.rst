.. ===========================================================================
.. 48_clean_release_1_6.rst
.. Release 1.6 from a clean checkout: both outlines, and CI
.. ===========================================================================

==================================================================
Run 48: Release 1.6 from a Clean Checkout, Both Outlines, and CI
==================================================================

A fresh clone of commit ``c5414e1``, with ``build/`` an empty folder and an
empty HOME, ran ``make signoff`` at 8 threads. It built every level of both
outlines from the sources, signed off the base with both grades'
configurations and outline B with its own, and ran each outline's own
scripts.

1. Layouts
==========

Every DEF and GDS came out the same as the working build's:

======================  ===============  ==================================
Level                   ``final.def``    Same as
======================  ===============  ==================================
``acq_subcarrier``      ``65f782f1…``    release 1.5 (runs 42 to 44)
``furling_acq``         ``477abb07…``    release 1.5 (runs 42 to 44)
``acq_subcarrier``, B   ``0ee52285…``    runs 45 and 47, GDS ``7bbd3c85…``
``furling_acq``, B      ``8f4633fa…``    runs 46 and 47
======================  ===============  ==================================

2. Sign-Off
===========

Each configuration compared its figures with the record::

    SIGNOFF PASS acq_subcarrier_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acq_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS furling_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS acq_subcarrier_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole build took 132 minutes.

3. Own Scripts
==============

The build ended ``sign-off build: base outline failed, outline B passed``.
Outline B's own scripts all passed: scan shift through every chain, flat
timing at the standard grade, the skew check, the floorplan checks of both
levels placed and routed, the four-state run, the SLVT shares and every
fault run, with the floorplan check's 84 tests.

The base's own scripts failed in one place only: 12 of the floorplan check's
84 tests, the six tests of outline B and the six runs without an outline,
which read B's placed layouts. ``c5414e1``'s ``make signoff`` ran the base's
own scripts before it built outline B, so those layouts did not exist yet.
Every other own script of the base passed in that run. Commit ``7182a44``
builds and signs off both outlines' levels before either's own scripts, and
has ``signoff-base`` and ``signoff-b`` place the other outline first. In the
same checkout, with both outlines built, ``make -k OUTLINE=base
own-checks`` then passed whole, the 84 tests included, in 5.7 minutes; its
``own-checks`` target is the same in both commits. A whole clean run of
``7182a44``'s ``make signoff`` was not made.

A second fresh clone of ``c5414e1`` ran ``make signoff-b`` alone beside it:
the same B layouts bit for bit and SIGNOFF PASS for both B configurations,
and its own scripts failed only the floorplan check's tests of the base, for
the same reason, the base not being built there.

4. CI
=====

``.ci/run`` on a fresh clone of commit ``d30282e`` with an empty HOME passed
all 23 steps in 20.5 minutes, while this sign-off build and a release run of
B shared the machine (its top-level bench and mutant step took 607 s). The
five new steps place B's partition with its equivalence proof and its
abstract (47 s), run B's partition's early sign-off (64 s), place B's top
(42 s), run its early sign-off (68 s) and check both B levels' floorplans
(7 s). ``d30282e`` differs from ``c5414e1`` in run records alone.

On the final commit of this release, ``8af4d54``, ``.ci/run`` on a fresh
clone with an empty HOME and the machine otherwise idle passed all 23 steps
in 13.5 minutes.
