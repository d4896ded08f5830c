.. ===========================================================================
.. 40_power_breakdown.rst
.. Power of release 1.4 by unit and kind, and what gating can take
.. ===========================================================================

===============================================================
Run 40: Power Breakdown of Release 1.4 by Unit and Kind
===============================================================

Release 1.5 must take at least 10% off the whole block's power at each
grade. Its measures are ordered by a breakdown of release 1.4's power by
unit and kind, made here from the sign-off runs of run 38 on the layouts of
``c43fcf6``. Every figure in this record comes from run 38's power check
(workload test, mode func, corner TT), split by ``scripts/power_breakdown.py``.

1. Method
=========

The power check of each configuration writes a table of every instance's
internal, switching and leakage power. The script reads that table and the
level's routed netlist, and adds each instance to one unit and one kind.
``make power-breakdown`` runs it on every configuration whose sign-off run
has a power table, the partitions first, and writes an RST and a CSV table
of each to ``build/power/``. For this run both folders were pointed at the
build of release 1.4's checkout, here ``$R14``::

    make power-breakdown POWER_SIGNOFF_DIR=$R14/build/signoff POWER_LAYOUT_DIR=$R14/build

The units are the module instances of the level's RTL. The SRAM, clock gate,
clock mux and synchronizer wrappers count with the unit that instantiates
them, and the spare cells form a unit of their own. Flops keep their
hierarchical names in the flat netlist, so they take their unit from the
name. Every other cell is attributed by fan-out. The walk goes forward from
its outputs through combinational cells, and through clock gates entered at
their clock pin, to the registers, macros and clock gates that it reaches,
and the cell goes to the unit that owns the most of them. A tie goes to the
tied unit whose endpoints lie fewest cells away, then to the unit named first
in the RTL. A cell that reaches output ports alone goes to ``(ports)``.

The kinds follow the views. Macros are the LEF's blocks (SRAMs, PLL and, at
the top, the partitions). Registers are the Liberty's flops and latches. The
clock network is every clock gate, every cell in the fan-in of a clock pin,
and the buffers and inverters that carry clock nets on to ports and macros.
The rest is combinational logic. The unshared clock is the part of a unit's
clock network whose every sink lies in that unit.

The script fails on a line of the table that it cannot parse, on an instance
that is in one of the table and the netlist but not in the other, and when
its table, with the configuration's macro allowances and, at the top, the
partitions, misses the sign-off figure by more than 0.1%. It was seen to fail
on three bad inputs of the fast partition::

    head -c 6000000 instances.tsv (cut inside a line)
    FAIL  build/power/bad/truncated.tsv:118910: 2 fields where 6 are expected
    head -n 100000 instances.tsv (cut at a line end)
    FAIL  99217 instances missing from the power table, such as FILLER_379_688, ...
    the standard grade's report.json beside the fast table
    FAIL  power table, allowances 60.960 mW against 57.512 mW

On the real inputs every check passed at both levels and grades, and each
level took 4 to 8 s (22 s for the four)::

    PASS  table 49.830 mW against 49.830 mW
    PASS  power table, allowances 60.960 mW against 60.960 mW
    PASS  whole block 506.550 mW against 506.550 mW
    PASS  whole block 478.175 mW against 478.175 mW

The kind totals of the partition equal the power check's own split (clock
2.806, sequential 10.082, combinational 8.901 mW at the fast grade), and
those of the top match it to 0.01 mW.

2. Partition
============

The partition's power by unit at 888.889 ps (run 38, ``acq_subcarrier_1125``)
is listed below. The five SRAMs' Liberty power is the macro column.

