.. ===========================================================================
.. runs.rst
.. Table of the implementation runs
.. ===========================================================================

=================
Furling-ACQ Runs
=================

1 Table
=======

Every run that decided something is listed below with a record of its own in
this folder. Setup is the worst slack at the slow corner and hold the worst at
either corner, both with 5% derates and the clock uncertainty. A dash means
that the run did not reach the stage that gives the figure.

===  ==============  ==================  ========  =====  ========  ========  =====  ============================
Run  Level           Stage reached       Setup     TNS    Hold      Overflow  DRC    Area
===  ==============  ==================  ========  =====  ========  ========  =====  ============================
10   acq_subcarrier  synthesis           ``-``     ``-``  ``-``     ``-``     ``-``  5,248 um² (8 bits)
01   acq_subcarrier  clock tree          +27.7 ps  0      +10.0 ps  ``-``     ``-``  5,925 um²
02   acq_subcarrier  sign-off, GDS       +31.2 ps  0      +9.8 ps   0         0      50.1% of 11,911 um²
12   acq_subcarrier  sign-off PASS       +31.2 ps  0      +9.8 ps   0         0      50.1% of 11,911 um²
16   acq_subcarrier  sign-off, resized   +33.4 ps  0      +8.4 ps   0         0      51.8% of 11,491 um²
11   furling_acq     placement           +57.4 ps  0      ``-``     ``-``     ``-``  die 116,850 um²
13   furling_acq     clock tree          +30.3 ps  0      +10.1 ps  ``-``     ``-``  99,822 um² cells and macros
14   furling_acq     routed, extracted   +42.4 ps  0      +11.5 ps  0         0      100,400 um² cells and macros
15   furling_acq     sign-off FAIL (ir)  +52.0 ps  0      +10.2 ps  0         0      die 116,895 um²
17   furling_acq     sign-off OPEN       +58.8 ps  0      +11.7 ps  0         0      die 113,290 um²
18   acq_subcarrier  sign-off PASS       +28.8 ps  0      +9.0 ps   0         0      51.8% of 11,491 um²
19   furling_acq     sign-off FAIL       +40.1 ps  0      +10.2 ps  0         0      die 113,305 um²
20   furling_acq     sign-off OPEN       +50.0 ps  0      +8.5 ps   0         0      die 113,305 um²
21   both levels     release 1.0         +28.8 ps  0      +8.5 ps   0         0      as runs 18 and 20
22   both levels     hand-off, flat      +28.8 ps  0      +8.5 ps   0         0      as runs 18 and 20
23   both levels     hand-off, SDC       +28.8 ps  0      +8.5 ps   0         0      as runs 18 and 20
24   both levels     clean sign-off      +28.8 ps  0      +8.5 ps   0         0      as runs 18 and 20
25   furling_acq     ECO, sign-off OPEN  +50.4 ps  0      +8.5 ps   0         0      die 113,305 um², 286 cells added
26   both levels     clean release 1.1   +28.8 ps  0      +8.5 ps   0         0      as runs 18 and 25
27   both levels     slack of regions    ``-``     ``-``  ``-``     ``-``     ``-``  release 1.1's layouts
28   acq_subcarrier  sign-off, spares    +28.0 ps  0      +9.0 ps   0         0      51.9% of 11,562 um²
29   both levels     release 1.2         +34.0 ps  0      +8.8 ps   0         0      die 11,681 and 113,931 um²
30   both levels     clean release 1.2   +34.0 ps  0      +8.8 ps   0         0      as run 29
31   furling_acq     ECO routing trials  ``-``     ``-``  ``-``     0         0      21 nets rerouted in the last
32   furling_acq     excepted endpoints  +66.0 ps  0      +8.8 ps   ``-``     ``-``  release 1.2's layout
33   furling_acq     ECO, sign-off OPEN  +66.0 ps  0      +8.8 ps   0         0      die 113,931 um², 0 cells added
34   both levels     clean release 1.3   +34.0 ps  0      +8.8 ps   0         0      as runs 29 and 33
35   acq_subcarrier  sign-off FAIL       −1.3 ps   −2.4   +1.9 ps   0         0      6,089 um² cells, fast synthesis
36   both levels     sign-off, 888.9 ps  +15.0 ps  0      +9.2 ps   0         0      52.4% of 11,562 um²
37   acq_subcarrier  routed, regions     +21.6 ps  0      +6.9 ps   0         0      52.8% of 11,562 um², 0.42% SLVT
38   both levels     release 1.4         +28.5 ps  0      +7.2 ps   0         0      die 11,681 and 113,931 um²
39   both levels     clean release 1.4   +28.5 ps  0      +7.2 ps   0         0      as run 38
40   both levels     power breakdown     ``-``     ``-``  ``-``     ``-``     ``-``  as run 38, 506.55 mW
41   both levels     trials, power       +25.9 ps  0      +2.5 ps   0         0      55.30 mW a partition, step d
42   both levels     release 1.5         +16.8 ps  0      +6.3 ps   0         0      52.5%, 454.59 mW
43   both levels     clean release 1.5   +16.8 ps  0      +6.3 ps   0         0      as run 42
44   both levels     base rebuilt        +16.8 ps  0      +6.3 ps   0         0      as run 42, DEFs bit for bit
45   partition, B    sign-off PASS       +26.0 ps  0      +6.6 ps   0         0      52.7% of 11,564 um², 52.19 mW
46   top level, B    sign-off PASS       +41.7 ps  0      +4.4 ps   0         0      die 113,196 um², 119.88 um high
47   both levels, B  release 1.6         +26.0 ps  0      +4.4 ps   0         0      430.42 mW at 941.176 ps
48   both outlines   clean release 1.6   +16.8 ps  0      +4.4 ps   0         0      as runs 42 and 47
49   top level       clock gate trace    +40.0 ps  0      +10.2 ps  ``-``     ``-``  as run 42, no layout change
50   both outlines   floorplan check     ``-``     ``-``  ``-``     ``-``     ``-``  as runs 42 and 46
51   both outlines   clean 1.6.1         +16.8 ps  0      +4.4 ps   0         0      as runs 42 and 47
52   both outlines   release 1.7         +10.5 ps  0      +5.4 ps   0         0      454.82 mW at 888.889 ps
53   both outlines   clean release 1.7   +10.5 ps  0      +5.4 ps   0         0      as run 52, DEFs bit for bit
===  ==============  ==================  ========  =====  ========  ========  =====  ============================

