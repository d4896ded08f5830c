.. ===========================================================================
.. 41_power_recovery_trials.rst
.. Trial layouts of release 1.5's power recovery, both levels, fast grade
.. ===========================================================================

==========================================================
Run 41: Trial Layouts of the Power Recovery, Fast Grade
==========================================================

These layouts took release 1.5's measures one at a time and judged each on
the routed partition, at 888.889 ps, with the sign-off command's power and
slack checks (``--only power,slack``) and, for the top, its skew check, flat
timing and a whole sign-off run. Every layout was built at 8 threads from the
commits named; the trials that changed a single setting were built at 4 or 6
threads beside them and were not kept. The figures are estimates, since they
rest on the typical-only SRAM views.

1. Partition
============

=====  =================================================  ========  ==========  =========  =========  =========================
Step   Change                                             Power     Clock net.  Setup SS   Hold FF    Insertion, SS view
=====  =================================================  ========  ==========  =========  =========  =========================
1.4    release 1.4 (run 38)                               60.96 mW  2.81 mW     +28.5 ps   +7.2 ps    180.3 ps
a      clock gates, LVT tree                              55.52 mW  1.71 mW     +20.3 ps   +6.5 ps    194.5 ps
b      a, and operand holding in the metric               55.29 mW  1.78 mW     +27.3 ps   +2.9 ps    ``-``
c      b, and the whole tree on SLVT buffers              55.70 mW  2.00 mW     +9.4 ps    +10.2 ps   175.1 ps
d      b, and spare flops off the gates' feeding nets     55.30 mW  1.79 mW     +25.9 ps   +2.5 ps    207.5 ps
e      d, and the tree's upper levels on SLVT             ``-``     ``-``       ``-``      ``-``      route overflow
f      d, and leaves aimed at 55 ps of slew               55.14 mW  1.62 mW     +16.8 ps   +6.3 ps    185.1 ps
=====  =================================================  ========  ==========  =========  =========  =========================

Step a put the register clock gates of the metric, peak, refinement and
report into the RTL. The tree builder balanced the gated branches against
the rest, but the gates added a level: path depth 5 to 6 against 5, and the
partition's insertion at SS rose by 14 to 20 ps, which the top's insertion
would have carried over its 486 ps limit. Letting the tree builder copy the
gates (``-clone_clock_gates``) made 14 copies and left the latency at 193.6
to 202.9 ps, so it was not taken; giving the gates a faster cell changed
nothing, since the tree builder sizes them itself.

Step b held the metric's first-stage operands at zero while its gate is
closed: 0.23 mW. Step c built the tree of SLVT buffers, which took the
insertion back to 5 ps under release 1.4's but cost 0.41 mW of clock and
logic power, so the insertion was taken back at the top's trunk instead
(section 2). Step d found the spare flops hung 130 ps early: a net that feeds
a clock gate counted as a leaf of the tree. Step e swapped the 28 buffers
above the leaves to SLVT after the tree was built; its global route after
repair left 3 tracks of overflow on M5 beside the trace SRAM's clock tap, and
it was reverted. Step f aimed the leaves at 55 ps of slew at SS (43 ps at
typical, under sign-off's 60 ps), which built the tree from 118 buffers
instead of 157, took 0.16 mW off the clock network and 22 ps off the
insertion. Step f is release 1.5's partition.

Three more measures were tried on step d and not taken:

- The layout steps priced the power of the partition bench's continuous test
  through its ports (the router's power test, from a dump of the ports):
  55.21 mW, 0.09 mW less.
- Synthesis with a price on power and the same dump: 2.5% more area
  (5,361.8 um², which would have left the one-point utilization window) for
  55.30 mW.
- The router's power recovery on paths with slack resized no cell.

Synthesis estimated each measure's area before it was taken: 5,247.6 um² at
release 1.4, 5,230.8 um² with the gates (the ``advance`` multiplexers stay)
and 5,265.0 um² with operand holding, 0.3 points of utilization at most.

2. Top
======

===================================================  ============  ==========  =========  =========
Layout                                               Balanced to   Skew check  Insertion  Setup CTS
===================================================  ============  ==========  =========  =========
release 1.4 (run 38)                                 666.8 ps      41.8 ps     477.0 ps   ``-``
gate heads on the trunk points, partition a          681.0 ps      152.5 ps    506.1 ps   +17.6 ps
SLVT trunk, heads on the register taps, partition d  640.0 ps      ``-``       ``-``      −117.8 ps
SLVT trunk, heads on feeders, partition d            644.4 ps      56.0 ps     476.1 ps   +6.7 ps
===================================================  ============  ==========  =========  =========

Balanced to is the branch arrival at SS that the tree stage pads every branch
to. The spine and the transport got their clock gates in the RTL of step a.
With a head buffer of each gated group on its nearest trunk point, eleven
more loads on the trunk slowed the partitions' branches, which are the
latest, by about 15 ps. The skew check's spread came from the spare flops of
step d. A trunk of SLVT buffers took 41 ps off the balance target, but heads
on the register taps took the taps' delay buffers too, and the gated
branches ended 830 to 890 ps late. With one feeder buffer a trunk point for
the heads near it, every branch came within 620 to 643 ps at the clock tree
stage.

The top of the last row, on partition d, was signed off at the fast grade
and stopped before its DRC check. Every other check passed, its mutants
included: the new RTL's draw leaves 4 of 30 survivors (86.7%) and 1 of 20 in
control logic (95.0%), so the pending rows of the mutant score went. Its
whole-block power, from its table and the partition's run, was 455.73 mW,
0.16 mW under the fast goal, which step f's partition raised to the margin
of run 42. Flat timing gave the north ports +58.3 ps from the tap at SS and
the south ports +21.5 ps of hold from the tap at FF.
