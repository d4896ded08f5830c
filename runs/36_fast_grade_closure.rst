.. ===========================================================================
.. 36_fast_grade_closure.rst
.. Closing both levels at 888.889 ps
.. ===========================================================================

===========================================
Run 36: Closing Both Levels at 888.889 ps
===========================================

After run 35 the partition met timing at the fast grade, but synthesized at
888.889 ps it came out 1.2% larger in cell area than release 1.2's netlist
(5,312 against 5,248 um² with the macros) and filled 53.0% of release 1.2's
core, at the upper end of the allowed 51 to 53%. Synthesis had moved 5,967
cells to LVT and upsized the rest, which is the plan's second step taken
before its first. Synthesis therefore keeps the standard grade's
constraints, the netlist is sized as release 1.2's (25,682 cells), and the
layout closes the gap at the fast grade, thresholds first.

1. Steps at the Partition
=========================

Each step was judged on the 20 worst setup paths at SS and on the routing
stage's figures, with the sign-off where one was run. Utilization comes from
the floorplan check on the routed DEF.

=================================================  ========  ========  ===========  =======================================
Step                                               Setup SS  Hold FF   Utilization  Classes of the 20 worst
=================================================  ========  ========  ===========  =======================================
Release 1.2's layout at 888.889 ps (run 35)        −24.4     ``-``     51.9%        correlator and metric 18, running sum 2
Fast synthesis, RVT repair buffers (run 35)        +1.6      +1.0      ``-``        north inputs 20
Fast synthesis, LVT repair buffers                 +12.1     +5.2      53.0%        north inputs 20
Standard synthesis, LVT repair buffers             +14.5     +9.3      52.4%        north inputs 17, correlator and metric 3
Regions swapped, spares inside their area (37)     +21.6     +6.9      52.8%        correlator and metric 13, running sum 4,
                                                                                    north inputs 3
=================================================  ========  ========  ===========  =======================================

Setup and hold of the first row are the router's extraction, the rest the
routing stage's own figures after the post-route swap. The swap stage ran
after the clock tree and after routing on every layout from the fourth row
on. Its target of 10 ps was met at both points before it swapped a cell, so
the level's own paths took no SLVT. Run 37 adds the pass on the spare
regions.

The sign-off of the fourth row's layout gave every check of both partition
configurations a pass except the record, which had no row for the fast
grade and release 1.2's figures for the standard one::

    figures: synth_cells=25682 die_area_um2=11681 power_mw=60.897
        period_ns=0.88889 setup_slack_ns=0.015003 hold_slack_ns=0.009189
    FAIL  record       13 of 15 items passed, 0 s
            fail setup_slack_ns: 0.067291, recorded as 0.033976 (within 0.0188)

2. Top Level
============

The top was synthesized with the standard grade's constraints as well, and
laid out at the fast grade on that partition. Its 36 register-port flops
now stand in one run at the head of scan chain 32 (design review row L-4).
The swap after the clock tree took 15 cells from +7.4 to +10.9 ps, the
routed top met +41.2 ps, and its 20 worst paths were north inputs into the
partitions (+41.2 to +49.5 ps) where release 1.2's were the fit datapath.
The sign-off of the fast grade gave::

    figures: synth_cells=14582 die_area_um2=1.1393e+05 power_mw=18.748
        period_ns=0.88889 setup_slack_ns=0.055363 hold_slack_ns=0.011086
        timed_endpoints=26743 exceptions=29 excepted_endpoints=1212
    SIGNOFF FAIL furling_acq_1125 (not signed off): 27 passed; failed:
        mutants, levels, record

The mutant score is the standard grade's open item, with the same five
survivors. The levels check wants a passing run of the partition's GDS,
which the record had kept from passing. The excepted endpoints fell from
release 1.2's 1,336 to 1,212, about the 1,208 that run 32 estimated.

3. Flat Timing and the Tap
==========================

Flat timing at 888.889 ps on these two layouts, from their sign-off
extractions, met +25.0 ps of setup at SS and +9.2 ps of hold at FF, both
inside a partition. Counted from the feedback tap, the north ports kept
+25.2 ps of setup at SS (sc0, whose port registers stand 46.3 ps before the
tap), against +6.4 ps on release 1.2's layouts, and the south ports +23.2 ps
of hold at FF. Insertion from the PLL output was 467.4 ps at SS and skew 50.7 ps,
so the insertion stays below release 1.2's 486 ps.
