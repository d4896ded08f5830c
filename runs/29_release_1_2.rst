.. ===========================================================================
.. 29_release_1_2.rst
.. Release 1.2 layouts, sign-off, own checks and hand-off
.. ===========================================================================

=============================================================
Run 29: Release 1.2 Layouts, Sign-Off, Own Checks and Hand-Off
=============================================================

Release 1.2 was built from the sources with revision 1.1's RTL and the
spare cells of section 8.5 of the specification, after the review of the
spare plan (design review rows SP-1 to SP-9). Both levels were laid out at
8 threads with the locked limits, uncertainty, OCV and margins of release
1.0. The partition routed with no violation and gave SIGNOFF PASS::

    figures: synth_cells=25682 die_area_um2=11681 core_area_um2=11562
        cell_area_um2=4318.6 power_mw=56.94 setup_slack_ns=0.033976
        hold_slack_ns=0.009071
    SIGNOFF PASS acq_subcarrier: 29 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults

The top routed with no violation and passed every check except two::

    OPEN  mutants      1 of 2 items passed, 676 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 1336, recorded as 1248 (within 0.02)
    SIGNOFF FAIL furling_acq (not signed off): 28 passed; failed: record;
        open: mutants

The record compares the figures with release 1.0's, and the new layout
moves them. Setup, hold, area and power are within 2%, but 88 more
endpoints lie under an exception. Timed endpoints are the same, 26,737. The
cause of the 88 was not traced. The figures were recorded in run 30. The
mutant draw gave the same five survivors as releases 1.0 and 1.1, and none
falls on the hold logic.

The table below compares the figures with release 1.1.

======================================  ==================  ==================
Figure                                  Release 1.1         Release 1.2
======================================  ==================  ==================
Partition setup, hold (sign-off)        +28.8, +9.0 ps      +34.0, +9.1 ps
Partition die                           11,609 um²          11,681 um²
Partition utilization, routed           51.8%               51.9%
Top setup func, hold (sign-off)         +50.4, +8.5 ps      +66.0, +8.8 ps
Top die                                 113,305 um²         113,931 um²
Flat timing, setup and hold             +12.8, +8.9 ps      +33.9, +9.1 ps
North ports from the tap, setup SS      +12.8 ps            +58.7 ps
Skew and insertion at SS                46.6, 499.2 ps      45.9, 485.7 ps
North clocks after their registers, SS  about 20 ps         23.8 to 26.8 ps
IR drop VSS, VDD, VDD_PLL (estimates)   1.50, 0.69, 0.76%   1.68, 1.01, 0.28%
Spare cells, partition and spine        none                345 and 195
Spare reach, partition and spine        ``-``               25.8 and 26.4 um
======================================  ==================  ==================

The own checks passed (``make own-checks``): scan shift through the 4 and
36 chains, flat timing in func and bypass at SS and FF, the skew check at
SS, TT and FF, the floorplan and spare items on the placed and the routed
layouts, four-state simulation and the SLVT share, and each check's test on
a bad input failed as intended. The spare items on the routed layouts read::

    PASS  spare counts    23 groups: inv 46/46, buf 23/23, nand 23/23, ...
    PASS  spare reach     limit 27 um, sampled every 0.5 um: inv 25.7,
                          buf 25.8, nand 25.5, nor 25.5, aoi 25.0, oai 25.0,
                          mux 24.5, xor 24.4, xnor 24.4, flop 24.9
    PASS  spare tie fanout  92 tie cells drive 6 to 7 spare inputs each
    PASS  spare reach     limit 69 um, ... worst inv 26.4 at (439.9, 55.7)

The spare check failed as intended on a copy of the routed partition with
``spare_g05_xor0`` deleted (``xor 22/23; 1 missing``), and on a copy of a
run 28 trial layout with one group moved about 104 um south (flop reach
38.1 um). ``make handoff`` built
the views with both spare maps, proved the flat netlist equal to the two
levels, and read each resolved constraint file back with the same slacks.
CI on a clean clone passed 12 steps and failed none in 9.5 minutes.

``make region-slack`` on release 1.2's layouts gave the regions' slack below.
The tenth percentiles are lower than release 1.1's (run 27), so the reach
each kind allows falls, to 25.7 um for the mux kind in the partition and
56.9 um for the XOR kind at the top. Each kind's routed reach stays within
its own figure::

    regions u_peak u_refine u_report
    endpoints 928  worst 43.4  p5 73.3  p10 115.1  p25 236.6  median 618.5 ps
    regions u_spine.u_fit.u_sequencer u_spine.u_regs u_spine.u_output.south_
    endpoints 972  worst 115.9  p5 164.4  p10 189.9  p25 265.4  median 635.0 ps

Not checked: no fix was made with a spare, so the reach budget and the
spare flops' clocking are shown by the layout and the formula only. DRC ran
on the windows that the sign-off command samples.
