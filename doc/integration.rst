.. ===========================================================================
.. integration.rst
.. Furling-ACQ notes for chip integration
.. ===========================================================================

=============================
Furling-ACQ Integration Notes
=============================

1 Block
=======

Furling-ACQ is delivered as one hard block, ``furling_acq``, for the strip
between the demultiplexer to the north and the equalizer to the south. It
holds eight placed copies of the hardened partition ``acq_subcarrier``, the
flat spine and the deskew PLL. Its function, floorplan and budgets are given in
the Furling-ACQ Specification, and its ports and registers in the Furling-ACQ
Interface Description.

The figures in these notes come from release 1.3, release 1.2's routed
partition of run 29 and its routed top with the metal-only ECO of run 33,
unless a row names another run. The block measures 825.8 x 138.0 um.

Release 1.3 adds the sticky flag ``HELD`` as ``STATUS`` bit 11 (revision
1.2 of the Interface Description). It is made from nine spare cells of the
spine on the metal and via layers M1 to M5 and V1 to V4 alone. The
partition's views are the files of release 1.2, and the block's cells,
places, fill, pins, outline, clock tree and every layer from V5 up are
release 1.2's, so the abstract and the pin positions below hold for both
releases.

Release 1.2 is a new base-layer release. It has revision 1.1's function,
where the south results hold the last good values that release 1.0 drove to
zero, and it adds spare cells to both levels for later metal-only fixes
(section 9). The partition is 0.54 um wider than in release 1.0, so the
block is 4.5 um wider, and every pin of the north edge and of the spine's
south edge has moved with its partition or with the spine. Pin order, edges,
layers, clocks, modes and budgets are those of release 1.0.


2 Pins
======

The signal pins sit on the edges listed below, facing the neighbouring
blocks. Each north bus lies above its own partition's input pins, P0 at the
west end.

=========  ======  =====  ==================================================================================
Edge       Layer   Pins   Placement
=========  ======  =====  ==================================================================================
North      M5      1,049  ``north_sc<k>_*`` inputs above partition k, 130 pins each, ``north_sc<k>_clk_out``
                          above the channel on partition k's spine-facing side, and ``ref_clk`` above the
                          PLL on the spine axis
South      M5      245    ``south_*`` along the south edge of the spine, from x = 393.1 to 436.3 um, with
                          ``south_clk_out`` in the middle on the spine axis (x = 414.7 um)
West       M4      154    ``reg_*``, ``scan_*``, ``core_rst_n`` and ``pll_bypass``, spread from y = 136.6 um
                          down to 1.4 um
East       ``-``   0      none
=========  ======  =====  ==================================================================================

The clock pins are placed as listed below, x counted from the block's west
edge.

=========================  ==========  =========================  ==========
Pin                        x (um)      Pin                        x (um)
=========================  ==========  =========================  ==========
``north_sc0_clk_out``      100.2       ``north_sc4_clk_out``      441.5
``north_sc1_clk_out``      196.1       ``north_sc5_clk_out``      537.4
``north_sc2_clk_out``      292.0       ``north_sc6_clk_out``      633.3
``north_sc3_clk_out``      387.9       ``north_sc7_clk_out``      729.2
``ref_clk``                414.7       ``south_clk_out``          414.7
=========================  ==========  =========================  ==========

Each lane's clock pin stands beside its 130 data pins (``north_sc<k>_*``
span 20.0 to 92.9 um for lane 0 and 736.5 to 809.3 um for lane 7), so the
demultiplexer can launch the lane from a clock that arrives where the lane
enters. Every pin is reached on its own layer from outside the edge. The
block uses M2 to M7 for signals and M8 and M9 for its power mesh, so the chip
routes no signal over it.


3 Clocks
========

The clocks to be connected are listed below.

==============  ===========  ==============================================================================
Pin             Frequency    Connection
==============  ===========  ==============================================================================
``ref_clk``     1.0625 GHz   the demultiplexer's clock, delivered in phase with the clock that launches the
                             north data and captures the south data
``reg_clk``     250 MHz      the register host's clock, any phase
``scan_clk``    100 MHz      the chip's scan shift clock
==============  ===========  ==============================================================================

3.1 Functional Mode
-------------------

