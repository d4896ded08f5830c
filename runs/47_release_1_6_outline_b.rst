.. ===========================================================================
.. 47_release_1_6_outline_b.rst
.. Release 1.6: outline B's release runs, B against the base, own checks
.. ===========================================================================

====================================================================
Run 47: Release 1.6, Outline B Against the Base, Own Checks, Power
====================================================================

Outline B's layouts are those of runs 45 and 46, built at 8 threads from the
sources of commit ``c5414e1``. Both configurations were run once with
``--record`` (runs 45 and 46) and then with ``--release``, each into a
folder of its own. The base's figures below are those of release 1.5's
layouts at the standard grade, from run 43's clean build, which run 44 shows
that B's scripts rebuild bit for bit. Figures that rest on the SRAMs'
typical-only views (power, IR drop) are estimates.

1. Release Runs
===============

::

    SIGNOFF PASS acq_subcarrier_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared every recorded figure with the record, so their
record check passed too.

2. B Against the Base by Mode and Corner
========================================

Worst slack from sign-off at 941.176 ps, in ps, base then B. B's layouts are
closed at this grade, the base's at 888.889 ps, so the base keeps the fast
grade's setup margin here.

=========  ======  ======  ====================  ==================
Level      Mode    Corner  Setup, base / B       Hold, base / B
=========  ======  ======  ====================  ==================
partition  func    SS      +69.1 / +26.0         +27.5 / +25.1
partition  func    TT      +178.2 / +162.3       +18.1 / +16.1
partition  func    FF      +232.1 / +222.0       +6.3 / +6.6
partition  shift   SS      +736.0 / +746.2       +27.5 / +25.1
partition  shift   FF      +819.6 / +824.9       +7.0 / +6.6
top        func    SS      +84.8 / +41.7         +33.9 / +33.0
top        func    TT      +251.4 / +232.6       +20.5 / +19.3
top        func    FF      +317.2 / +306.5       +11.2 / +10.2
top        bypass  SS      +84.8 / +41.7         +33.9 / +33.0
top        bypass  FF      +318.8 / +304.5       +11.2 / +10.2
top        shift   SS      +5,638.8 / +5,648.9   +33.9 / +33.0
top        shift   FF      +6,259.8 / +6,286.3   +11.2 / +4.4
=========  ======  ======  ====================  ==================

3. Flat Timing, Tap and Bypass
==============================

``make OUTLINE=b flat-timing``, both netlists with the sign-off parasitics,
at 941.176 ps, every mode and corner PASS:

=====================================  ==================  ==================
Figure                                 Base, standard      Outline B
                                       (run 42)
=====================================  ==================  ==================
Flat setup (SS), hold (FF)             +77.4, +8.9 ps      +25.3, +6.6 ps
North ports in func, from the tap      +83.7 ps setup SS   +49.1 ps setup SS
                                                           (``north sc7``)
South ports in func, from the tap      +27.3 ps hold FF    +19.2 ps hold FF
North ports in bypass, from the pin    +134.3, +90.0 ps    +108.7, +102.1 ps
South ports in bypass, from the pin    +154.7, +57.4 ps    +125.9, +60.5 ps
=====================================  ==================  ==================

Bypass rows give setup at SS and hold at FF. In func at SS the tap stands
19.4 ps (``north sc0``) to 44.0 ps (``north sc7``) after the lanes' port
registers; the configuration and report paths across both levels, which
row OB-2 of the design review is about, are inside the flat run's
"top into partitions" (+49.1 ps at SS) and "partitions to top" (+94.9 ps)
classes.

4. Other Own Checks
===================

=====================================  ==========================================================
Check                                  Outline B
=====================================  ==========================================================
Scan shift                             4 partition chains and 36 top chains shift through
SLVT share                             0.29% of the partition's cells, 0.28% of all (limit 28%)
Skew check                             51.9 ps at SS, insertion 460.3 ps (run 46)
Floorplan, partition (routed)          13 items pass: utilization 52.7%, die 11,680.9 um², two
                                       columns of two, channel 8.596 um, spare reach 34.2 um
                                       (limit 38), spine 26.9 um (limit 55)
Floorplan, top (routed)                16 items pass: die 113,196.0 um², height 119.880 um
                                       (limit 120), channels at most 8.15 um; aspect 7.88:1,
                                       reported as not met by outline B
Hand-off                               48 files and the manifest under ``build/b/handoff``,
                                       every check passing, and ``handoff-faults`` 12 of 12
=====================================  ==========================================================

5. Power
========

================================  ===============  ===============  ===========
Figure at 941.176 ps              Base (run 42)    Outline B        Difference
================================  ===============  ===============  ===========
Whole block                       429.19 mW        430.42 mW        +1.23 mW, +0.29%
One partition                     52.02 mW         52.19 mW         +0.17 mW
of which clock                    1.53 mW          1.62 mW          +0.09 mW
of which switching                6.60 mW          6.74 mW          +0.14 mW
Top level's own logic             8.03 mW          7.87 mW          −0.16 mW
================================  ===============  ===============  ===========

The difference is under 2%. The partitions account for it: their leaves
aim at 45 ps of slew (more clock buffers) and their wires are 7.6% longer
(157,014 um against 145,909 um), while the top's own clock power fell with
its lower insertion. B's configuration does not carry the base's power goal
of 430.36 mW at this grade, which it would miss by 0.06 mW; the goal was
set for the base outline's release 1.5 and B was asked for its power beside
the base's.
