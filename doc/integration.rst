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

The figures in these notes come from release 1.7, the routed layouts of
run 52 with their sign-off at both grades, unless a row names another run.
The block measures 825.8 x 138.0 um.

Release 1.7 is a new base-layer release. Register clock gates in the
partitions and the spine stop the units that idle most of a superframe, so
that the block draws 454.8 mW at 1.125 GHz and 429.4 mW at 1.0625 GHz on its
workload (estimates). The register port returns a read's data to the host
also when a core reset meets its acknowledge, and ``reg_rdata`` is zero
after ``reg_rst_n`` until a read (Interface Description, revision 1.4). It
serves two speed grades, 1.0625 GHz (941.176 ps) and 1.125 GHz (888.889 ps),
from one layout. Its outline, partition slots, pins, pin order, edges,
layers, clocks, modes and block budgets are those of releases 1.2 to 1.6, so
a chip floorplan for any of them fits it. The partition's views, the block's
cells and its timing views are new. Both levels carry spare cells for later
metal-only fixes (section 9).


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
``ref_clk``     1.0625 or    the demultiplexer's clock, delivered in phase with the clock that launches the
                1.125 GHz    north data and captures the south data, at the grade that the chip runs
``reg_clk``     250 MHz      the register host's clock, any phase
``scan_clk``    100 MHz      the chip's scan shift clock
==============  ===========  ==============================================================================

The block is closed at 1.125 GHz and signed off at both grades. The PLL
multiplies by one, so ``core_clk`` and the forwarded clocks take the period
of ``ref_clk``. Both grades assume of the PLL that it locks over 1.0625 to
1.125 GHz and that its jitter stays within the 28 ps setup uncertainty of
the core clock at either end. The PLL's views state no frequency, so that
range is the clocking team's to confirm. The block's constraints for each
grade stand in a folder of their own, and only the clock period differs
between them (section 8).

3.1 Functional Mode
-------------------

In func the PLL locks to ``ref_clk`` with its feedback taken from a branch of
the block's own tree, so the feedback tap arrives in phase with ``ref_clk`` at
its pin and the tree's insertion is cancelled. The neighbours keep their own
clock, and the north and south budgets hold against the clock that arrives
at ``ref_clk``. On the routed block the tap arrives 24.5 ps after the mean
arrival at the block's registers at the slow corner and 3.2 ps after it at
the fast corner. The block's sign-off counts the north and south budgets from the
mean arrival, and its flat timing counts them from the tap as well, with the
worse of the two binding. Flat timing is the check of record for the tap,
because the sign-off reads every port delay against the mean register
arrival and cannot take a second reference (Furling-ACQ Design Review, row
R2-2). Counted from the tap at 1.125 GHz, it gives the north ports 34.7 ps
of setup at the slow corner (lane 2, whose port registers stand 30.7 ps
before the tap) and the south ports 19.4 ps of hold at the fast corner. At
1.0625 GHz the setup margins are 52.3 ps larger and hold is the same. The forwarded clock
outputs are held low in this mode.

3.2 Bypass
----------

In bypass ``ref_clk`` drives the core tree directly and nothing removes the
tree's insertion, so the port registers are clocked about 490 ps after
``ref_clk`` at the slow corner (488.5 ps on average over the north port
registers). The block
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
measured by flat timing across both levels on the routed layout of run 52.
It is taken at the port buffer under the pin, as the mean of the early and
late arrivals, which leaves out the 5% derates that sign-off applies. The
last column gives the clock's offset from the mean arrival at the registers
that its ports feed or are fed from, and the sign-off of the block meets the
budgets with these offsets.

==========================  ===========  ===========  ==============================
Clock                       SS           FF           After its port registers'
                                                      mean, SS and FF
==========================  ===========  ===========  ==============================
``north_sc0_clk_out``       504.1 ps     293.5 ps     21.1 and 3.8 ps
``north_sc1_clk_out``       506.9 ps     290.1 ps     20.8 and 3.6 ps
``north_sc2_clk_out``       502.7 ps     283.7 ps     22.1 and 4.3 ps
``north_sc3_clk_out``       519.3 ps     289.8 ps     23.2 and 5.1 ps
``north_sc4_clk_out``       525.0 ps     292.0 ps     22.3 and 4.5 ps
``north_sc5_clk_out``       506.4 ps     287.2 ps     22.0 and 4.4 ps
``north_sc6_clk_out``       510.5 ps     294.4 ps     21.0 and 3.8 ps
``north_sc7_clk_out``       506.2 ps     296.4 ps     20.4 and 3.4 ps
``south_clk_out``           463.8 ps     256.7 ps     −37.3 and −27.1 ps
==========================  ===========  ===========  ==============================

The block's timing views for bypass carry each forwarded clock's latency as
an early and a late arc from ``ref_clk`` to its port (section 8). The views
built from run 52 give the ranges below, and every latency of the table
above lies inside its clock's range.

