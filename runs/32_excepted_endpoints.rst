.. ===========================================================================
.. 32_excepted_endpoints.rst
.. Trace of the top's excepted endpoints from release 1.1 to 1.2
.. ===========================================================================

=========================================================
Run 32: Excepted Endpoints of the Top, Release 1.1 to 1.2
=========================================================

The sign-off's exceptions check counted 1,248 excepted endpoints on release
1.1's top and 1,336 on release 1.2's, while the timed endpoints stayed at
26,737 (run 29). The check reads each mode's constraints with the path
exceptions held back, applies them one at a time and counts the distinct
endpoints that each one's ``-from``, ``-through`` and ``-to`` reach, at SS.
The figure is the sum over every exception and mode. The count was
reproduced exactly from the check's own scripts on both layouts, and the
endpoint lists of each exception were compared.

1. Cause
========

Only the four clock-pair exceptions of the register port's crossing change,
each by 11 endpoints, in func and in bypass (4 x 11 x 2 = 88). The shift
mode's count stays at 24.

======================================================================================  ==========  ==========
Exception (``furling_acq_operation.sdc``)                                               1.1         1.2
======================================================================================  ==========  ==========
``set_max_delay 4000 -ignore_clock_latency -from reg_clk -to core_clk``                 178         189
``set_max_delay 4000 -ignore_clock_latency -from core_clk -to reg_clk``                 39          50
``set_false_path -hold -from reg_clk -to core_clk``                                     178         189
``set_false_path -hold -from core_clk -to reg_clk``                                     39          50
======================================================================================  ==========  ==========

The functional endpoints of these exceptions are the same pins in both
releases (172 and 33). Every endpoint that came or went is a scan input
(``SI``). The 36 ``reg_clk`` flops of the register port share scan chain 32
with core flops, and the stitching orders a chain by position after
placement. On release 1.1 the 27 register-port flops of the spine lay in 6
runs of the chain, and the spine placed anew for release 1.2 scattered them
over 17 runs. Each run adds one scan link from each clock to the other,
and the scan flop's view checks setup and hold on ``SI`` even while
``scan_en`` holds it on ``D``, so each link is an endpoint of a clock-pair
exception in func and bypass.

2. Binding
==========

All 16 path exceptions and 13 case analyses of the top name only ports and
clocks, and the only wildcards are the ``scan_in`` and ``scan_out`` buses.
No instance, net or cell pin is named, and no spare, tie, repair buffer or
clock tree cell is an endpoint of any exception. The exceptions therefore
bind to objects that the layout does not create or rename. What the layout
chooses is which flops the clock pairs reach through the scan links, and
those links carry no functional path in func and bypass. No constraint
changes, in the ECO or in release 1.2.

The ECO adds one endpoint to the reg_clk to core_clk pair in func and
bypass, the held flag's register, whose next state reads ``reg_addr`` and
``reg_write`` through the read decode as ``read_data`` does. Release 1.3's
count is 1,340, as its sign-off gave.

3. Next Base-Layer Release
==========================

Two remedies were weighed for the next base-layer release. Keeping the
register-port flops in one run of their chain, or on a chain of their own,
in ``flow/top/scan_stitch.tcl`` would hold the count near 1,208 whatever
the placement and leave one or two links between the clock trees for shift
hold. That is an estimate, not built. Disabling the ``SI`` checks in func
and bypass (``set_disable_timing -from CLK -to SI`` on the scan flops) was
timed on release 1.2's layout: the count falls to 1,184, setup is unchanged
in every mode and corner, and func and bypass hold rise from +11.4 to
+18.4 ps at FF, because scan links set today's worst hold there. It was
not put through the sign-off's constraint checks. The stitching change is
listed for the next base-layer release. Release 1.2's worst hold, +8.8 ps
in shift at FF, also lies on one of the new links between the clock trees
(``reg_rdata[9]`` to ``u_report_stage0.stage_metric[4]/SI``), and release
1.2 has 33 such links against 11 in release 1.1.

4. Not Checked
==============

Only the top was traced. The partition's count of 8 was not examined.