In func the PLL locks to ``ref_clk`` with its feedback taken from a branch of
the block's own tree, so the feedback tap arrives in phase with ``ref_clk`` at
its pin and the tree's insertion is cancelled. The neighbours keep their own
clock, and the north and south budgets hold against the clock that arrives
at ``ref_clk``. On the routed block the tap arrives 16.5 ps after the mean
of the port registers at the slow corner and 3.2 ps after it at the fast
corner. The block's sign-off counts the north and south budgets from the
mean arrival, and its flat timing counts them from the tap as well, with the
worse of the two binding. Flat timing is the check of record for the tap,
because the sign-off reads every port delay against the mean register
arrival and cannot take a second reference (Furling-ACQ Design Review, row
R2-2). Counted from the tap, it gives the north ports 58.7 ps of setup at
the slow corner (lane 0, whose port registers stand 34.3 ps before the tap)
and the south ports 29.8 ps of hold at the fast corner. The forwarded clock
outputs are held low in this mode.

3.2 Bypass
----------

In bypass ``ref_clk`` drives the core tree directly and nothing removes the
tree's insertion, so the port registers are clocked about 520 ps after
``ref_clk`` at the slow corner (517 ps on average in run 29). The block
therefore forwards its core clock on nine outputs, one for each subcarrier
lane and one for the results, and the budgets of bypass count from these
clocks at their pins. The neighbours must do the following in bypass:

* The demultiplexer clocks the boundary registers that launch lane k from
  ``north_sc<k>_clk_out``, and crosses into that clock from its own.
* The equalizer clocks the boundary registers that capture the results from
  ``south_clk_out``, and crosses from that clock into its own.
* Each neighbour times its side of the ports against the forwarded clock at
  the block's pin, with the budgets of section 4, and counts its own wire
  from that pin to its registers.

The crossings between the forwarded clocks and the neighbours' own clocks
are the neighbours' design. A forwarded clock has the period of ``ref_clk``
and a fixed phase to it, which changes with the corner as listed below.

The forwarded clocks start a few core cycles after ``core_rst_n`` is released
in bypass and stop as soon as it is asserted, after the pulse in progress.
They carry whole pulses only and are held low in func and shift, also when
shift ends. The exact cycles are given in the Interface Description, section
1.2.

Each forwarded clock's latency from the edge at ``ref_clk`` is listed below,
measured by flat timing across both levels on the routed layout of run 29.
It is taken at the port buffer under the pin, as the mean of the early and
late arrivals, which leaves out the 5% derates that sign-off applies. The
last column gives the clock's offset from the mean arrival at the registers
that its ports feed or are fed from, and the sign-off of the block meets the
budgets with these offsets.

==========================  ===========  ===========  ==============================
Clock                       SS           FF           After its port registers'
                                                      mean, SS and FF
==========================  ===========  ===========  ==============================
``north_sc0_clk_out``       527.0 ps     300.3 ps     23.8 and 7.6 ps
``north_sc1_clk_out``       548.8 ps     308.2 ps     25.5 and 9.0 ps
``north_sc2_clk_out``       538.7 ps     299.6 ps     26.5 and 9.5 ps
``north_sc3_clk_out``       549.0 ps     302.6 ps     26.8 and 9.7 ps
``north_sc4_clk_out``       548.3 ps     302.3 ps     26.5 and 9.3 ps
``north_sc5_clk_out``       538.4 ps     299.2 ps     26.6 and 9.6 ps
``north_sc6_clk_out``       545.7 ps     307.0 ps     24.5 and 8.2 ps
``north_sc7_clk_out``       547.7 ps     312.2 ps     26.7 and 9.6 ps
``south_clk_out``           509.8 ps     282.0 ps     −29.0 and −20.6 ps
==========================  ===========  ===========  ==============================

The block's timing views for bypass carry each forwarded clock's latency as
an early and a late arc from ``ref_clk`` to its port (section 8). The views
built from run 29 give the ranges below, and every latency of the table
above lies inside its clock's range.

==========================  ====================  ====================  ====================
Clocks                      SS                    TT                    FF
==========================  ====================  ====================  ====================
``north_sc<k>_clk_out``     478.1 to 573.1 ps     348.0 to 412.9 ps     273.5 to 323.6 ps
``south_clk_out``           466.2 to 528.8 ps     335.9 to 380.2 ps     260.0 to 293.6 ps
==========================  ====================  ====================  ====================

3.3 Shift
---------

In shift every tree of the block runs from ``scan_clk``, and the 36 chains are
shifted through ``scan_in`` and ``scan_out`` with 3 ns in and out against
``scan_clk``. The PLL is not used, and the forwarded clocks are low.


4 Port Budgets
==============

The budgets that the block meets at its pins are listed below. The
neighbours must meet the complementary side.