==========================  ====================  ====================  ====================
Clocks                      SS                    TT                    FF
==========================  ====================  ====================  ====================
``north_sc<k>_clk_out``     456.4 to 545.3 ps     331.5 to 392.2 ps     260.1 to 305.0 ps
``south_clk_out``           421.7 to 478.6 ps     303.8 to 343.9 ps     235.3 to 266.0 ps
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
references and meets both at both grades on run 52, so the neighbours can count from
``ref_clk`` (section 3.1). The project's mode files of the SDC define the
mean-arrival references with a procedure of the sign-off installation
(``at_mean_arrival``), which names the port register clock pin nearest the
mean arrival at both corners. The hand-off therefore also carries each mode
resolved on the routed layout (section 8): every budget is written there
with its value and that reference pin, and the file needs nothing else. Each
resolved file was read back on the routed layout and gave the same setup and
hold slack at every port, and the same worst and total slacks, as the
project's constraints at SS and FF (run 52). A change of the layout moves the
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
PLL shares ``VSS`` with the core and is taken to draw 5 mW (7.1 mA) at
1.0625 GHz and 5.3 mW (7.6 mA) at 1.125 GHz. The drop analysis of run 52
loads ``VDD_PLL`` with the PLL view's 5 mW of leakage and the grade's 5 or
5.3 mW on top, so the rail's drop below is taken at about twice the stated
load.

The static IR limit of 3% on the core rail is shared between the levels,
because their drops add: 1% inside a partition and 2% in the top level's
grid. The PLL rail is held to 2% in the top level's grid. The drop in the
chip's package and bumps is not included in these figures.

The drops measured by sign-off are listed below. The top-level figures take
the bumps as ideal and spread over every M9 strap. They rest on the
typical-only SRAM models and on the PLL's assumed power, so they are
estimates.

==============================  ===================  ===================  ==========  ========
Drop                            1.125 GHz            1.0625 GHz           Limit       Run
==============================  ===================  ===================  ==========  ========
``VDD``, top-level grid         0.75% (5.22 mV)      0.70% (4.93 mV)      2%          52
``VSS``, top-level grid         1.73% (12.1 mV)      1.68% (11.8 mV)      2%          52
``VDD_PLL``, top-level grid     0.29% (2.01 mV)      0.28% (1.95 mV)      2%          52
Inside a partition              0.87% (6.08 mV)      0.82% (5.74 mV)      1%          52
==============================  ===================  ===================  ==========  ========

The top-level grid dropped at most 0.30% at the partitions' supply pins in
run 20, so a partition cell saw at most 1.12% of the core rail inside the
block. That figure was not measured again for releases 1.2 to 1.7. The worst
``VSS`` drop lies at the PLL, whose current leaves through the ``VSS``
straps over it. The whole block draws 454.8 mW on the workload at 1.125 GHz
and 429.4 mW at 1.0625 GHz (run 52, estimates), against 506.5 and 478.2 mW
at release 1.4, with the register clock gates of the Furling-ACQ
Specification, section 10, stopping the units that idle.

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
                                                            checked to connect the same pins (run 52)
SPEF                            each level                  extracted parasitics of the routed layout
SDC                             both levels                 every mode of each level at each grade, the grade's
                                                            clock period file, and the port and crossing
                                                            constraints that the block's func and bypass share,
                                                            as the project writes them, with their reasons
SDC, resolved                   both levels                 func, bypass and shift of the block, func and shift
                                                            of the partition at each grade, each resolved on the
                                                            routed layout and standing alone (section 4)
Partition budgets               ``acq_subcarrier``          the port budgets of the partition at each grade, checked
                                                            against that grade's sign-off configuration
Spare cell map                  each level                  every spare gate and flop with its place, tied inputs
                                                            and clock, from the routed layout (section 9)
PLL views                       ``deskew_pll``              LEF, Liberty at the slow, typical and fast corners,
                                                            and the behavioural model
Integration notes               ``furling_acq``             this document
==============================  ==========================  ======================================================

The manifest names the grade of every timing view. The Liberty views and
the SPEF hold at both grades, since only the period differs, and are written
at 1.125 GHz. The partition budgets come for each grade; they do not depend
on the period, so the two files hold the same budgets.

The PLL views are written by the project and stand in for the PLL until the
clocking team's own views arrive. The chip can time the block from its
timing views, or flat through the PLL views with the netlists and SPEF of
both levels, which is how the block's own flat timing runs.

8.1 Views of Outline B
----------------------

Outline B, the layout of both levels for a strip of at most 120 um, is handed
off as a set of its own. ``make OUTLINE=b handoff`` collects it from B's
routed layouts into ``build/b/handoff``, and the base outline's set stays in
``build/handoff``. Outline B is signed off at 1.0625 GHz alone, so its timing
views, resolved constraints and partition budgets are given at that grade
only. Its constraints are the standard grade's mode files of the block, the
partition's mode files of outline B (``acq_subcarrier_b_func.sdc`` and
``acq_subcarrier_b_shift.sdc``) and every file that they source, which
includes B's partition budgets (``acq_subcarrier_b_budgets.sdc``). The
partition budgets of B are checked against ``signoff/acq_subcarrier_b.toml``.
The base outline's set holds none of B's constraint files.

