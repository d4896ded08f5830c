.. ===========================================================================
.. 19_top_forwarded_clocks.rst
.. Top level with the forwarded clocks, first sign-off
.. ===========================================================================

==========================================
Run 19: Top Level with Forwarded Clocks
==========================================

1 Change
========

In bypass the port registers are clocked one tree insertion after
``ref_clk``. The top now forwards the core clock to the neighbours: one clock
a lane, ``north_sc<k>_clk_out``, above the channel on partition k's
spine-facing side, and ``south_clk_out`` at the spine among the result pins.
Each passes the clock-gate wrapper, enabled in bypass once the core reset is
released. The tree stage hangs each north gate on its partition's drop and
pads it to 30 ps after that partition's latest register at the slow corner,
and hangs the south gate on the root and pads it to 35 ps before the mean of
the south port registers. In bypass the north inputs of lane k count from
``north_sc<k>_clk_out`` and the results from ``south_clk_out``, at the pins.
The top was built on the partition of run 18.

2 Sign-off
==========

The whole sign-off run gave::

    SIGNOFF FAIL furling_acq (not signed off): 24 passed; failed: bench, coverage, gatesim, sdc, record; open: mutants

Every layout and timing check passed, in the three modes at the three
corners: slack, clocks, electrical, grid, IR drop, routing, DRC and LVS.
Setup was +40.1 ps and hold +10.2 ps. The failures had three causes.

The constraint check read the functional port delays that were referenced to
the feedback tap against the mean register arrival, on both sides::

    fail input_delay/func: north_sc0_data[0], ... and 1037 more: [0.01011, 0.3861] ns against the mean clock arrival at SS (min at most 0, max at least 0.376)
    fail output_delay/func: south_deskew[0], ... and 241 more: [-0.01011, 0.4139] ns against the mean clock arrival at SS (min at most 0, max at least 0.424)

The tap stands 10 ps after the mean, so a delay of 0 ps from the tap is one
of 10 ps from the mean. A second run with the tap's delay given on the
binding side alone (input setup, output hold) read the same, and the
constraints as the command read them held a minimum of 0 ps from the tap
there too. The tap
delays therefore moved to a constraint file of their own, which only the
flat timing run reads, and the sign-off constraints keep the mean-arrival
budgets that the limits define.

The testbench run ``levels``, which goes from bypass through shift back to
func, saw one whole pulse on all nine forwarded clocks at the first core
edge after ``scan_mode`` fell with the core still in reset. The enable
synchronizer is a pair of scan flops with a synchronous reset, and it had
loaded ``pll_bypass`` during shift. The gate enable now also takes the
synchronized core reset, which is asserted as soon as ``scan_mode`` falls
with ``core_rst_n`` low, so no pulse passes. Coverage and the gate-level runs
failed with the same run.

The recorded count of excepted endpoints moved from 1,272 to 1,208, outside
the 2% band, because the new ports changed which endpoints the exceptions
reach. The figures were recorded again after the final run.

3 Own Checks
============

Flat timing across both levels passed in func and bypass at SS and FF, with
the worst forwarded-clock figures below. It failed as intended on a north
budget of 900 ps in bypass.

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
North clock latency from ``ref_clk``   519.7 to 554.2 ps   294.6 to 310.7 ps
South clock latency from ``ref_clk``   489.2 ps            269.7 ps
North setup, bypass, worst lane        +99.0 ps            +319.5 ps
North hold, bypass, worst lane         +176.9 ps           +81.5 ps
South setup, bypass                    +112.9 ps           +301.4 ps
South hold, bypass                     +134.7 ps           +65.4 ps
=====================================  ==================  ==================

The north clocks came out about 21 ps after the mean of their port registers
at SS and 5 ps at FF, and the south clock 47 ps before the mean of its
registers at SS. Both are within the 60 ps that the partition's budget
allows for the north clock, and the south clock being early costs setup
alone.