=================  ==========  =============  ==============  ==========  ===========  ==========  =========  ===========
Unit               Clock (mW)  Unshared (mW)  Registers (mW)  Comb. (mW)  Macros (mW)  Total (mW)  Registers  Clock sinks
=================  ==========  =============  ==============  ==========  ===========  ==========  =========  ===========
u_reset                 0.000          0.000           0.003       0.000        0.000       0.003          2            2
u_input                 0.152          0.042           0.661       0.881        0.000       1.694        304          304
u_delay_line            0.115          0.071           0.889       0.408       12.473      13.884        267          271
u_correlator            0.796          0.109           2.705       4.793        0.000       8.294      1,170        1,170
u_product_history       0.070          0.070           0.000       0.086       12.411      12.567          0            4
u_running_sum           0.305          0.065           1.695       1.488        0.000       3.488        683          683
u_metric                1.168          0.254           3.458       1.043        0.000       5.670      1,767        1,767
u_peak                  0.064          0.021           0.281       0.177        3.158       3.680        167          168
u_refine                0.104          0.011           0.285       0.006        0.000       0.395        206          206
u_report                0.031          0.000           0.074       0.000        0.000       0.106         55           55
(ports)                 0.000          0.000           0.000       0.019        0.000       0.019          0            0
(spares)                0.000          0.000           0.031       0.000        0.000       0.031         23           23
-----------------  ----------  -------------  --------------  ----------  -----------  ----------  ---------  -----------
Total                   2.806          0.642          10.082       8.901       28.042      49.830      4,644        4,653
=================  ==========  =============  ==============  ==========  ===========  ==========  =========  ===========

The same at 941.176 ps (run 38, ``acq_subcarrier``) is listed below. The
register and clock sink counts are those of the table above.

=================  ==========  =============  ==============  ==========  ===========  ==========
Unit               Clock (mW)  Unshared (mW)  Registers (mW)  Comb. (mW)  Macros (mW)  Total (mW)
=================  ==========  =============  ==============  ==========  ===========  ==========
u_reset                 0.000          0.000           0.003       0.000        0.000       0.003
u_input                 0.144          0.040           0.623       0.831        0.000       1.597
u_delay_line            0.108          0.067           0.838       0.384       11.772      13.103
u_correlator            0.750          0.103           2.550       4.519        0.000       7.819
u_product_history       0.066          0.066           0.000       0.081       11.715      11.862
u_running_sum           0.287          0.061           1.598       1.403        0.000       3.288
u_metric                1.101          0.239           3.260       0.983        0.000       5.345
u_peak                  0.060          0.020           0.265       0.167        2.985       3.477
u_refine                0.098          0.010           0.269       0.006        0.000       0.373
u_report                0.029          0.000           0.070       0.000        0.000       0.100
(ports)                 0.000          0.000           0.000       0.018        0.000       0.018
(spares)                0.000          0.000           0.030       0.000        0.000       0.030
-----------------  ----------  -------------  --------------  ----------  -----------  ----------
Total                   2.645          0.605           9.504       8.391       26.472      47.012
=================  ==========  =============  ==============  ==========  ===========  ==========

With the macro allowances (11.13 and 10.5 mW) the partition comes to the
sign-off figures of 60.96 and 57.51 mW, of which 21.79 and 20.54 mW are
logic. The correlator, the metric pipeline and the running sums hold four
fifths of the logic. Half of the metric's registers (920 of 1,767,
``stage1_re`` to ``stage5_im``) only carry P along the pipeline to the peak
tracker. A register whose data never changes still draws about 1.36 µW at
888.889 ps through its clock pin, which is what the peak registers of
``u_peak`` and the spine's capture sets show. The ``(ports)`` row is the 671
buffers, hold and port buffers for the most part, between the report and
scan registers and their ports.

3. Top Level and Whole Block
============================

The whole block at 888.889 ps (run 38, ``furling_acq_1125``) is listed below:
the top's own units, eight copies of the partition's units and the macro
allowances of both levels (8 x 11.13 mW of SRAMs and 5.3 mW of PLL). The
rows ``u_sc0 to u_sc7`` are top-level cells at the partitions' pins, the
north input buffers and the clock drops. The PLL's macro figure is the 5 mW
that its Liberty states, beside its allowance.