Run 11 first failed at −2,487 ps with a merged clock mux, and its record gives
both figures. Hold at placement is left out because the clocks were ideal. Run
15 lists three whole sign-off runs of the top, and the row gives the last.
Run 16 re-sized the partition with the growth measured in run 02, and the
top of runs 13 to 15 was built on the partition of run 02. Run 17 is the top
built on the partition of run 16, open only on its mutant score. Runs 18 to
20 add the forwarded clocks for bypass: run 18 re-signs the partition with
its wider input budget, run 19 is the first whole sign-off of the top with
the new clocks, and run 20 the top rebuilt with its fixes, open only on its
mutant score. Run 21 is release 1.0 from a clean checkout, whose layouts
repeat those of runs 18 and 20, and its row gives the worse level's figures.
Run 22 is the hand-off from a clean checkout after the release, with the
flat netlist proved equal to the two levels by an equivalence run; its
layouts again repeat those of runs 18 and 20. Run 23 adds the constraints
resolved on the routed layout to the hand-off, from a clean checkout with
the same layouts. Run 24 is ``make signoff`` and ``make handoff`` from a
clean checkout of the last commit that changes a script, with the same
layouts and verdicts as release 1.0. Run 25 is release 1.1, the functional
ECO that holds the last good results, made on the routed top of run 24's
build and open only on its mutant score, as release 1.0. Run 26 is
``make signoff`` and ``make handoff`` of release 1.1 from a clean checkout,
with the layouts of run 25. Run 27 measures the setup slack of the spare
regions on release 1.1's layouts, for the spare reach limits. Run 28 is the
first partition layouts with spare cells, and its row gives the last trial,
the first to pass. Run 29 is release 1.2 with revision 1.1's RTL and the
spares at both levels; its row gives the partition's setup and the top's
hold, the worse of each. Run 30 records its figures, runs the release
sign-off of both levels and rebuilds it from a clean checkout. Run 31 is the
routing trials of release 1.3's metal-only ECO, which hold its nets below
M6, and run 32 the trace of the top's excepted endpoints on release 1.2.
Run 33 is release 1.3, the ECO that adds the held flag from spine spares on
release 1.2's routed top, open only on its mutant score. Run 34 rebuilds
release 1.2 and the ECO from a clean checkout, with the same layouts. Runs
35 to 38 build release 1.4 at 888.889 ps: run 35 times release 1.2's
layouts at the new period and gives the first partition's failed sign-off
on its north inputs, run 36 closes both levels and gives the partition's
fast sign-off, run 37 the routed partition after the spare regions' swap,
in the routing stage's own figures, and run 38 the release at both grades,
whose row gives the fast grade's partition setup and hold, the worse of
each. Run 39 rebuilds release 1.4 from a clean checkout, with the same
layouts. Run 40 breaks release 1.4's power down by unit and kind at both
grades, before any change of release 1.5. Run 41 is the trial layouts of
release 1.5's power recovery at the fast grade, and its row gives the
partition of its signed-off top, step d. Run 42 is release 1.5 at both
grades, whose row gives the fast grade's partition setup and hold and the
whole block's power at that grade. Run 43 rebuilds release 1.5 from a clean
checkout, with the same layouts. Run 44 traces run 43's GDS
differences to time stamps and rebuilds the base's layouts with outline B's
scripts, bit for bit. Runs 45 to 47 are outline B at the standard grade: its
partition, its top level, and its release runs with B against the base, the
own checks and power. The setup and hold of B's rows are at 941.176 ps. Run 48 rebuilds both
outlines from a clean checkout, with the same layouts; its row gives the
worst setup of the base's fast grade and the worst hold of B. Run 49 traces
why the top's register clock gates keep the RVT cells of synthesis, on
copies of release 1.5's databases; its row gives the setup and hold of the
copied tree stage. Run 50 makes the floorplan
check read its die goals from the locked limits and its column plan from
the outline's settings, on the layouts of both outlines. Run 51 rebuilds release 1.6.1
from a clean checkout, with release 1.6's layouts, and compares its figures
with the README's; its row gives the worst setup of the base's fast grade
and the worst hold of B. Run 52 is release 1.7, new layouts of both levels
in both outlines with the read word's mend, the report budget of 345 ps and
the base partition's power test; its row gives the worst setup of the
base's fast grade, the worst hold of all six configurations (B's
partition) and the base's power at the fast grade. Run 53 rebuilds release
1.7 from a clean checkout, with the same layouts.