========================================  ===================  ===================  ==========================================
Ports                                     Setup                Hold                 Counted from
========================================  ===================  ===================  ==========================================
``north_sc<k>_*`` inputs, func            376 ps after edge    0 ps after edge      the mean clock arrival at the port
                                                                                    registers, and the feedback tap, which
                                                                                    the PLL aligns with ``ref_clk``
``south_*`` outputs, func                 424 ps before edge   0 ps                 as above
``north_sc<k>_*`` inputs, bypass          376 ps after edge    0 ps after edge      the edge of ``north_sc<k>_clk_out`` at
                                                                                    its pin
``south_*`` outputs, bypass               424 ps before edge   0 ps                 the edge of ``south_clk_out`` at its pin
``reg_*``, func and bypass                1.8 ns in and out    0 ps                 the mean arrival of ``reg_clk``
``scan_*``, shift                         3 ns in and out      0 ps                 the mean arrival of ``scan_clk``
========================================  ===================  ===================  ==========================================

An input budget is the latest arrival of the data after the edge, and an
output budget the time that the neighbour needs before its own capturing
edge. In func flat timing holds the north and south ports to both
references and meets both on run 29, so the neighbours can count from
``ref_clk`` (section 3.1). The project's mode files of the SDC define the
mean-arrival references with a procedure of the sign-off installation
(``at_mean_arrival``), which names the port register clock pin nearest the
mean arrival at both corners. The hand-off therefore also carries each mode
resolved on the routed layout (section 8): every budget is written there
with its value and that reference pin, and the file needs nothing else. Each
resolved file was read back on the routed layout and gave the same setup and
hold slack at every port, and the same worst and total slacks, as the
project's constraints at SS and FF (run 23). A change of the layout moves the
mean, so the resolved files hold for this layout alone.


5 Resets and Modes
==================

``core_rst_n`` and ``reg_rst_n`` are active low, may be asserted at any time
and are released through synchronizers in the block. Each must be held for
its minimum length (Specification, section 7). In func the core stays in
reset until the PLL reports lock, so ``core_rst_n`` may be released before
lock.

The mode pins are listed below. They are static and may change only while both
resets are asserted.

========  ================  ===============  ===============================================================
Mode      ``pll_bypass``    ``scan_mode``    Use
========  ================  ===============  ===============================================================
func      0                 0                normal operation on the PLL clock
bypass    1                 0                operation on ``ref_clk`` directly, for bring-up without the PLL,
                                             with the neighbours' boundary registers on the forwarded clocks
shift     either            1                scan shift on ``scan_clk`` through the 36 chains
========  ================  ===============  ===============================================================


6 Power
=======

The core rail (``VDD`` and ``VSS``) enters through the block's M8 and M9
mesh, which must be fed from the bumps above it. The PLL has its own rail,
``VDD_PLL`` at 0.7 V, which must come from dedicated bumps and must not be
joined to ``VDD``. Its M9 pin has two stripes over the PLL, at x = 410.7 um
and x = 416.1 um, from y = 115.6 to 133.6 um. Inside the block ``VDD_PLL`` runs on M8 straps over the
PLL and its halo, where the core's M8 straps stop, and rises to M9 there. The
PLL shares ``VSS`` with the core and is taken to draw 5 mW (7.1 mA). The
drop analysis of run 29 loads ``VDD_PLL`` with 10 mW, the PLL view's 5 mW of
leakage and the 5 mW that the specification adds, so the rail's drop below
is taken at twice the stated load.

The static IR limit of 3% on the core rail is shared between the levels,
because their drops add: 1% inside a partition and 2% in the top level's
grid. The PLL rail is held to 2% in the top level's grid. The drop in the
chip's package and bumps is not included in these figures.

The drops measured by sign-off are listed below. The top-level figures take
the bumps as ideal and spread over every M9 strap. They rest on the
typical-only SRAM models and on the PLL's assumed power, so they are
estimates.

==============================  ===================  ==========  ========
Drop                            Measured             Limit       Run
==============================  ===================  ==========  ========
``VDD``, top-level grid         1.01% (7.06 mV)      2%          29
``VSS``, top-level grid         1.68% (11.8 mV)      2%          29
``VDD_PLL``, top-level grid     0.28% (1.95 mV)      2%          29
Inside a partition              0.82% (5.74 mV)      1%          29
==============================  ===================  ==========  ========

The top-level grid dropped at most 0.30% at the partitions' supply pins in
run 20, so a partition cell saw at most 1.12% of the core rail inside the
block. That figure was not measured again for release 1.2, whose worst
top-level drop is 0.18 points higher. The worst ``VSS`` drop lies at the PLL, whose current leaves through
the ``VSS`` straps over it. The whole block draws 473.5 mW on the workload
(run 29, an estimate).