Most files have the same name in both sets, and a resolved partition file of
B keeps the level and mode in its name (``sdc/standard/acq_subcarrier_func.sdc``)
although it comes from B's constraints. Each manifest therefore names the
outline of every view, as ``base`` or ``b``, and a view must be used with the
other views of its own set. The files below serve both outlines and are
marked ``both`` in either manifest.

==============================  ==========================  ======================================================
File                            Level                       Content
==============================  ==========================  ======================================================
``deskew_pll.lef``              ``deskew_pll``              abstract of the PLL
``deskew_pll_<corner>.lib``     ``deskew_pll``              timing views at the slow (``ss``), typical (``tt``) and
                                                            fast (``ff``) corners
``deskew_pll_model.sv``         ``deskew_pll``              behavioural model
``integration.rst``             ``furling_acq``             this document
==============================  ==========================  ======================================================

Every other file is taken from one outline's layouts or written for them.
Outline B's set holds 48 files and the base outline's 60, besides each
manifest, because B's set carries one grade.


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
check measured them on the routed layouts of release 1.7. The limits follow
the 1.125 GHz grade (Specification, section 8.5).

==================  ======  ===========  ================================
Level               Groups  Reach limit  Largest distance
==================  ======  ===========  ================================
``acq_subcarrier``  23      29 um        25.4 um (buf)
``furling_acq``     13      62 um        26.5 um (buf), in the spine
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

Release 1.3 used nine spine spares in this way for the held flag. Release
1.4 builds the flag as ordinary logic on new base layers, so every spare of
both levels is free again.


10 Runs and Estimates
=====================

The checks that stand behind these notes are listed below.

==========================================  =====  ==================================================================
Check                                       Run    Result
==========================================  =====  ==================================================================
Sign-off of the partition                   52     SIGNOFF PASS at both grades, setup +10.5 ps at 1.125 GHz and
                                                   +62.8 ps at 1.0625 GHz at SS, hold +8.0 ps at FF, die
                                                   11,681 um², with its 23 spare groups and four register
                                                   clock gates; release runs PASS at both grades
Sign-off of the block                       52     SIGNOFF PASS at both grades, setup +59.1 ps at 1.125 GHz
                                                   and +111.4 ps at 1.0625 GHz at SS, hold +10.3 ps at FF,
                                                   DRC clean, power 454.82 and 429.41 mW against the goals
                                                   of 455.89 and 430.36 mW (estimates), mutants 26 of 30
                                                   and 19 of 20 in control logic; release runs PASS at both
                                                   grades, and a clean checkout gave the same (run 53)
Flat timing, func and bypass, SS and FF     52     passes at both grades, worst setup +23.3 ps at 1.125 GHz
                                                   and +75.6 ps at 1.0625 GHz at SS, worst hold +8.1 ps at
                                                   FF, every clock of the core family at the grade's period
Clock skew check, SS, TT and FF             52     passes, skew 40.2 ps and insertion 459.6 ps at SS
Four-state simulation                       RTL    every control output known after reset, and the nine
                                                   forwarded clocks known in func and bypass, and exactly
                                                   low through a func reset and in shift, also on the
                                                   routed netlists
Lockstep with release 1.4                   RTL    every port equal in every cycle over 202,267 cycles, with
                                                   release 1.7's read data rule in release 1.4's register
                                                   port
Register reads against core resets          RTL    ``reg_rdata`` right at every acknowledge with a core reset
                                                   of the minimum length at each core cycle from a read's
                                                   access to 24 cycles after it, at four phases
Floorplan and spare check, routed           52     passes at both levels, spare reach 25.4 um (limit 29 um)
                                                   and 26.5 um (limit 62 um), every spare input tied,
                                                   partition utilization 52.6%
SLVT share, routed netlists                 52     1.26% of the partition's cells, 1.14% of all levels
Hand-off views                              52     built, 60 files, with the forwarded clocks' arcs of
                                                   section 3.2, the spare cell maps of section 9, the
                                                   partition budgets for each grade and the grade of each
                                                   timing view in the manifest
Resolved constraints, ten files             52     five modes at two grades, each giving the same slack at
                                                   every port and for the level at SS and FF as the
                                                   project's constraints
Flat netlist against the two levels         52     equal by an equivalence run, register by register, with the
                                                   pins of the 40 SRAMs and the PLL compared and glitches on
                                                   clocks and resets not looked for; and the same instances
                                                   and connections
==========================================  =====  ==================================================================

The following were not run: flat timing at the typical corner, flat timing
that reads the flat netlist itself (the flat timing reads the two levels'
netlists, each with its own parasitics), and any timing with the neighbours'
own boundary registers and crossings. Every power and drop figure rests on the
typical-only SRAM models, and is an estimate. The PLL's views and power are
the project's own, not the clocking team's.
