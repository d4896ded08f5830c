.. ===========================================================================
.. 42_release_1_5.rst
.. Release 1.5 sign-off at both grades, power, own checks, hand-off
.. ===========================================================================

====================================================================
Run 42: Release 1.5 Sign-Off at Both Grades, Power, Checks, Hand-Off
====================================================================

Release 1.5's layouts are those of step f of run 41: the clock gates of the
partition and the spine, operand holding in the metric, the partition's tree
aimed at 55 ps of slew at its leaves, and the top's gated groups behind one
feeder a trunk point on an SLVT trunk. Both levels were built at 8 threads
from one commit with the fast grade's constraints, and the same GDS of each
level was signed off with all four configurations, each once with
``--record``. The standard partition's configuration took the north budgets
of its constraints (497 and −69 ps) after its first run, and was run again
with them. The figures are estimates where they rest on the typical-only
SRAM views: power, IR drop and the SRAM paths.

1. Sign-Off
===========

=============================  ==============================================  ==============
Configuration                  Verdict with ``--record``                       Release run
=============================  ==============================================  ==============
``acq_subcarrier_1125``        SIGNOFF PASS, 28 passed                         SIGNOFF PASS
``acq_subcarrier``             SIGNOFF PASS, 28 passed, with either budgets    SIGNOFF PASS
``furling_acq_1125``           SIGNOFF PASS, 29 passed, power goal met         SIGNOFF PASS
``furling_acq``                SIGNOFF PASS, 29 passed, power goal met         SIGNOFF PASS
=============================  ==============================================  ==============

The release runs compared every figure with the recorded ones, so their
record check passed too (29 and 30 passed). The verdict lines::

    SIGNOFF PASS acq_subcarrier_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acq_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS furling_acq_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS furling_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutants are drawn from the new RTL: 26 of 30 caught (86.7%, 2 more
proved equivalent) and 19 of 20 in control logic (95%, 4 more proved
equivalent), so the pending rows of the mutant score were removed. The
survivors are the fit sequencer's spare add, ``set_present``'s reset in the
capture, the multiplier's ``s3_inf`` stuck at 0 and ``best_weight[2]`` stuck
at 0 in the fit's reference scan, and in control logic the refinement gate's
early flag held on the window's last bit alone, which only opens the gate in
more cycles and changes no port.

======================================  ==================  ==================
Figure                                  888.889 ps          941.176 ps
======================================  ==================  ==================
Partition setup SS, hold FF             +16.8, +6.3 ps      +69.1, +6.3 ps
Partition power, IR drop (estimates)    55.14 mW, 0.87%     52.02 mW, 0.82%
Top setup SS, hold FF, func and bypass  +32.5, +11.2 ps     +84.8, +11.2 ps
Whole block power (estimates)           454.59 mW           429.19 mW
Goal                                    455.89 mW           430.36 mW
Top IR VSS, VDD, VDD_PLL (estimates)    1.73, 0.70, 0.29%   1.68, 0.66, 0.28%
Timed and excepted endpoints, top       26,776 and 1,212    26,776 and 1,212
======================================  ==================  ==================

Setup and hold by mode and corner, from the sign-off reports, are listed
below against release 1.4 (run 38).

=========  ======  =====  ======  ==========  ==========  ==========  ==========
Level      Mode    Check  Corner  1.4 fast    1.5 fast    1.4 std     1.5 std
=========  ======  =====  ======  ==========  ==========  ==========  ==========
top        func    setup  SS      +47.9       +32.5       +100.2      +84.8
top        func    setup  FF      +270.2      +264.9      +322.5      +317.2
top        func    hold   SS      +34.2       +33.9       +34.2       +33.9
top        func    hold   FF      +10.7       +11.2       +10.7       +11.2
top        bypass  setup  SS      +47.9       +32.5       +100.2      +84.8
top        bypass  setup  FF      +232.7      +266.5      +285.0      +318.8
top        bypass  hold   SS      +34.2       +33.9       +34.2       +33.9
top        bypass  hold   FF      +10.7       +11.2       +10.7       +11.2
top        shift   setup  SS      +5655.1     +5638.8     +5655.1     +5638.8
top        shift   setup  FF      +6287.0     +6259.8     +6287.0     +6259.8
top        shift   hold   SS      +34.2       +33.9       +34.2       +33.9
top        shift   hold   FF      +10.7       +11.2       +10.7       +11.2
partition  func    setup  SS      +28.5       +16.8       +80.8       +69.1
partition  func    setup  FF      +186.7      +179.8      +238.9      +232.1
partition  func    hold   SS      +30.9       +27.5       +30.9       +27.5
partition  func    hold   FF      +7.2        +6.3        +7.2        +6.3
partition  shift   setup  SS      +693.8      +683.7      +746.1      +736.0
partition  shift   setup  FF      +772.9      +767.3      +825.2      +819.6
partition  shift   hold   SS      +30.9       +27.5       +30.9       +27.5
partition  shift   hold   FF      +7.2        +7.0        +7.2        +7.0
=========  ======  =====  ======  ==========  ==========  ==========  ==========

