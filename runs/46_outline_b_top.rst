.. ===========================================================================
.. 46_outline_b_top.rst
.. Outline B's top level: sizes, tree, scan control slew, drop map, sign-off
.. ===========================================================================

================================================================
Run 46: Outline B's Top Level, Sizes, Tree, Drop Map, Sign-Off
================================================================

Outline B's top was built with ``make OUTLINE=b`` at 8 threads and the
standard grade's constraints on the partition of run 45. Three tops were
built: the first on run 45's first partition (before its tree slew fix),
the second on the partition that the release takes, and a trial of the
balance's rounding. The release takes the second, with the scan control
slew stage added.

1. Sizes
========

=====================================  ==========================  ==========================  ==========================
Item                                   Base (release 1.5)          Plan of outline B           Built
=====================================  ==========================  ==========================  ==========================
Partition core                         87.75 x 131.76 um           101.74 x 113.67 um          101.736 x 113.670 um
Partition die                          88.29 x 132.3 um,           102.28 x 114.21 um,         102.276 x 114.210 um,
                                       11,681 um²                  11,681 um²                  11,680.9 um²
Spine                                  45.63 x 137.4 um            about 52.5 x 119.4 um       52.542 x 119.340 um
Channels (between, west, north)        8.1 to 8.2, 8.1, 5.1 um     the same                    8.1 to 8.15, 8.1, 5.13 um
Die                                    825.8 x 138.0 um,           about 944.6 x 120.0 um,     944.244 x 119.880 um,
                                       113,931 um², 5.99:1         about 113,350 um², 7.9:1    113,196.0 um², 7.88:1
=====================================  ==========================  ==========================  ==========================

The die meets both locked goals of B: 119.880 um high (at most 120.0) and
113,196 um² (at most 114,000). Its aspect of 7.88:1 does not meet the
requirements' 6:1 (design review row OB-1). The spine's width was derived
again from the first top: its own cells fill 2,032.9 um² placed and
2,373.2 um² routed inside the spine (1,887.8 and 2,268.4 um² in the base's
spine of release 1.5). At the specification's 50% with the PLL block
(728 um²), the routed area would need 45.9 um; the 52.542 um that keep the
base's area leave it at 36.7% placed and 42.8% routed (base 34.1% and
40.9%), so the width is kept. Placement gave setup +47.3 ps at SS with the
partitions' views, at 86% of the core counting the partitions and the PLL.

2. Routing
==========

Global routing of the released top had no overflow on real tracks and four
gcell edges over the reserve; its tightest areas are at the north end of the
spine, beside the PLL's halo (475.4, 117.4 to 477.7, 119.9 um) and at the
spine's fit sequencer (460.6, 91.2 um), as in the base. Detailed routing
left no violation. The router's own extraction gave setup +33.1 ps at SS and
hold +10.4 ps at FF.

3. Clock Tree
=============

From the flow's skew check on the extracted layout, counted from the PLL
output:

===============================================================  ==================  ==================  ==================
Figure                                                           SS                  TT                  FF
===============================================================  ==================  ==================  ==================
Skew over partition registers, south port registers and tap      51.9 ps             34.9 ps             38.4 ps
Insertion from the PLL output                                    460.3 ps            345.3 ps            284.6 ps
===============================================================  ==================  ==================  ==================

At SS the tap arrives at 465.5 ps, 5.2 ps after the latest register
(``u_sc3``, 460.3 ps). The partitions' register means run from 420.2 ps
(``u_sc7``) to 452.1 ps (``u_sc3``); ``u_sc7``'s earliest register stands
51.8 ps ahead of the tap, against the 50 ps of the clock plan. The north
clocks reach their port buffers 11.1 ps (``north_sc7_clk_out``, 439.5 ps)
and more after their partition's latest register, and ``south_clk_out``
43.4 ps before the mean of the south port registers (403.4 against
446.8 ps). Sign-off's own clock figures: skew 37.5 ps over the top's
registers, latency 688.9 ps from ``ref_clk``, worst clock slew 52.9 ps.

