.. ===========================================================================
.. 45_outline_b_partition.rst
.. Outline B's partition: floorplan, tree slew, budgets and sign-off
.. ===========================================================================

==============================================================
Run 45: Outline B's Partition, Floorplan, Tree Slew, Sign-Off
==============================================================

Outline B's partition was built from release 1.5's RTL with
``make OUTLINE=b`` at 8 threads and the standard grade's constraints, with
B's budgets of 401 ps (``cfg_*`` setup) and 376 ps (``rpt_*`` setup). Its
synthesis is release 1.5's netlist: 25,574 cells, 5,265.0 um², from the same
sources and constraints.

1. Floorplan
============

The core is fixed at 1,884 sites by 421 rows, 101.736 x 113.670 um, die
102.276 x 114.210 um (11,680.9 um²). The first floorplan of the plan was
taken: two columns of two register files against the west edge, each with
its delay line at the north end of the core and its product history at the
south end, pins east, and a channel of 8.596 um between the columns, sized
from the register file's 208 signal pins. The trace SRAM stands at the south
end of the east edge. Spare grid five by four.

=================================  ================================================
Figure                             First routed partition
=================================  ================================================
Placement                          setup +12.8 ps at SS, 51% (design area 5,853 um²)
Global route                       no overflow at a reserve of 0.2; 24.4% of the
                                   M2 to M5 resources; tightest area (20.5, 79.8) to
                                   (22.8, 82.1) um at 98%, the channel between the
                                   columns just south of the delay lines
Routed                             0 router violations, setup +21.9 ps at SS, hold
                                   +8.8 ps at FF (the flow's own extraction)
Utilization, routed                52.7% (floorplan check)
=================================  ================================================

The picture shows the outer column's wires running down the channel to the
rows between the delay lines and the product histories, and no congestion
elsewhere. No other arrangement was tried: the paths and the congestion map
gave no reason.

2. Tree Slew
============

The first routed partition failed sign-off's clock slew at TT: 65.452 ps
against 60 ps at 14 of 4,647 clock pins, all on one leaf. The leaf
``clkbuf_leaf_21_clk`` (BUFx12f, 61 registers of ``u_input`` along the north
edge, 43.6 fF) was estimated at 55.1 ps at SS by the tree builder and routed
to 74.9 ps at SS. TT runs at 0.875 of SS there, so 60 ps at TT allows
68.6 ps routed at SS, and with the 19.8 ps that the routes added, 48.8 ps
estimated. B's leaves therefore aim at 45 ps (``CTS_MAX_SLEW``): the tree
builder then gave a latency of 187.2 to 196.6 ps, skew 9.5 ps and 44.7 ps at
the worst register, and sign-off's clock slew passed.

The same first run failed sign-off's shift-mode port check: the shift
constraints also hold the configuration and report ports to their functional
budgets, and B's shift constraints had not read B's budgets. B's shift mode
now reads them too (``constraints/standard/acq_subcarrier_b_shift.sdc``).

3. Sign-Off
===========

The partition that the release takes, built with both fixes, was signed off
with ``--record`` (13 figures written to ``runs/signoff.csv``) and then with
``--release`` (run 47). The verdict line::

    SIGNOFF PASS acq_subcarrier_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ======================  ======================
Figure                      Outline B               Base at the same grade
                                                    (run 42)
==========================  ======================  ======================
Setup, worst, SS            +26.0 ps                +69.1 ps
Hold, worst, FF             +6.6 ps                 +6.3 ps
Power on the workload       52.19 mW                52.02 mW
Static IR drop              0.96%                   0.82%
Utilization, routed         52.66%                  52.5%
Clock skew, own registers   15.4 ps                 ``-``
Cell area                   4,395.2 um²             ``-``
Wire length                 157,014 um              ``-``
==========================  ======================  ======================

B's partition is closed at the standard grade, so its setup margin is that
grade's; the base was closed at the fast grade and keeps about 52 ps more at
the standard one. The IR drop of 0.96% is within the partition's 1% with
0.04 point to spare, and is listed as a weak point. The figures of power and
IR drop rest on the SRAMs' typical-only views and are estimates.
