.. ===========================================================================
.. 20_top_forwarded_clocks_closed.rst
.. Top level with the forwarded clocks, re-closed
.. ===========================================================================

===============================================
Run 20: Top Level with Forwarded Clocks Closed
===============================================

1 Changes
=========

Run 19 failed on the functional port delays from the feedback tap, on a
forwarded clock pulse after shift and on its run record. The top was built
again from synthesis with the two fixes of its record: the clock gates also
take the synchronized core reset, and the sign-off constraints keep the
mean-arrival budgets while the tap's delays go to a file that flat timing
reads. The top's testbench gained checks of the forwarded clocks in every
run, the four-state run samples them, and both levels were built at the
flow's fixed count of 8 threads. The partition is that of run 18.

2 Sign-off
==========

::

    PASS  bench        17 of 17 items passed, 49 s
    PASS  slack        63 of 63 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  gatesim      24 of 24 items passed, 112 s
    OPEN  mutants      1 of 2 items passed, 470 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  sdc          31 of 31 items passed, 680 s
    PASS  drc          3 of 3 items passed, 933 s
    SIGNOFF OPEN furling_acq (not signed off): 28 passed; open: mutants

The figures were recorded in ``runs/signoff.csv`` by this run. The table
compares the three runs of the top (sign-off, extracted).

=====================================  ============  ============  ============
Figure                                 Run 17        Run 19        Run 20
=====================================  ============  ============  ============
Verdict                                OPEN          FAIL          OPEN
Setup slack, func, SS                  +58.8 ps      +40.1 ps      +50.0 ps
Setup slack, bypass, SS                ``-``         ``-``         +64.5 ps
Hold slack, worst mode, FF             +11.7 ps      +10.2 ps      +8.5 ps
Die                                    113,290 um²   113,305 um²   113,305 um²
Cells, all levels                      220,037       ``-``         220,048
Power, top                             473.2 mW      472.9 mW      473.1 mW
IR drop, VSS                           1.50%         1.50%         1.50%
Mutants caught, main bench             25 of 30      25 of 30      25 of 30
=====================================  ============  ============  ============

The worst hold is in shift at FF. The worst func and bypass hold is +10.9 ps
at FF. Power, the IR drop and the SRAM paths rest on typical-only SRAM views
and are estimates.

3 Mutants
=========

The two survivors of the new clock logic (a gate's clock stuck at 1, and
``pll_bypass`` inverted in the enable synchronizer's reset) are caught by the
forwarded-clock checks. The five earlier survivors were each tried with at
least three port sequences: odd gaps, lanes staggered by 1 to 7 cycles,
odd-length core resets in an open set and in a fit, register reads at odd
cycles, and degenerate frequency tables. None showed them. The reasoning,
which no proof confirms, is that the fit's fixed schedule holds
``staged_dispersion`` and ``det_bad`` the same number of cycles in every
fit, that ``set_present`` is read only after a close that reloads it, that
no product overflows ahead of the degenerate guard, which zeroes the only
infinite quotient, and that the fixed microcode overwrites the spare add's
result before it is read. The item stays open in ``signoff/pending``.

4 Own Checks
============

Flat timing across both levels passed in func and bypass at SS and FF. In
func the north and south ports were counted from the tap as well.

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
Worst setup, func (north sc7, tap)     +12.8 ps            +279.4 ps
Worst hold, func                       +30.4 ps            +8.9 ps
North clock latency from ``ref_clk``   555.7 to 582.1 ps   311.5 to 321.9 ps
South clock latency from ``ref_clk``   517.7 ps            286.0 ps
North setup, bypass, worst lane        +80.8 ps            +310.3 ps
North hold, bypass, worst lane         +174.5 ps           +80.4 ps
South setup, bypass                    +162.9 ps           +325.4 ps
South hold, bypass                     +104.6 ps           +47.5 ps
Skew, partitions, south ports, tap     46.6 ps             22.7 ps
Insertion from the PLL output          499.2 ps            286.7 ps
=====================================  ==================  ==================

The north clocks stand 19.8 to 23.1 ps after the mean of their port
registers at SS, short of the 30 ps that the tree stage aims at after the
latest register, since the branches were balanced on estimated wires. They
remain within the 60 ps of the partition's budget. The south clock stands
27.7 ps before the mean of its registers at SS. The four-state run found
every forwarded clock known after reset in func and bypass.