The insertion of 460.3 ps is below the base's 468.7 ps. B's partitions have
a shorter tree (175.6 ps mean at SS against the base's 178.2 ps), and the
longer trunk to P0 and P7 is taken up by the balance, which pads the other
branches less. The north budgets carry 31 ps of derates, which hold while
5% of twice the top's part of the branches stays within them:
0.1 x (I − 175.6) ≤ 31 gives B's own insertion line of 485 ps, and
0.1 x (460.3 − 175.6) = 28.5 ps, so the budgets stand.

**Trial: rounding of the balance.** The balance takes whole pad buffers in
its first rounds and stops when a round adds none, so a branch short by less
than one pad (25.8 ps here) is left: on the global routes ``u_sc4`` and
``u_sc7`` stood 24.9 and 24.0 ps short of the latest branch. A trial let the
last round, which rounds to the nearest pad, run after the whole-pad rounds.
It padded those branches and the tap's, and on the extracted layout raised
the insertion to 487.4 ps, over B's line of 485 ps, while ``u_sc7``'s and
``u_sc6``'s registers stayed about 50 ps ahead of the tap (50.8 ps; skew
50.9 ps): ``u_sc7``'s branch comes out about 20 ps faster extracted than on
the global routes, after the balance. The trial was not taken, and the
flow's balance is unchanged.

4. Scan Control Slew
====================

The second top's sign-off failed the slew check in every mode: 76 scan
enable pins of the fit and the capture at 332.3 ps against 320 ps at SS,
driven by two BUFx2 buffers (``rebuffer84``, ``rebuffer101``, 39 and 37
pins) that timing repair had put in the scan enable tree. The enable is held
by case analysis in every mode, so the flow's repair never timed those nets;
lifting the case analysis in the flow's timer showed the same 76 pins. A new
stage on the routed top lifts it, finds the pins over their limit at SS and
swaps the drivers, which must belong to the trees of ``scan_en`` and
``scan_mode``, to the next lower threshold of the same footprint::

    scan control tree: 326 buffers and inverters below scan_en and scan_mode
    scan control slew: 76 pins over their limit at the slow corner
    scan control slew round 1: rebuffer84 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
    scan control slew round 1: rebuffer101 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
    scan control slew: 2 drivers swapped, 0 pins over after extraction

On the base the stage found 0 pins over and wrote nothing (run 44).

5. Drop Map
===========

The static drop of sign-off, with ideal supplies at the M9 pin shapes of
the bumps (88 of VDD, 87 of VSS, 2 of VDD_PLL):

==========  ========================  =============  ==========================================
Rail        Outline B                 Base (run 42)  Worst node of B
==========  ========================  =============  ==========================================
VSS         1.45% (10.2 mV)           1.68%          the PLL's VSS pin, (477.1, 106.5) um
VDD         0.35% (2.42 mV)           0.66%          a trunk buffer at (618.5, 78.8) um
VDD_PLL     0.29% (2.04 mV)           0.28%          the PLL's supply pin, (473.1, 106.5) um
==========  ========================  =============  ==========================================

Read by 100 um bands of x on B's VSS map, every band holds its worst node at
0.29 to 0.43% except the one of the PLL (1.45%), and only one node of the
434,850 is over 1%: the PLL's VSS pin. The VSS drop is therefore the PLL's
own current at its pin, as in the base; B places the PLL lower against the
mesh, and the peak fell from 1.68 to 1.45%. Figures on the SRAMs'
typical-only views are estimates.

6. Sign-Off
===========

With ``--record`` (14 figures written to ``runs/signoff.csv``)::

    SIGNOFF PASS furling_acq_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +41.7 ps at SS in func and bypass, hold +10.2 ps at FF in func and
bypass and +4.4 ps at FF in shift. The worst shift hold runs from the
register port's read word (``u_spine.u_regs.read_data[23]``, on the tap of
``u_sc0``) to ``reg_rdata[23]``, which in shift is clocked by ``scan_clk``
through the register port's own mux: a crossing that only shift times on
one clock. The whole block draws 430.42 mW on the workload (section 7 of
run 47). The mutant draw at the top passes as at release 1.5.
