.. ===========================================================================
.. 15_top_signoff.rst
.. Whole sign-off runs of the routed top
.. ===========================================================================

=====================================
Run 15: Sign-Off of the Routed Top
=====================================

1 Run
=====

The whole sign-off was run three times on the routed top of runs 13 and 14,
each time on a layout rebuilt by the committed flow from a clean stage chain.
The routed partition's own run, on the same GDS, passed, so the check
``levels`` passes at the top.

2 Failures and Fixes
====================

2.1 Shift-Mode Hold
-------------------

The first run failed hold in shift at every corner, on the scan links from
the register port's registers into the core registers and on the register
port's outputs::

    fail hold/shift/SS: -0.45756 ns (at least 0), u_spine.u_regs.reg_rdata[12]$_DFFE_PP_/QN to u_report_stage0.stage_metric[12]$_DFF_P_/SI
    fail output_hold/shift/SS: -0.2497 ns (at least 0), u_spine.u_regs.reg_rdata[26]$_DFFE_PP_/QN to reg_rdata[26]

In shift both the core tree and the register port's tree carry ``scan_clk``.
The core tree is padded to the partitions' insertion, about 450 ps, while the
register port's tree hung unpadded from its mux at the west edge. The flow
timed func alone, where ``scan_en`` holds every scan input off, so no stage
saw these paths.

The register port's mux now stands beside the core clock's mux under the
PLL, ``scan_clk`` and ``reg_clk`` get six repeaters each on their way from
the west edge, and the register port's tree is a branch of the balance,
measured from its own mux. Repair on the global routes had buffered the
balanced clock nets again (``load_slew`` cells on the register port's root
net), so those nets are now kept as they stand. A session with the shift
constraints repairs hold after the tree, with a margin of 20 ps, since the
routed layout lost up to 33 ps against the placement estimate. A trial with
a margin of 45 ps took 5,658 hold buffers and left +6.9 ps of func setup, and
was dropped. The second run passed every slack item, with +2.2 ps of hold in
shift at the fast corner, and the third +10.2 ps.

2.2 DRC
-------

The second run failed two rules of the deck, both at the stacked vias from
the M5 straps to the M8 mesh::

    fail rule/M6.W.2: 899 of 'Max. vertical width of M6 : 640nm' at (400.36, 116.37) ...
    fail rule/V7.M7.EN.1: 156 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Under a 1.6 um M8 strap the via arrays had 20 and 21 rows, which left M6
pads 1.6 um tall, and the V7 array ran one row beyond the M7 that the V6
array encloses by 11 nm. The stacks are now held to seven rows.

2.3 Static IR Drop on VSS
-------------------------

Every run failed the IR drop of ``VSS``, at the middle of each partition::

    fail drop/VSS: 7.2693 % (at most 2), 50.9 mV at u_sc4 (497.256, 67.518)

The drop of ``VDD`` was 1.6%. The solver draws each partition's current (81
mA) from the middle of each of its M5 strap pins, and the current then runs
along the strap to the nearest stacked via. The M8 ``VDD`` strap crosses the
partitions 0.25 um from the middle of their straps, but the nearest ``VSS``
strap is 5.4 um away. On a 0.12 um M5 strap (3.9 ohm/um) that gives about
2.4 mA x 5.4 um x 3.9 ohm/um = 50 mV on each side, which is the drop
reported. Inside the partition the current enters its straps all along their
length, so the figure is mostly an artifact of the pin model. No arrangement
of the M8 mesh puts a via stack of both supplies at the middle of every
strap, and the seven-row stacks that the M6 width rule asks for add about
2.6 ohm of cut resistance, which the third run shows::

    fail drop/VDD: 2.9889 % (at most 2), 20.9 mV at u_sc7 (789.96, 67.518)
    fail drop/VSS: 8.5539 % (at most 2), 59.9 mV at u_sc4 (497.256, 67.518)

Both figures agree with the estimate above within 1 mV. A denser M8 mesh (5.4
um for each supply) would bring ``VSS`` to about 35 mV and leave ``VDD`` near
20 mV, still over the limit, and would block twice as many M6 and M7 tracks
over the partitions. The drop was not mended. Splitting each strap pin of the
partition's abstract into pieces between the top's M8 straps would let the
solver draw the current along the strap.

2.4 Not the Layout's
--------------------

``structure`` fails on 16 inputs that the RTL leaves unread
(``reg_wdata[31:16]``), and ``crossings`` on 1,754 crossings from ``reg_clk``
into the core domain and on ``core_rst_n`` reaching the partitions' ``rst_n``
pins, none of which has a ``[[crossing]]`` entry. ``mutants`` stays open at
25 of 30, and ``record`` has no row for the top in ``runs/signoff.csv``.

3 Results
=========

The sign-off figures of the three runs are listed below.

==================================  ==============  ==============  ==============
Figure                              Run 1           Run 2           Run 3
==================================  ==============  ==============  ==============
Setup slack, worst mode, SS         +60.8 ps        +54.6 ps        +52.0 ps
Hold slack, worst mode and corner   −457.6 ps       +2.2 ps         +10.2 ps
Clock skew, top registers           n/a             67.3 ps         59.0 ps
Clock slew at registers             n/a             27.2 ps         27.4 ps
Router violations                   0               0               0
DRC markers judged                  1,064           1,055           0
IR drop, VSS / VDD                  7.27% / 1.59%   7.27% / 1.59%   8.55% / 2.99%
Power on the workload               472.9 mW        473.0 mW        473.0 mW
Failed checks                       6               5               4
==================================  ==============  ==============  ==============

DRC ran on 252 of the die's 1,260 windows. The power and the IR drop rest on
the partitions' own power, which counts their typical-only SRAM models, and
are estimates. Flat timing across both levels is not judged here.