==================================  ==========  =============  ==============  ==========  ===========  ==========  =========  ===========
Unit                                Clock (mW)  Unshared (mW)  Registers (mW)  Comb. (mW)  Macros (mW)  Total (mW)  Registers  Clock sinks
==================================  ==========  =============  ==============  ==========  ===========  ==========  =========  ===========
u_pll                                    0.050          0.050           0.000       0.000        5.001       5.051          0            2
u_spine.u_clock                          0.010          0.010           0.006       0.000        0.000       0.016          6            6
u_spine.u_capture                        0.826          0.101           1.214       0.009        0.000       2.049        894          894
u_spine.u_fit                            0.532          0.040           0.979       0.023        0.000       1.535        725          725
u_spine.u_fit.u_sequencer                0.000          0.000           0.027       0.000        0.000       0.027         16           16
u_spine.u_fit.u_itof                     0.031          0.000           0.076       0.005        0.000       0.111         55           55
u_spine.u_fit.u_fmul                     0.180          0.082           0.382       0.036        0.000       0.599        271          271
u_spine.u_fit.u_fadd                     0.139          0.065           0.374       0.022        0.000       0.535        272          272
u_spine.u_fit.u_fdiv                     0.083          0.019           0.246       0.006        0.000       0.335        181          181
u_spine.u_output                         0.273          0.179           0.666       0.003        0.000       0.942        491          491
u_spine.u_output.u_ftoi                  0.099          0.000           0.187       0.002        0.000       0.288        137          137
u_spine.u_regs                           0.225          0.085           0.278       0.002        0.000       0.505        227          227
u_sc0 to u_sc7                           0.106          0.097           0.000       0.413        0.000       0.519          0            8
u_report_stage0 to u_report_stage7       0.427          0.087           0.604       0.002        0.000       1.032        440          440
(ports)                                  0.000          0.000           0.000       0.002        0.000       0.002          0            0
(spares)                                 0.000          0.000           0.018       0.000        0.000       0.018         13           13
8 x u_reset                              0.000          0.000           0.023       0.000        0.000       0.023         16           16
8 x u_input                              1.219          0.336           5.285       7.047        0.000      13.552      2,432        2,432
8 x u_delay_line                         0.920          0.564           7.111       3.261       99.781     111.073      2,136        2,168
8 x u_correlator                         6.368          0.870          21.637      38.346        0.000      66.351      9,360        9,360
8 x u_product_history                    0.562          0.562           0.000       0.684       99.292     100.537          0           32
8 x u_running_sum                        2.438          0.518          13.560      11.903        0.000      27.902      5,464        5,464
8 x u_metric                             9.348          2.031          27.663       8.345        0.000      45.356     14,136       14,136
8 x u_peak                               0.512          0.168           2.249       1.416       25.266      29.443      1,336        1,344
8 x u_refine                             0.833          0.086           2.279       0.048        0.000       3.160      1,648        1,648
8 x u_report                             0.248          0.000           0.595       0.002        0.000       0.845        440          440
8 x (ports)                              0.000          0.000           0.000       0.152        0.000       0.152          0            0
8 x (spares)                             0.000          0.000           0.250       0.000        0.000       0.251        184          184
Macro allowances                         0.000          0.000           0.000       0.000       94.340      94.340          0            0
----------------------------------  ----------  -------------  --------------  ----------  -----------  ----------  ---------  -----------
Total                                   25.430          5.950          85.711      71.731      323.679     506.550     40,880       40,962
==================================  ==========  =============  ==============  ==========  ===========  ==========  =========  ===========

The same at 941.176 ps (run 38, ``furling_acq``) is listed below, with the
allowances of 8 x 10.5 mW and 5 mW.

