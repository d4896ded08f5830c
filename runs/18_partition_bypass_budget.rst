.. ===========================================================================
.. 18_partition_bypass_budget.rst
.. Partition signed off with the input budget for bypass
.. ===========================================================================

==============================================
Run 18: Partition with the Bypass Input Budget
==============================================

1 Cause
=======

In bypass the demultiplexer now launches each lane on that lane's forwarded
clock, which the top builds after the partition's latest register. The
partition's setup budget for ``sc_*`` counted only from the feedback tap, so
it no longer covered bypass. It now counts from the later of the two
references: 376 ps at the top, 40 ps for the port buffer and the north
channel, and 60 ps, the lateness of the north clock (built 30 ps after the
latest register, which stands at most 30 ps after the mean). The budget rose
from 466 ps to 476 ps, and the partition was built again from synthesis and
signed off.

2 Routing
=========

The first build stopped at global routing, with two gcell edges over the
reserve at the corner of the trace SRAM's pin edge, both with real tracks
free::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    Error: route.tcl, 25 global route overflow: 2 tracks on 2 gcell edges

The top already routed such edges again with the reserve lowered by 0.05.
That step was moved to the shared routing procedures and the partition now
uses it for both of its global routes. The second build routed with no
overflow on real tracks and no router violation.

3 Results
=========

The figures of runs 16 and 18 are listed below (sign-off, extracted).

=====================================  ==================  ==================
Figure                                 Run 16 (466 ps)     Run 18 (476 ps)
=====================================  ==================  ==================
Verdict                                PASS                PASS
Setup slack, func, SS                  +33.4 ps            +28.8 ps
Hold slack, func, FF                   +8.4 ps             +9.0 ps
Utilization                            51.8%               51.8%
Placed cells                           28,876              29,026
Register clock latency, SS             176.4 ps            173.8 ps
Static IR drop                         0.82%               0.82%
Die                                    11,609 um²          11,609 um²
=====================================  ==================  ==================

The worst setup path is inside the partition, as before, so the wider input
budget did not bind. Paths through the SRAMs rest on their typical views with
a 10% derate, so their slacks are estimates.
