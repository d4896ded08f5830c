.. ===========================================================================
.. 16_partition_resize.rst
.. Partition core sized with the measured growth
.. ===========================================================================

==========================================
Run 16: Partition Sized by Measured Growth
==========================================

1 Run
=====

The plan sizes each partition core from its routed cell area at 52%
utilization, using the growth measured on the first routed run. Run 02 was
sized with the estimated growth of 25% and came out at 50.1%. It grew by 19%
(4,323 um² of routed cells against 3,642 um² synthesized). The floorplan now
takes the measured growth from the flow settings, and the partition was built
again from synthesis to GDS and signed off.

2 Results
=========

The figures of both runs are listed below (sign-off, extracted).

=====================================  ==================  ==================
Figure                                 Run 02 (1.25)       Run 16 (1.19)
=====================================  ==================  ==================
Core                                   88.9 x 133.9 um     87.2 x 131.8 um
Die                                    89.5 x 134.5 um     87.8 x 132.3 um
Utilization                            50.1%               51.8%
Placed cells                           28,847              28,876
Setup slack, func, SS                  +31.2 ps            +33.4 ps
Hold slack, func, FF                   +9.8 ps             +8.4 ps
Register clock latency, SS             171.5 ps            176.4 ps
Static IR drop                         0.82%               0.82%
Strip estimate                         833.9 x 140.1 um    824.0 x 137.3 um
=====================================  ==================  ==================

Every check passed but ``record``, whose die and core areas moved by more
than 2% from the recorded run. The figures were then recorded again.

3 Notes
=======

Hold at the fast corner lost 1.4 ps. The closing notes of the sign-off
command report flat timing 4 to 6 ps worse inside a block than alone, so the
top's flat timing run must confirm the margin.