The partition's LEF cuts each M5 supply pin into 5.4 um pieces, counted from
the partition's origin. A chip that places the partition itself must cross
each piece with exactly one M8 strap, as the block's mesh does, or the drop
analysis draws the partition's current at points that the grid does not feed.


7 PLL Halo and Routing Layers
=============================

The PLL (20 x 18 um, pins on its south side) sits at the north end of the
spine under ``ref_clk``. A halo of 4 um around it holds no cells and no
routing of other nets on any layer. The PLL's own nets cross the southern
band of the halo straight on M5, and the reference and feedback stubs are
drawn to equal length. This is inside the block, and the chip need keep out
of nothing beyond the block's outline, apart from the ``VDD_PLL`` bumps.

The layers that each level uses are listed below.

======================================  ==================================================================
Region                                  Layers
======================================  ==================================================================
Partition                               signals on M2 to M5, supply pins on M5
Top level, in the spine and channels    signals on M2 to M7
Top level, over the partitions          signals on M6 and M7 only
Whole block                             M8 and M9 carry the power mesh only
======================================  ==================================================================


8 Hand-Off Views
================

``make handoff`` builds both routed levels if needed and collects the views
below into one folder, with a manifest of the files and their checksums. A
view that the target generates names the script and the inputs it came from.

==============================  ==========================  ======================================================
View                            Level                       Content
==============================  ==========================  ======================================================
GDS                             ``acq_subcarrier``          the hardened partition
GDS                             ``furling_acq``             the block with the eight partitions merged in
LEF                             ``acq_subcarrier``          abstract of the partition, with its supply pins cut
                                                            into 5.4 um pieces (section 6)
LEF                             ``furling_acq``             abstract of the block, with its pins and blockages
Liberty                         ``acq_subcarrier``          timing views at the slow, typical and fast corners
Liberty                         ``furling_acq``             timing views for func and for bypass, each at the slow,
                                                            typical and fast corners, with the forwarded clocks'
                                                            arcs from ``ref_clk``
Clock latencies                 ``furling_acq``             each forwarded clock's latency from ``ref_clk`` as the
                                                            timing views carry it
Netlist                         each level                  Verilog of the partition and of the block
Netlist                         both levels                 one flat netlist of the block, proved equal to the
                                                            two levels together by an equivalence run and
                                                            checked to connect the same pins (run 22)
SPEF                            each level                  extracted parasitics of the routed layout
SDC                             both levels                 every mode of each level, and the port and crossing
                                                            constraints that the block's func and bypass share,
                                                            as the project writes them, with their reasons
SDC, resolved                   both levels                 func, bypass and shift of the block, func and shift
                                                            of the partition, each resolved on the routed
                                                            layout and standing alone (section 4)
Partition budgets               ``acq_subcarrier``          the port budgets of the partition, checked against its
                                                            sign-off configuration
Spare cell map                  each level                  every spare gate and flop with its place, tied inputs
                                                            and clock, from the routed layout (section 9)
PLL views                       ``deskew_pll``              LEF, Liberty at the slow, typical and fast corners,
                                                            and the behavioural model
Integration notes               ``furling_acq``             this document
==============================  ==========================  ======================================================

The PLL views are written by the project and stand in for the PLL until the
clocking team's own views arrive. The chip can time the block from its
timing views, or flat through the PLL views with the netlists and SPEF of
both levels, which is how the block's own flat timing runs.


9 Spare Cells
=============

Both levels carry spare cells in the base layers for metal-only fixes. They
stand in groups named ``spare_gNN``, each with two inverters, a buffer, a
NAND, a NOR, an AOI22, an OAI22, an AO22 for the mux kind, an XOR, an XNOR,
one scan flop and four tie cells. Every spare input, including the flop's
``D``, ``SE`` and ``SI``, is held low by a tie cell of its own group, and every
spare output is open. The spare flop is clocked from a leaf net of the
level's register tree and is on no scan chain. The group mix, the grid and
the reach limits are derived in the Furling-ACQ Specification, section 8.5.
The partition's spares are part of the hardened partition, so all eight
copies (``u_sc0`` to ``u_sc7``) hold them at the same places in the
partition's own frame.

The groups of each level and the largest distance from the standard-cell
rows to the nearest spare of any kind are listed below, as the floorplan
check measured them on the routed layouts of release 1.2.

