.. ===========================================================================
.. 28_spare_trials.rst
.. First layouts of the partition with spare cells
.. ===========================================================================

=====================================================
Run 28: First Layouts of the Partition with Spare Cells
=====================================================

The spare groups were first placed on a 4 x 4 grid with three region groups
(19 groups), the spare flops as ordinary sinks of the register tree, and the
partition core widened by the spares' area. The partition routed clean, but
the tree's register spread at SS doubled, and the sign-off missed hold at
FF on two scan inputs::

    fail hold/func/FF: -0.005817 ns (at least 0), scan_in[0] to
         u_refine.metric_before[2]$_DFFE_PP_/SI; 2 of 9611 endpoints miss

The spread had doubled because the tree builder balanced 19 flops spread
over the whole core against the registers' clusters. The input budgets
count from a register near the mean arrival, so the registers furthest
from it lost their hold margin. The spare flops' clock pins are now taken
off while the tree is built and joined afterwards to the nearest leaf net
of the register tree.

The next layout passed timing but failed the sign-off's port buffer item
on ``rst_n``. Timing repair removes the reset port's buffer, because the
port is timed by a bound alone. Release 1.0 had passed only because repair
left a slew buffer on the net. The buffer is now held. A 4 x 5 grid then
took the partition's reach from 28.8 to 25.6 um, and that layout gave
SIGNOFF PASS at +28.0 ps setup and +9.0 ps hold.

===============================  ============  ============  ============  ============
Figure                           Release 1.1   4 x 4, flops  4 x 4, flops  4 x 5, held
                                               on the tree   joined after  reset buffer
===============================  ============  ============  ============  ============
Register spread at SS (flow)     13.4 ps       25.9 ps       10.8 ps       6.9 ps
Setup at SS (flow, routed)       +21.9 ps      +12.6 ps      +31.5 ps      +20.6 ps
Hold at FF (flow, routed)        +9.4 ps       +8.8 ps       +3.3 ps       +9.8 ps
Sign-off                         PASS          FAIL (hold)   FAIL (port)   PASS
===============================  ============  ============  ============  ============

The review of the plan then changed the mix and the limits (design review
rows SP-2 to SP-6), and the layouts of run 29 were built from there. The
trial layouts were not kept. The third column's sign-off ran while the
fourth layout was being built, so only its port buffer finding is taken.
