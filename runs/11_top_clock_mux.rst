.. ===========================================================================
.. 11_top_clock_mux.rst
.. Top placement with a merged clock selection
.. ===========================================================================

==========================================
Run 11: Top Placement and the Clock Mux
==========================================

1 Run
=====

The top level was synthesized with the partitions and the PLL as black boxes
and placed on the floorplan of the plan (strip 833.868 x 140.130 um, 5.95:1,
channels 8.1 um). The end-of-stage checks failed and the worst setup slack at
the slow corner was −2,487 ps.

2 Diagnosis
===========

The clock selection in ``spine_clock`` is two clock muxes in series (scan
over bypass over the PLL output). Synthesis merged both into one complex gate
with a hazard cover term, the product of two clock inputs. That term passes
``ref_clk`` whatever ``pll_bypass`` and ``scan_mode`` say, so case analysis
could not stop it. The timer then saw ``ref_clk`` and ``core_clk`` together on
3,682 register clock pins, and the unrelated paths between them set the slack.

3 Fix
=====

The ``clock_mux`` wrapper now instantiates an inverter and an AO22 kit cell,
so each selection stays a separate gate whose unselected leg is blocked by its
select. The testbenches pass unchanged.

4 Results
=========

The figures before and after the fix are listed below (slow corner for setup,
fast corner for hold, ideal clocks, 5% derates and uncertainty).

===============================  ================  ================
Figure                           Merged mux        Kit-cell wrapper
===============================  ================  ================
Setup WNS                        −2,487 ps         +57.4 ps
Setup TNS                        not recorded      0
Hold WNS (ideal clocks)          not recorded      +12.1 ps
Multi-clock register pins        3,682             0
End-of-stage checks              fail              pass
===============================  ================  ================

Hold with ideal clocks says little. The clock tree of the top had not been
built at this run.