==================  ======  ===========  ================================
Level               Groups  Reach limit  Largest distance
==================  ======  ===========  ================================
``acq_subcarrier``  23      27 um        25.8 um (buf)
``furling_acq``     13      69 um        26.4 um (inv), in the spine
==================  ======  ===========  ================================

The spare cell map of each level (``acq_subcarrier_spares.csv`` and
``furling_acq_spares.csv``) is generated from the routed layout. It holds one
line for every spare gate and flop, giving its instance, cell, kind, group,
lower-left corner in um and orientation, the tie cell on each of its inputs
and, for the flop, its clock net. Tie cells are not listed. A metal-only fix
uses the map as follows:

#. The nearest spare of the kind needed is taken from the map, by its
   location against the cells to be fixed.
#. Its inputs are cut from their tie nets on the metal layers and wired to
   the signals of the fix.
#. Its output, open until then, is connected to the load.
#. The base layers stay as they are. This holds for the spare flop's clock
   too, which is already on the tree.

A fix inside the partition changes the partition's layout, and therefore all
eight copies of it.

Release 1.3 has used nine spine spares in this way for the held flag: the
two inverters, the NAND, the NOR, the OAI22, the AO22 and the flop of
``spare_g11``, and the buffers of ``spare_g00`` and ``spare_g04``. Release
1.3's map of the block marks them in its ``used`` column and gives the net
on each of their pins in place of the tie cells. With them taken, the
largest distance from the spine's rows to a free spare of each kind is 35.8
um (buf), within the limit of 69 um. The partition's spares are all unused.


10 Runs and Estimates
=====================

The checks that stand behind these notes are listed below.

==========================================  =====  ==================================================================
Check                                       Run    Result
==========================================  =====  ==================================================================
Sign-off of the partition                   29     SIGNOFF PASS, setup +34.0 ps at SS, hold +9.1 ps at FF, die
                                                   11,681 um², with its 23 spare groups
Sign-off of the block                       29     OPEN once the figures were recorded (run 30). Every check
                                                   passes except mutants, where the main testbench alone
                                                   catches 25 of 30 (83.3% against 85%) and the control logic
                                                   20 of 20. Setup +66.0 ps in func and bypass at SS, hold
                                                   +8.8 ps in shift at FF, DRC clean. The 12 testbench runs
                                                   and the gate-level runs pass.
Flat timing, func and bypass, SS and FF     29     passes, worst setup +33.9 ps at SS (inside the partitions)
                                                   and worst hold +9.1 ps at FF
Clock skew check, SS, TT and FF             29     passes, skew 45.9 ps and insertion 485.7 ps at SS
Four-state simulation                       RTL    every control output known after reset, and the nine
                                                   forwarded clocks known in func and bypass
Floorplan and spare check, routed           29     passes at both levels, spare reach 25.8 um (limit 27 um)
                                                   and 26.4 um (limit 69 um), every spare input tied
Hand-off views                              29     built, with the forwarded clocks' arcs of section 3.2 and
                                                   the spare cell maps of section 9
Resolved constraints, five modes            29     each gives the same slack at every port and for the
                                                   level at SS and FF as the project's constraints (the
                                                   read-back was seen to fail with one port's delays left out
                                                   in run 23)
Flat netlist against the two levels         29     equal by an equivalence run, register by register, with the
                                                   pins of the 40 SRAMs and the PLL compared and glitches on
                                                   clocks and resets not looked for; and the same instances
                                                   and connections. The run was seen to fail on a flat
                                                   netlist with one inverter input tied low in run 22
ECO of release 1.3, sign-off                33     OPEN, on mutants alone (25 of 30, release 1.2's five survivors).
                                                   Frozen: no cell added, removed, resized or moved, base layers,
                                                   pins, outline, clock tree and V5 to Pad unchanged, 21 nets
                                                   rerouted. Timing as release 1.2 in every mode and corner
ECO of release 1.3, own checks              33     scan shift, flat timing, skew, floorplan and spare items with
                                                   the used spares, four-state simulation and the SLVT share pass
Hand-off of release 1.3                     33     the partition's and the PLL's views, the block's LEF and the
                                                   constraints equal release 1.2's file by file
==========================================  =====  ==================================================================

The following were not run: flat timing at the typical corner, flat timing
that reads the flat netlist itself (the flat timing reads the two levels'
netlists, each with its own parasitics), and any timing with the neighbours'
own boundary registers and crossings. Every power and drop figure rests on the
typical-only SRAM models, and is an estimate. The PLL's views and power are
the project's own, not the clocking team's.