The worst hold in shift at the top, which run 38 left untraced, is a data
path of the fit's multiplier at FF: ``u_spine.u_fit.u_fmul.s1_low_high[21]``
to ``s2_product[21]``, both on the fit gate's branch, with +11.2 ps, the
same path and slack as in func. Shift runs ``scan_clk`` through the same
tree, and the capture flop's leaf arrives 55 ps after the launch's, of which
51 ps are common to both and taken back as reconvergence pessimism. The
excerpt of the report::

    Startpoint: u_spine.u_fit.u_fmul.s1_low_high[21]$_DFF_P_ (scan_clk)
    Endpoint: u_spine.u_fit.u_fmul.s2_product[21]$_DFF_P_ (scan_clk)
      0.3427 ^ u_spine.u_fit.u_data_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
      0.3946 ^ u_spine.u_fit.u_fmul.s1_low_high[21]$_DFF_P_/CLK
      0.4264   data arrival time
      0.4492 ^ u_spine.u_fit.u_fmul.s2_product[21]$_DFF_P_/CLK
     -0.0511   clock reconvergence pessimism
      0.4152   data required time
      0.0112   slack (MET)

2. Power
========

The breakdown by unit and kind (``make power-breakdown``) at the fast grade,
one partition and the top's own cells, against release 1.4 (run 40):

=========================  ==================  ==================  ==================
Unit                       Clock, 1.4 / 1.5    Registers           Comb.
=========================  ==================  ==================  ==================
u_metric                   1.168 / 0.179       3.458 / 0.644       1.043 / 0.230
u_peak                     0.064 / 0.038       0.281 / 0.059       0.177 / 0.034
u_refine                   0.104 / 0.002       0.285 / 0.015       0.006 / 0.008
u_report                   0.031 / 0.001       0.074 / 0.002       0.000 / 0.000
u_correlator               0.796 / 0.740       2.705 / 2.727       4.793 / 4.607
u_running_sum              0.305 / 0.346       1.695 / 1.633       1.488 / 1.400
u_input                    0.152 / 0.137       0.661 / 0.663       0.881 / 0.920
u_delay_line               0.115 / 0.110       0.889 / 0.846       0.408 / 0.429
Partition, all units       2.806 / 1.623       10.082 / 6.624      8.901 / 7.724
u_spine.u_capture          0.826 / 0.126       1.214 / 0.058       0.009 / 0.009
u_spine.u_fit, all         0.965 / 0.149       2.084 / 0.246       0.092 / 0.087
u_spine.u_output, all      0.372 / 0.328       0.853 / 0.381       0.005 / 0.005
u_report_stage0 to 7       0.427 / 0.347       0.604 / 0.019       0.002 / 0.003
Top, own cells             2.982 / 1.642       5.057 / 1.006       0.525 / 0.528
=========================  ==================  ==================  ==================

