.. ===========================================================================
.. 12_partition_signoff_pass.rst
.. Recorded sign-off run of the routed partition
.. ===========================================================================

=============================================
Run 12: Recorded Sign-Off of the Partition
=============================================

1 Run
=====

The routed partition of run 02 was signed off again with its figures
recorded in ``runs/signoff.csv``, at commit 5206eab. Nothing in the layout changed
since run 02. The run passed every check that applies to the partition.

2 Report Excerpt
================

The verdict lines of the run are listed below::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        11 of 11 items passed, 7 s
    PASS  coverage     3 of 3 items passed, 19 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  crossings    4 of 4 items passed, 59 s
    PASS  macros       11 of 11 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 87 s
    PASS  electrical   13 of 13 items passed, 88 s
    PASS  slack        42 of 42 items passed, 88 s
    PASS  corners      11 of 11 items passed, 89 s
    PASS  gatesim      16 of 16 items passed, 113 s
    PASS  lvs          7 of 7 items passed, 130 s
    PASS  routing      6 of 6 items passed, 138 s
    PASS  constrained  19 of 19 items passed, 189 s
    PASS  exceptions   3 of 3 items passed, 190 s
    PASS  clocks       10 of 10 items passed, 190 s
    PASS  sdc          20 of 20 items passed, 190 s
    PASS  power        3 of 3 items passed, 242 s
    PASS  drc          3 of 3 items passed, 254 s
    PASS  rtl          7 of 7 items passed, 282 s
    PASS  ir           2 of 2 items passed, 299 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=25682 die_area_um2=12031 core_area_um2=11911 cell_area_um2=4274.7 wire_length_um=1.4501e+05 power_mw=56.879 period_ns=0.94118 setup_slack_ns=0.03121 hold_slack_ns=0.009781 timed_endpoints=19344 exceptions=8 excepted_endpoints=8 max_delays_ns=0.94118
    SIGNOFF PASS acq_subcarrier: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3 Notes
=======

The SRAM paths, the SRAM power and the IR drop that follows from it rest on
the typical-only SRAM views and are estimates. The equivalence check proved
the netlist with ``scan_en`` held at 0 only, and 770 of its 14,569 compare
points in the correlator rest on 20,000 random cycles rather than a proof.
DRC ran on 36 of the die's 126 windows. The scan chains are not traced by the
sign-off command, and their own shift simulation is listed in the README.
