.. ===========================================================================
.. 14_top_routing.rst
.. First routed top, pin access, PLL lanes and the GDS merge
.. ===========================================================================

==============================================
Run 14: First Routed Top and Its GDS
==============================================

1 Run
=====

The top was taken from the clock tree of run 13 through global route, repair
on the global routes, detailed route on M2 to M7 and fill, then merged with
the kit's cell layouts and the routed partition's GDS. Over the partitions
their abstract blocks M1 to M5, so the top's wires cross them on M6 and M7
only. Four tries were needed before the router finished clean.

2 Failures and Fixes
====================

The first detailed route stopped before its first pass, because the router
found no access point on 1,144 partition pins, ``u_sc0/rpt_valid`` among
them, in both orientations. The partition's pins lie on its own tracks, but the slots put its origin at
0.270 um, off the top's M4 grid (pitch 0.048), and the mirrored copies' north
pins on M3 off the top's M3 grid (pitch 0.036). The floorplan now raises the
partitions to the M4 grid and moves each slot east by a few sites at most, so
that the M3 pin tracks of both orientations coincide with the top's. An
earlier try that aligned the slots to the M5 grid served only the unmirrored
copies, since the north pins are on M3.

The second try ended with 22 markers, all at the PLL pins. The lanes through
the halo's southern band left 0.06 um between the pin's M5 wire and the
obstruction, which the spacing rule of the wide obstruction does not allow,
so the router left M5 and shorted the blocked M6 and M7::

    Short  srcs: net:_04156_ obstruction:  bbox = (415.2960, 113.7200) - (415.3280, 117.7200) on Layer M7

Each lane is now 0.288 um wide, and the four PLL nets route on M5.

Global routing left one gcell edge one track over the reserved capacity,
first in the band under the PLL halo, through which every east-west net of
the spine's north end passes, and in later tries over a partition, where the
grid's via stacks leave M6 one or two tracks in a gcell. The router reported
real tracks free on every such edge. The stage now routes all nets again from
scratch after repair, and, where an edge is still over the reserve, once more
with the reserve lowered from 0.25 to 0.20. It stops if any edge is short of
real tracks. The detailed router then finished without a marker.

The first GDS placed the four mirrored partitions one block width west of
their places, since the DEF reader takes the block's abstract as an empty
foreign cell. The merge now places every copy of the block again from its DEF
corner and orientation and checks where it lands.

3 Results
=========

The figures of each step of the committed flow, worst over the slow and fast
corners in func, are listed below. It includes the register port's balance
and the shift-mode hold repair of run 15 and the seven-row power vias.

====================================  ==========  =========  =========  ===========
Step                                  Setup WNS   TNS        Hold WNS   Design area
====================================  ==========  =========  =========  ===========
Placement                             +64.8 ps    0          +10.6 ps   99,770 um²
Clock tree, after repair              +30.3 ps    0          +10.1 ps   99,822 um²
Shift hold repair (shift mode)        n/a         n/a        +20.0 ps   99,867 um²
Global route, before repair           +28.7 ps    0          +15.1 ps   99,867 um²
Global route, after repair            +45.7 ps    0          +11.2 ps   100,400 um²
Routed, extracted                     +42.4 ps    0          +11.5 ps   100,400 um²
====================================  ==========  =========  =========  ===========

The design area includes the eight partitions and the PLL (96,610 um²). The
routed top has no router marker, and the strip measures 834.192 x 140.130 um
(5.95:1). The layout picture shows the four mirrored pairs about the spine
and the PLL's black box at the north end of the spine.

4 Not Checked
=============

The last global route still leaves one gcell edge one track over the reserve,
with real tracks free, so the overflow figure is zero only on real tracks.
The trunk's layer is the router's choice.
