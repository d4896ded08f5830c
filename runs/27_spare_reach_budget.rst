.. ===========================================================================
.. 27_spare_reach_budget.rst
.. Setup slack of the spare regions on release 1.1
.. ===========================================================================

=================================================
Run 27: Setup Slack of the Spare Regions, Release 1.1
=================================================

The spare reach limits of release 1.2 rest on the setup slack of the
regions where a late fix is most likely. ``make region-slack`` read release
1.1's routed partition and top (the layouts of runs 18 and 25 as rebuilt in
run 26) with the flow's extraction at SS, the flow's constraints (28 ps setup
uncertainty, 5% OCV) and the regions named in the Makefile and the top's
settings. It reports the slack at every register data input whose instance
lies in a region::

    regions u_peak u_refine u_report
    endpoints 928  worst 52.3  p5 75.3  p10 118.9  p25 209.7  median 616.3 ps
    regions u_spine.u_fit.u_sequencer u_spine.u_regs u_spine.u_output.south_
    endpoints 972  worst 145.4  p5 202.8  p10 230.4  p25 261.7  median 646.1 ps

The tenth percentile, 118.9 ps and 230.4 ps, is the budget of the reach
derivation in section 8.5 of the specification. The worst endpoints of the
partition's regions lie in the refinement's and the peak's arithmetic, and
the review of the plan took the tenth percentile up (design review row
SP-1). These figures come from the flow's extraction, not the sign-off's, and
the same script was run on release 1.2's layouts in run 29.
