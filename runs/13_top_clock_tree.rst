.. ===========================================================================
.. 13_top_clock_tree.rst
.. Top-level clock trunk, feedback tap and branch balance
.. ===========================================================================

=============================================
Run 13: Top Clock Trunk and Branch Balance
=============================================

1 Run
=====

The top was placed again on the routed partition's views (+65.9 ps setup at
the slow corner, strip 834.516 x 140.130 um, 5.96:1) and given its clock
tree. The core clock leaves the scan selection mux, which is moved under the
PLL output, and enters a root buffer on the spine axis at the height of the
partition clock pins. From there a trunk runs west and east through one point
in the channel in front of each partition's clock pin. Each point has a trunk
buffer and a drop buffer to the partition pin. The 3,674 registers on the core
clock are grouped by the nearest trunk point, and each group gets a tap buffer
at its centre under which the tree builder builds a tree of its own. The
feedback branch starts at the root and ends in a buffer under the PLL's
``fb_clk`` pin, and the reference pin gets the same buffer at the same
distance.

Every branch is then padded with delay buffers at its head to the latest
branch at the slow corner. A partition branch counts its pin arrival plus the
partition's insertion from its view (``max_clock_tree_path``), a register
group its mean, and the feedback branch its pin.

2 Failures and Fixes
====================

The branches as built spread over 326 ps at the slow corner, from the
feedback pin to the outermost partition::

    as built: branches from 317.6 to 643.2 ps at the slow corner
      u_sc3          514.3 ps
      u_sc0          643.2 ps
      tap_root       394.5 ps
      feedback       317.6 ps

In the first try each round padded every branch to the latest one, counting
15 ps a pad. A pad took 24 to 26 ps, so the padded branches overshot, became
the latest, and the next round raised all others after them. After six rounds
the tree had grown by 800 ps and still spread over 63 ps::

    round 2: branches from 635.7 to 889.6 ps at the slow corner
    round 6: branches from 1301.4 to 1381.6 ps at the slow corner

The target is now fixed at the latest branch as built. Each round pads by
whole pad delays, measured on the round before, and rounds down, so that no
branch overshoots. One round brought the branches within 28 ps.

After routing, the flat timing of both levels showed the inner partitions
26 ps later than the outer ones and the feedback pin 23 ps later than the
mean partition register, a skew of 53.5 ps at the slow corner. The placement
estimate had priced the long trunk segments over the partitions higher than
their routes. The routing stage now measures the branches again on the global
routes and pads them once more before timing repair, which brought the skew
to 35.8 ps.

3 Results
=========

The tree's figures are listed below. Skew counts every register of the eight
partitions and the feedback pin, and insertion is counted from the PLL
output, both from ``make skew-top`` on the routed layout. The last column is
the committed flow, which also balances the register port's tree (run 15).

=====================================  ==========  ==========  ==========
Figure                                 Placement   Global      Committed
                                       balance     routes too  flow
=====================================  ==========  ==========  ==========
Skew, SS                               53.5 ps     35.8 ps     38.8 ps
Skew, TT                               n/a         27.5 ps     27.9 ps
Skew, FF                               n/a         24.5 ps     21.8 ps
Insertion from the PLL output, SS      462.4 ps    475.7 ps    466.0 ps
=====================================  ==========  ==========  ==========

The limits are 100 ps of skew and 600 ps of insertion at every corner. With a
limit of 30 ps the check fails as intended::

    Error: clock_skew.tcl, 127 clock skew check failed at slow: skew 35.8 ps over 30 ps

In the committed flow the tree holds 80 delay buffers (12 on the feedback
branch, 18 on partition branches, 45 on core register taps, 5 on the register
port's), 12 repeaters on ``scan_clk`` and ``reg_clk``, and 175 buffers that
the tree builder put under the register taps. The flat arrivals at the slow
corner are listed below, counted from the PLL output.

==========================  ==========  ==========  ==========
Group                       Min         Mean        Max
==========================  ==========  ==========  ==========
Top core registers (3,674)  431.9 ps    448.6 ps    457.1 ps
``u_sc0`` registers         427.3 ps    431.6 ps    435.9 ps
``u_sc3`` registers         454.9 ps    459.2 ps    463.5 ps
``u_sc4`` registers         457.4 ps    461.8 ps    466.0 ps
``u_sc7`` registers         434.8 ps    439.1 ps    443.4 ps
Feedback pin                455.3 ps    455.3 ps    455.3 ps
==========================  ==========  ==========  ==========

4 Not Checked
=============

Branches are balanced at the slow corner only. The inner partitions still
arrive about 28 ps after the outer ones, since the global routes price the
trunk segments over the partitions lower than extraction does. The trunk
segments are not held to M6 by a setting of their own, and the router chose
their layers. The partition insertion that the balance uses is the view's
latest register (``max_clock_tree_path``), about 4 ps after the mean.
