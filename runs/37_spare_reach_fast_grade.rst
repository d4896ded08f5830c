.. ===========================================================================
.. 37_spare_reach_fast_grade.rst
.. Spare reach limits at 888.889 ps
.. ===========================================================================

=========================================
Run 37: Spare Reach Limits at 888.889 ps
=========================================

The spares of release 1.2 stay in both levels, and their reach limits were
derived again from the region slack of the fast grade's layouts (``make
region-slack``) with section 8.5's formula and the stage corrections that
run 33 measured, 10 ps added to a gate's intrinsic delay (the upper end of
the 4 to 10 ps) and 28 ps to the flop's.

1. Cause
========

On the layouts of run 36 the tenth percentile of the regions' setup slack
at SS was 91.8 ps in the partition and 227.2 ps in the spine::

    regions u_peak u_refine u_report
    endpoints 928  worst 26.6  p5 55.7  p10 91.8  p25 198.9  median 575.4 ps

Divided by 1.05, the partition's 87.4 ps let the binding mux kind (62.1 ps
with its select inverter, 72.1 ps corrected) reach only 8.8 um, against
24.5 um that its grid gives. A grid that close would need about 150 groups
where the partition has 23, and the core has no room for them.

2. Fix
======

The threshold swap gained a second pass on the paths that end in the spare
regions. It swaps their cells in batches, worst first, under the same 20 ps
hold guard, until the tenth percentile reaches 130 ps, after the clock tree
and again on the routed database. On the partition of run 36 the pass after
the clock tree raised the percentile from 89.4 to 135.1 ps in seven batches
of 297 cells, 214 of them to SLVT. The run also found a spine spare,
``spare_g11_mux0``, that legalization had moved 1.6 um west of the spine
into a channel (x = 393.876 um against the spine's 394.146 um), which the
floorplan check's test on the routed top showed. Spare groups now stand
2 um clear of their area's side edges.

3. Result
=========

On the new layouts the pass took 86 cells after the clock tree and 118 on
the routed partition, 24 held back and 9 reverted by the guard, and 125
cells (0.42%) are SLVT. The hold repair of the routing stage after the swap
added 408 hold buffers to the partition and 659 to the top, as the stage's
reports count them, and the top's swap after its clock tree took 15 cells
from +7.4 to +10.9 ps, none reverted in bypass. The tenth percentiles and
the limits are listed below.

=======================================  ==================  ==================
Figure                                   Partition           Spine
=======================================  ==================  ==================
Tenth percentile of the regions, SS      134.1 ps            216.6 ps
Budget, divided by 1.05                  127.7 ps            206.3 ps
Binding kind, corrected t0 and k         mux, 72.1 ps, 3.23  xor, 45.1 ps, 6.37
Reach allowed                            29.7 um             62.2 um
Limit                                    29 um (27 before)   62 um (69 before)
Routed reach, worst kind                 25.6 um (inv)       26.5 um (flop)
=======================================  ==================  ==================

The floorplan check passes on both routed levels with these limits. The
spare flop stays outside the budget as before: corrected, its stage alone
(98.8 ps) already uses most of the partition's budget, but a spare flop
starts a path of its own and draws on no slack of the regions.