All figures are in mW. At the standard grade the partition's clock network,
registers and combinational logic draw 2.645, 9.504 and 8.391 mW at release
1.4 and 1.530, 6.244 and 7.282 mW at release 1.5, and the top's own cells
2.808, 4.768 and 0.504 mW against 1.553, 0.949 and 0.499 mW. The partition's
logic fell from 21.79 to 15.97 mW at the fast grade and from 20.54 to 15.06
mW at the standard one, the top's own logic from 8.57 to 3.18 and from 8.06
to 3.00 mW. The whole block is 454.59 mW, 1.30 mW (0.3%) under the fast
goal, and 429.19 mW, 1.17 mW under the standard one. The output conversion
keeps most of its clock, because its south port registers stay on the
free-running clock, and so does the register port. The gates with their
registers and their share of clock edges in the workload
(``scripts/clock_gate_census.py`` with the power check's activity file):

=======================================  =========  ==================
Gate                                     Registers  Workload, fast
=======================================  =========  ==================
u_metric.u_data_gate                     1,752      17.37%
u_peak.u_data_gate                       163        17.17%
u_refine.u_data_gate                     200        1.37%
u_report.u_data_gate                     54         0.46%
u_report_stage<k>.u_data_gate            54 each    1.19%
u_spine.u_capture.u_data_gate            864        1.19%
u_spine.u_fit.u_data_gate                1,493      8.69%
u_spine.u_output.u_data_gate             381        8.64%
=======================================  =========  ==================

Each partition keeps 2,478 of its 4,647 registers on no gate (the input,
delay line, correlator, running sums, reset, spares and the pipeline bits),
and the top 558 of its 3,728.

Area and utilization by measure, the partition at synthesis (116.8 um² a
point of utilization) and routed:

=====================================  ============  ==========================
Measure                                Synthesis     Utilization change
=====================================  ============  ==========================
release 1.4                            5,247.6 um²   52.8% routed (run 38)
clock gates                            5,230.8 um²   −0.14 points at synthesis
operand holding                        5,265.0 um²   +0.29 points at synthesis
tree aimed at 55 ps of slew            ``-``         39 fewer clock buffers
release 1.5, routed                    ``-``         52.5% (50.6% placed)
=====================================  ============  ==========================

The top level's synthesis fell from 50,760.1 to 50,454.2 um², partitions
included.

3. Clock Trees, Tap and Bypass
==============================

The partition's tree has 118 buffers (157 before the slew aim, 221 at
release 1.4), path depth 5 to 6, and 185.1 ps of insertion in its SS view
against 180.3 ps at release 1.4. The skew check of the top at SS: skew over
the partition registers, the south port registers and the tap 41.3 ps
(41.8 ps at 1.4), insertion 468.7 ps (477.0 ps). The partitions' registers
lie 435.0 to 454.7 ps after the PLL output (u_sc0), the tap at 467.7 ps.

Flat timing with the tap as the port reference, func:

================================  =================  =================
Ports from the tap                888.889 ps         941.176 ps
================================  =================  =================
North, setup at SS, worst lane    +30.7 ps (u_sc0)   +83.7 ps (u_sc0)
South, hold at FF                 +27.0 ps           +27.3 ps
Worst flat setup, hold            +25.1, +8.9 ps     +77.4, +8.9 ps
================================  =================  =================

Bypass, from the pins against the forwarded clocks, setup at SS and hold at
FF: north +82.1 and +90.0 ps at 888.889 ps and +134.3 and +90.0 ps at
941.176 ps, south +101.8 and +57.4 ps and +154.7 and +57.4 ps. The north
clocks stand 19.8 to 23.3 ps after their partitions' register mean at SS and
3.1 to 5.3 ps at FF, the south clock 33.6 ps before its registers at SS and
25.5 ps at FF.

The north budgets were derived again (row PR-2): 5% of twice the top's part
of the branches, 468.7 − 185.1 = 283.6 ps, is 28.4 ps against the 31 ps that
they carry, so they stand.

4. Own Checks and Hand-Off
==========================

``make own-checks`` passed: scan shift through the 4 partition and 36 top
chains, flat timing at both grades, the skew check, the floorplan and spare
checks on the placed and routed layouts (spare reach 25.4 um of 29 and
26.6 um of 62, every spare input tied), the four-state run, the SLVT share
(0.62% of the partition's cells, 0.57% of all) and the checks' fault runs.
``make lockstep`` passed (202,267 cycles, every port), and ``make
clock-outputs`` passed on the RTL and the routed netlists. The SRAM paths
(``make sram-paths``): reads +83.6 and +135.8 ps of setup at SS, writes
+140.1 and +192.3 ps, hold +15.2 ps at FF. ``make handoff`` built 60 files,
with the partition budgets for each grade, and every resolved constraint
file gave the same slacks as the project's.

.. image:: ../doc/images/layout.png
   :width: 700
   :alt: Routed strip of release 1.5
