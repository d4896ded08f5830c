.. ===========================================================================
.. 17_top_ir.rst
.. Static IR drop of the top with pieced partition pins
.. ===========================================================================

==============================================
Run 17: Top IR Drop with Pieced Partition Pins
==============================================

1 Cause
=======

Run 15 failed the static IR drop of the top on both core rails::

    fail drop/VDD: 2.9889 % (at most 2), 20.9 mV at u_sc7 (789.96, 67.518)
    fail drop/VSS: 8.5539 % (at most 2), 59.9 mV at u_sc4 (497.256, 67.518)

The drop analysis gives a hardened block one node for each supply pin,
placed at the pin's average position, and joins that node to the centre of
every pin shape by a fixed resistance of 1 mOhm. The block's whole current
is drawn at these centres. The abstract had one shape for each M5 strap,
running the full height of the partition, so the current of each strap
entered at its middle. The current files of run 15 showed each ``VSS`` strap
carrying 2.4 mA from its middle in both directions to the nearest ``VSS``
via stacks, 5.1 and 5.4 um away::

    M5,497.2560,62.4480,M5,497.2560,67.5180,2.437e-03
    M5,497.2560,67.5180,M5,497.2560,72.9360,2.335e-03

On ``VDD`` an M8 strap crossed close to the middle, so each strap sent most
of its 4.8 mA through a single seven-row via stack. Inside the partition the
current enters the straps along their whole length, so neither figure
described the grid.

2 Fix
=====

The views stage of the partition now cuts every supply pin shape of its LEF
into pieces of 5.4 um, at multiples of 5.4 um from the partition's origin.
The top's M8 straps of both supplies lie 5.4 um apart, and with the
partitions on the south edge of the core their gaps fall on these cuts. Each
piece therefore holds exactly one M8 strap, and every via stack on a
partition has a pin centre under it. The layout and the GDS of the partition
do not change, only its abstract.

The power grid stage of the top now stops when an M8 strap crosses a cut
between two pieces, since such a strap would get two partial via stacks.
The routed top has 3,400 stacks on the partitions and none over a cut. With
``u_sc0`` moved north by 2.7 um in a copy of the floorplan, the stage
stopped::

    partition stacks: 3400, over a cut of a pin: 408
    Error: pdn.tcl, 177 408 M8 straps cross a cut between the pieces of a partition's supply pin

The partition and the top were built again by the committed flow. The
partition's layout came out as in run 16. The top was routed twice, once
before and once after the check was added, with the same result in both:
no router violation, setup +53.0 ps at the slow corner and hold +12.1 ps at
the fast corner.

3 Results
=========

The drop figures of the last whole run of run 15 and of this run are
listed below.

===============================  ====================  ====================
Figure                           Run 15                Run 17
===============================  ====================  ====================
``VDD``, worst                   2.99% (20.9 mV)       0.55% (3.83 mV)
``VSS``, worst                   8.55% (59.9 mV)       1.50% (10.5 mV)
``VDD_PLL``, worst               0.27% (1.86 mV)       0.76% (5.32 mV)
``VDD`` at the partition pins    20.9 mV               2.0 mV
``VSS`` at the partition pins    59.9 mV               2.1 mV
Partition's own drop             0.82%                 0.82%
===============================  ====================  ====================

The worst ``VSS`` drop now lies at the PLL, whose 5 mW leave through the
M8 straps of ``VSS`` over the PLL and their vias to the M9 mesh. The
``VDD_PLL`` drop rose because the strip is 13 um narrower than in run 15,
which moves the PLL against the M9 mesh, and one M9 strap of ``VDD_PLL``
now lies over its pins where there were two. Both stay within 2%. A partition cell sees at most 0.82% inside the partition and
0.30% at its pins, which is within the 3% of the core rail.

4 Whole Sign-Off
================

Both levels were then signed off in whole runs that recorded their figures.
The partition passed every check, and the top was open only on its pending
mutant score (25 of 30)::

    SIGNOFF PASS acq_subcarrier: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN furling_acq (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of the top's run are listed below.

===================================  ==================
Figure                               Run 17
===================================  ==================
Setup slack, worst mode, SS          +58.8 ps
Hold slack, worst mode and corner    +11.7 ps
Clock skew, top registers            55.8 ps
Router violations                    0
DRC markers judged                   0
Die                                  821.1 x 138.0 um
Utilization                          86.0%
Cells at both levels                 220,037
Power on the workload                473.2 mW
===================================  ==================

DRC ran on 233 of the die's 1,162 windows.

5 Own Checks
============

The project's own scripts were run on the routed layouts of this run with
``make own-checks``. Every one passed: flat timing of both levels in func
and bypass at SS and FF, the skew and insertion over every partition
register and the feedback tap, the shift simulation through all 36 chains of
the top and the 4 of the partition, the floorplan, scan and layer checks of
both levels, the four-state run and the SLVT share. The flat timing at the
slow corner in func gave::

    Flat timing, mode func, corner SS, top level routed

    Paths                       setup       hold
    inside partitions            33.4       32.0
    top into partitions          83.3       99.4
    partitions to top           116.6      286.5
    top level                    58.8       35.7
    all (worst slack)            33.4       32.0
    all (total negative)          0.0        0.0

Counted from the feedback tap instead of the mean register arrival, the port
slacks at the slow corner were::

                               late     slack from mean    slack from tap
    Ports                    on tap    setup       hold    setup     hold
    north sc0                 -19.1     89.9      123.0     65.5    147.5
    north sc1                 -17.7    107.9      110.4     83.5    134.9
    north sc2                 -26.6     99.8      120.4     75.3    144.8
    north sc3                 -14.1    115.7      101.0     91.3    125.4
    north sc4                 -13.1    116.9       99.4     92.5    123.8
    north sc5                 -25.8    100.9      119.2     76.5    143.6
    north sc6                 -13.9    111.9      106.3     87.5    130.7
    north sc7                 -36.8     83.3      132.0     58.9    156.5
    south                     -28.9    198.0       73.6    222.4     49.2

At the fast corner the worst hold slack was +9.1 ps, inside the partitions,
and the south outputs kept +13.0 ps of hold counted from the
tap, the smallest port margin. The skew script reported::

    slow: skew over partition registers and feedback 47.4 ps (limit 100), insertion 469.2 ps (limit 600)
    typical: skew over partition registers and feedback 30.7 ps (limit 100), insertion 342.7 ps (limit 600)
    fast: skew over partition registers and feedback 22.9 ps (limit 100), insertion 275.4 ps (limit 600)

6 Not Checked
=============

The drop figures rest on the partitions' own power, which counts their
typical-only SRAM models, and on the PLL's 5 mW, so they are estimates. The
analysis is static and takes the bumps as ideal and spread over every M9
strap.