==================================  ==========  =============  ==============  ==========  ===========  ==========
Unit                                Clock (mW)  Unshared (mW)  Registers (mW)  Comb. (mW)  Macros (mW)  Total (mW)
==================================  ==========  =============  ==============  ==========  ===========  ==========
u_pll                                    0.047          0.047           0.000       0.000        5.001       5.048
u_spine.u_clock                          0.010          0.010           0.006       0.000        0.000       0.016
u_spine.u_capture                        0.779          0.095           1.145       0.008        0.000       1.933
u_spine.u_fit                            0.502          0.038           0.923       0.022        0.000       1.447
u_spine.u_fit.u_sequencer                0.000          0.000           0.025       0.000        0.000       0.026
u_spine.u_fit.u_itof                     0.029          0.000           0.071       0.005        0.000       0.105
u_spine.u_fit.u_fmul                     0.170          0.077           0.360       0.034        0.000       0.565
u_spine.u_fit.u_fadd                     0.131          0.062           0.352       0.021        0.000       0.505
u_spine.u_fit.u_fdiv                     0.078          0.018           0.232       0.006        0.000       0.316
u_spine.u_output                         0.258          0.169           0.627       0.003        0.000       0.888
u_spine.u_output.u_ftoi                  0.093          0.000           0.177       0.002        0.000       0.271
u_spine.u_regs                           0.216          0.081           0.262       0.002        0.000       0.481
u_sc0 to u_sc7                           0.100          0.092           0.000       0.390        0.000       0.490
u_report_stage0 to u_report_stage7       0.402          0.082           0.569       0.002        0.000       0.973
(ports)                                  0.000          0.000           0.000       0.002        0.000       0.002
(spares)                                 0.000          0.000           0.017       0.000        0.000       0.017
8 x u_reset                              0.000          0.000           0.021       0.000        0.000       0.021
8 x u_input                              1.149          0.316           4.982       6.644        0.000      12.776
8 x u_delay_line                         0.868          0.532           6.704       3.074       94.179     104.824
8 x u_correlator                         6.003          0.820          20.397      36.150        0.000      62.549
8 x u_product_history                    0.529          0.529           0.000       0.645       93.718      94.892
8 x u_running_sum                        2.299          0.488          12.783      11.221        0.000      26.303
8 x u_metric                             8.812          1.915          26.078       7.867        0.000      42.757
8 x u_peak                               0.482          0.158           2.120       1.335       23.877      27.815
8 x u_refine                             0.785          0.081           2.149       0.046        0.000       2.980
8 x u_report                             0.233          0.000           0.561       0.002        0.000       0.796
8 x (ports)                              0.000          0.000           0.000       0.143        0.000       0.143
8 x (spares)                             0.000          0.000           0.236       0.000        0.000       0.236
Macro allowances                         0.000          0.000           0.000       0.000       89.000      89.000
----------------------------------  ----------  -------------  --------------  ----------  -----------  ----------
Total                                   23.976          5.611          80.800      67.625      305.774     478.175
==================================  ==========  =============  ==============  ==========  ===========  ==========

Both totals equal the sign-off figures of run 38, 506.55 and 478.18 mW. Of
the top's own 8.57 mW of logic at the fast grade, the spine draws 6.94 mW
and the transport registers 1.03 mW, while the eight partitions' logic comes
to 174.30 mW.

4. Fixed Power and the Cut Required
===================================

The SRAMs' Liberty power is the energy of their clock pins alone, 1.345 pJ a
transition whatever the enables, so it moves only with the SRAM clocks, which
stay ungated. With the allowances and the PLL it cannot move, and the cut
must come from the logic, as listed below.

=====================================  ==================  ==================
Figure (run 38)                        888.889 ps          941.176 ps
=====================================  ==================  ==================
Whole block                            506.55 mW           478.18 mW
SRAM Liberty power, 40 SRAMs           224.34 mW           211.77 mW
SRAM allowances                        89.04 mW            84.00 mW
PLL, Liberty and allowance             10.30 mW            10.00 mW
Fixed in all                           323.68 mW           305.77 mW
Logic                                  182.87 mW           172.40 mW
Goal                                   455.89 mW           430.36 mW
Cut required                           50.66 mW            47.82 mW
Cut as a share of the logic            27.7%               27.7%
=====================================  ==================  ==================

Taking the 89 mW of allowances as the only fixed power would leave the
SRAMs' own 212 to 224 mW in the logic and put the cut at about 12% of it.
The cut needed is more than twice that share.

5. Duty and Expected Saving of Clock Gating
===========================================

Each unit's duty is the share of the 2,048 cycles of a superframe in which
its data registers must load, under continuous input. The saving of gating a
unit's data registers is estimated by the rule below, from the tables above.

* The unit's register power, less that of the bits that stay on the
  free-running clock (window, first, last, valid and control bits, named
  from the netlist), times 1 − duty. The whole register power counts,
  because an idle register draws its clock pin's power.
