.. ===========================================================================
.. 38_release_1_4.rst
.. Release 1.4 sign-off at both grades, own checks, hand-off
.. ===========================================================================

==============================================================
Run 38: Release 1.4 Sign-Off at Both Grades, Checks, Hand-Off
==============================================================

Release 1.4's layouts are those of the last row of run 36's table, with the
spare regions swapped and the spares kept inside their areas (run 37). Both
levels were built at 8 threads with the fast grade's constraints, and the
same GDS of each level was signed off with all four configurations. Each
configuration was run once with ``--record``, and the fast grade's two with
``--release`` as well. The top's configurations name the partition's run of
their own grade, after a first fast top run had taken the standard
partition run's power (478.96 against 506.55 mW).

1. Sign-Off
===========

=============================  ==================================================  ==============
Configuration                  Verdict                                             Release run
=============================  ==================================================  ==============
``acq_subcarrier_1125``        SIGNOFF PASS, 28 passed                             SIGNOFF PASS
``acq_subcarrier``             SIGNOFF PASS, 28 passed                             not run
``furling_acq_1125``           SIGNOFF OPEN, 28 passed, open: mutants              SIGNOFF FAIL
``furling_acq``                SIGNOFF OPEN, 28 passed, open: mutants              not run
=============================  ==================================================  ==============

The figures of each run are listed below, by grade.

======================================  ==================  ==================
Figure                                  888.889 ps          941.176 ps
======================================  ==================  ==================
Partition setup SS, hold FF             +28.5, +7.2 ps      +80.8, +7.2 ps
Partition power, IR drop (estimates)    60.96 mW, 0.87%     57.51 mW, 0.82%
Top setup SS, hold FF, func and bypass  +47.9, +10.7 ps     +100.2, +10.7 ps
Top power, whole block (estimates)      506.5 mW            478.2 mW
Top IR VSS, VDD, VDD_PLL (estimates)    1.73, 0.57, 0.29%   1.68, 0.53, 0.28%
Timed and excepted endpoints, top       26,743 and 1,212    26,743 and 1,212
======================================  ==================  ==================

Setup and hold by mode and corner, from the sign-off reports of both grades,
are listed below beside release 1.2's top (run 33's table of run 29). The
partition's release 1.2 figures were kept only as the worst of each, +34.0
and +9.1 ps.

=========  ======  =====  ======  ===========  ==========  ==========
Level      Mode    Check  Corner  1.2 (ps)     1.4 fast    1.4 std
=========  ======  =====  ======  ===========  ==========  ==========
top        func    setup  SS      +66.0        +47.9       +100.2
top        func    setup  FF      +308.3       +270.2      +322.5
top        func    hold   SS      +34.6        +34.2       +34.2
top        func    hold   FF      +11.4        +10.7       +10.7
top        bypass  setup  SS      +66.0        +47.9       +100.2
top        bypass  setup  FF      +328.5       +232.7      +285.0
top        bypass  hold   SS      +34.6        +34.2       +34.2
top        bypass  hold   FF      +11.4        +10.7       +10.7
top        shift   setup  SS      +5632.7      +5655.1     +5655.1
top        shift   setup  FF      +6256.6      +6287.0     +6287.0
top        shift   hold   SS      +22.0        +34.2       +34.2
top        shift   hold   FF      +8.8         +10.7       +10.7
partition  func    setup  SS      ``-``        +28.5       +80.8
partition  func    setup  FF      ``-``        +186.7      +238.9
partition  func    hold   SS      ``-``        +30.9       +30.9
partition  func    hold   FF      ``-``        +7.2        +7.2
partition  shift   setup  SS      ``-``        +693.8      +746.1
partition  shift   setup  FF      ``-``        +772.9      +825.2
partition  shift   hold   SS      ``-``        +30.9       +30.9
partition  shift   hold   FF      ``-``        +7.2        +7.2
=========  ======  =====  ======  ===========  ==========  ==========

Against release 1.2 (run 29) at 941.176 ps the partition gains 46.8 ps of
setup and the top 34.2 ps, since both are now closed at 888.889 ps. Hold
falls by 1.9 ps in the partition and rises by 1.9 ps at the top, where the
worst hold in shift, which release 1.2 had on a scan link between the
register port's tree and the core's, rose from +8.8 to +10.7 ps, the same as
in func. Which path sets it now was not traced. The top's open item is release
1.0's mutant score, 25 of 30 against 26, with the same five survivors at
both grades::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF OPEN furling_acq_1125 (not signed off): 28 passed; open: mutants

The fast top's release run passed 29 checks and failed on the mutant score
alone, since a release takes no open item::

    SIGNOFF FAIL furling_acq_1125 (not signed off): 29 passed; failed: mutants

The PLL rail drops 0.29% at the fast grade and 0.28% at the standard one,
with the PLL's power scaled to 5.3 mW.

2. Own Checks
=============

``make own-checks`` passed on these layouts. Flat timing at both grades
prints every clock it reads, and the core family stands at the grade's
period in each run:

==================================  =================  =================
Flat timing                         888.889 ps         941.176 ps
==================================  =================  =================
Worst setup SS, hold FF             +29.0, +9.2 ps     +81.3, +9.2 ps
North ports from the tap, setup SS  +47.2 ps (sc0)     +99.5 ps
South ports from the tap, hold FF   +26.2 ps           +26.2 ps
North ports in bypass, SS and FF    +101.2, +97.3 ps   +153.5, +97.3 ps
South ports in bypass, SS and FF    +65.5, +60.4 ps    +117.8, +60.4 ps
==================================  =================  =================

The skew check gave 41.8 ps of skew and 477.0 ps of insertion at SS, below
release 1.2's 486 ps. Scan shift passed through the 4 and 36 chains, the
four-state run passed, and the floorplan and spare items passed on the
placed and routed layouts at both levels (utilization 52.8%, reach 25.4 and
26.5 um against 29 and 62 um). The SLVT share on the routed netlists is
0.42% of the partition's logic cells and 0.37% over all levels, and the
share check failed, as it must, on a copy with its cells renamed to SLVT.
The SRAM paths (``make sram-paths``, estimates on typical-only views) keep
+79.9 ps of read setup at the fast grade and +132.1 ps at the standard one,
and +14.1 ps of write hold at FF.

The worst 20 setup paths at SS (``make worst-paths``, router's extraction):

=========  ========  =================================================
Level      Setup     Classes
=========  ========  =================================================
Partition  +21.6 ps  correlator and metric 13, running sum 4, north
                     inputs 3
Top        +43.2 ps  fit datapath 13, north inputs 7
=========  ========  =================================================

3. Hand-Off
===========

``make handoff`` built 59 files and passed every check: the abstracts, the
six timing views of the top with 54 forwarded clock arcs, the flat netlist
proved equivalent to the two levels and matched connection by connection,
ten resolved constraint files (five modes at two grades) whose slacks equal
the project's constraints at every port at SS and FF, and the spare maps.
The manifest names the grade of every timing view.

4. What Was Not Run
===================

The standard grade's configurations were not run with ``--release``. No
fault simulation covers the held flag's register, now on chain 32. Flat
timing at the typical corner was not run.
