.. ===========================================================================
.. 02_partition_signoff.rst
.. First routed partition and its whole sign-off run
.. ===========================================================================

===========================================
Run 02: First Routed Partition and Sign-Off
===========================================

1 Run
=====

The partition was taken from the clock tree of run 01 through global route,
repair, detailed route on M2 to M5 and fill, then streamed to GDS, and the
whole sign-off was run on it. The final DEF of this run is the one that
``make route`` rebuilds from the committed flow.

2 Routing
=========

Global routing ended without overflow after a few extra rounds. Its tightest
place lies just east of the register-file column, where the SRAM pins fan
out::

    [INFO GRT-9038] Overflow of the first routes: 830 tracks on 490 gcell edges, 47 edges short of tracks.
    [INFO GRT-9038] Overflow: 3 tracks on 2 gcell edges, 0 edges short of tracks.
    Total          1157722        252514           21.81%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (13.7, 73.0) (16.0, 75.2) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

Hold at the fast corner missed by 16.5 ps on the global routes, worst on a
scan input fed straight from the previous flop of its chain, and repair added
412 hold buffers. The detailed route converged from 1,981 markers to none in six
iterations. The first attempt stopped at fill, because the low-threshold rows
need fillers of their own implant (``DPL-0050 No fillers found for LVTN``), so
the filler list now holds both thresholds.

The guards of the stage were then tried on bad settings. With a layer
adjustment of 0.85 the router kept a route that overflowed the adjusted
capacity by 128,945 tracks and went on to detailed routing, because real
tracks were still free (``GRT-9010 ... all have free tracks``). The stage now
reads the congestion report, which the router writes only where edges
overflow, and stops on it::

    Error: route.tcl, 73 global route overflow: 91220 tracks on 20000 gcell edges, see build/acq_subcarrier/reports/congestion.rpt

A detailed route cut off after 2 s left 4 markers and stopped the stage as
intended. The rebuilt DEF equals the one signed off.

3 Results
=========

The slack of each step is listed below, worst over the slow and fast corners.

================================  ==========  =========  =========  ==========
Step                              Setup WNS   TNS        Hold WNS   Design area
================================  ==========  =========  =========  ==========
Placement, ideal clock            +20.9 ps    0          −68.9 ps   5,784 um²
Clock tree, after repair          +25.4 ps    0          +10.0 ps   5,924 um²
Global route, before repair       +19.5 ps    0          −16.5 ps   5,924 um²
Global route, after repair        +19.5 ps    0          +10.1 ps   5,962 um²
Routed, extracted                 +24.0 ps    0          +10.2 ps   5,962 um²
Sign-off, extracted               +31.2 ps    0          +9.8 ps    5,913 um²
================================  ==========  =========  =========  ==========

The flow's design area counts the tap cells, and the sign-off area leaves
them out. Both include the five SRAMs (1,639 um²).

The sign-off figures of the routed partition are listed below.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Setup slack, func, SS / TT / FF        +31.2 / +177.4 / +245.7 ps
Hold slack, func, SS / TT / FF         +32.1 / +17.5 / +9.8 ps
Setup slack, shift, SS                 +726.6 ps
Global route overflow                  0
Router violations, DRC markers         0, 0 (11,546 stock markers not judged)
Mean register clock arrival            171.5 ps SS, 126.5 ps TT, 102.2 ps FF
Register clock skew, port skew         10.8 ps, 5.2 ps
Clock slew at registers                25.8 ps
SRAM clock lead after routing          35 to 61 ps SS, 13 to 33 ps FF
Utilization                            50.1% (28,847 placed cells)
Die                                    89.478 x 134.460 um
Static IR drop                         0.82% (5.7 mV), limit 1%
Power on the workload                  56.9 mW, of which 37.0 mW in the SRAMs
=====================================  =========================================

Every check passed except ``record``, which needs a row for this partition in
``runs/signoff.csv`` from a run with ``--record``. The SRAM paths rest on the
typical-only SRAM views and are estimates, as are the SRAM power and the IR
drop that follows from it. DRC ran on 36 of the die's 126 windows.