* The unit's clock network times 1 − duty. This assumes that the rebuilt
  tree gives the gated registers their own branch below the gate. On
  today's tree only the unshared clock would stop, which gives the floor
  below.
* The unit's combinational logic times 1 − duty, where its inputs come from
  gated registers. The logic in front of the first gated stage keeps
  switching until its operands are held. It is taken as one fifth of the
  metric's logic, for its five stages, and as none elsewhere, because the
  peak tracker's inputs come from the gated metric and the refinement's from
  the gated peak registers and the trace.

The duties, and the savings estimated from run 38's tables, are listed
below. The partition's units count eight times, and the fit's operators are
``u_itof``, ``u_fmul``, ``u_fadd`` and ``u_fdiv``. The sections are those of
the Furling-ACQ Specification.

==================================  =============  ======  ==========  ================  ================
Unit                                Active cycles  Duty    Section     888.889 ps (mW)   941.176 ps (mW)
==================================  =============  ======  ==========  ================  ================
u_input to u_running_sum            2,048          100%    2.1, 2.4    not gated         not gated
u_metric                            256 + 5        12.7%   2.7         37.98             35.80
u_peak                              256 + 1        12.5%   2.7, 2.8    3.62              3.41
u_refine                            18             0.9%    2.10        3.06              2.89
u_report                            1              0.05%   2.10        0.83              0.79
u_report_stage0 to u_report_stage7  1              0.05%   3.2         1.02              0.96
u_spine.u_capture                   128            6.3%    3.2, 3.6    1.89              1.78
u_spine.u_fit and its operators     136            6.6%    3.6         2.89              2.73
Total                                                                  51.29             48.36
Floor, unshared clock only                                             41.89             39.49
==================================  =============  ======  ==========  ================  ================

The metric's window is the 256 words of the search window plus the drain of
its five stages, and the peak tracker's adds its one stage. The refinement is
busy for its 18-cycle latency, the report and transport registers load once
a superframe, the capture collects for 128 cycles and the fit runs for 136.
The sequencer, the register port, the clock unit, the synchronizers and the
south port registers of ``u_spine.u_output`` stay on the free-running clock.
The staging registers of ``u_spine.u_output`` and ``u_ftoi``, which work only
in the fit's last cycles, are not among the planned measures and would add
about 0.7 mW.

The expected saving, 51.29 mW at 888.889 ps and 48.36 mW at 941.176 ps,
only just covers the cut of 50.66 and 47.82 mW, and the floor falls about
9 mW short. The gates' own cells and the hold multiplexers' removal are left
out of the estimate. Gating alone therefore cannot be relied on for the
goal. Operand holding in front of the metric's first stage can add up to
1.5 mW. The units that every word needs hold 120.3 mW of logic at the fast
grade (66.4 mW in the correlators, 27.9 mW in the running sums, 13.6 mW in
the input units and 12.5 mW in the delay lines' and product histories'
logic), and downsizing and the clock tree there must make up the rest.

6. Doubts and What Was Not Checked
==================================

The top's clock trunk and the taps that feed both the partitions and the
spine go by plurality to the unit with the most registers on them, since a
partition's clock pin counts as one sink. The clock figures of
``u_report_stage0`` (0.123 mW) and ``u_report_stage7`` (0.191 mW), against
0.000 mW for ``u_report_stage1``, show where the trunk fell, not their own
branches. At the top 1,378 cells (0.441 mW, 0.432 mW of it clock) won with
half of their endpoints or fewer, and in the partition 237 cells (0.388 mW,
0.287 mW of it clock), as the scripts' attribution lines report. Ties were
170 cells (0.138 mW) in the partition and 1,105 (0.053 mW) at the top.

The activity comes from a run without cell delays, so glitch power is left
out of every figure, and the SRAM figures rest on typical-only views, so
they are estimates. The logic leakage is 0.015 mW a partition at TT and was
not taken off the savings. The estimate of section 5 was not checked against
a gated layout, since none exists yet, and the breakdown was not run on the
fast grade's release runs, which read the same layouts.
