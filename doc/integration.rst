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


2 Hand-Off Views
================

``make handoff`` copies the views below from the routed levels into
``build/handoff``. The current layouts are the partition of run 16 and the
top of run 17, which was built on it.

==============================  ==========================  ======================================================
View                            Level                       Content
==============================  ==========================  ======================================================
GDS                             ``acq_subcarrier``          the hardened partition
GDS                             ``furling_acq``             the top level with the eight partitions merged in
LEF                             ``acq_subcarrier``          abstract of the partition, with its supply pins cut
                                                            into 5.4 um pieces (section 5)
Liberty                         ``acq_subcarrier``          timing views at the slow, typical and fast corners
Netlist                         each level                  Verilog of the partition and of the top level
Netlist                         both levels                 the partition module and the top level in one file
SPEF                            each level                  extracted parasitics of the routed layout
SDC                             ``acq_subcarrier``          func and shift
SDC                             ``furling_acq``             func, bypass and shift, and the port and crossing
                                                            constraints that func and bypass share
PLL views                       ``deskew_pll``              LEF and Liberty at the slow, typical and fast corners
==============================  ==========================  ======================================================

The folder holds no LEF or Liberty of ``furling_acq`` itself. The chip must
derive the block's abstract from its GDS and time the block flat, through the
PLL views, with the netlist and SPEF of both levels. The PLL's behavioural model stays with
the testbench models and is not copied. The budgets are given in the
Specification (section 11) and the Interface Description (section 7).

The PLL views are written by the project and stand in for the PLL until the
clocking team's own views arrive.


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

In func the PLL aligns the block's feedback tap with ``ref_clk`` at its pin,
so the north and south budgets hold against the clock that arrives at
``ref_clk``. On the routed block of run 17 the tap arrives 22.3 ps after the
mean of the port registers at the slow corner, and counted from the tap the
north ports meet setup by 58.9 ps and the south ports meet hold by 13.0 ps.
In bypass the core tree is driven from ``ref_clk`` without deskew, and the
budgets hold only against the mean arrival at the port registers, which lags
``ref_clk`` by the insertion delay (469.2 ps at the slow corner in run 17).


4 Resets and Modes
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
bypass    1                 0                operation on ``ref_clk`` directly, for bring-up without the PLL
shift     either            1                scan shift on ``scan_clk`` through the 36 chains
========  ================  ===============  ===============================================================


5 Power
=======

The core rail (``VDD``, ``VSS``) enters through the block's M8 and M9 mesh,
which must be fed from the bumps above it. The PLL has its own rail,
``VDD_PLL`` at 0.7 V, which must come from dedicated bumps and must not be
joined to ``VDD``. The PLL shares ``VSS`` with the core and draws 5 mW
(7.1 mA). Inside the block ``VDD_PLL`` runs on M8 straps over the PLL and its
halo, where the core's M8 straps stop, and rises to the M9 mesh.

The block's static drop in run 17 is listed below against its share of the
limits in the Specification (section 10). The figures take the bumps as ideal
and spread over every M9 strap, and they rest on the typical-only SRAM models,
so they are estimates.

==============  ===================  ==========
Rail            Drop in the block    Limit
==============  ===================  ==========
``VDD``         0.55% (3.83 mV)      2%
``VSS``         1.50% (10.5 mV)      2%
``VDD_PLL``     0.76% (5.32 mV)      2%
==============  ===================  ==========

The partition's LEF cuts each M5 supply pin into 5.4 um pieces, counted from
the partition's origin. A chip that places the partition itself must cross
each piece with exactly one M8 strap, as the block's mesh does, or the drop
analysis draws the partition's current at points that the grid does not feed.
The whole block draws 473.2 mW on the workload (run 17, an estimate).


6 Pin Edges
===========

The block measures 821.1 x 138.0 um (run 17). Its 1,439 pins sit on the edges
listed below, facing the neighbouring blocks. Each north bus lies above its
partition's own input pins.

=========  ======  =====  ==================================================================================
Edge       Layer   Pins   Placement
=========  ======  =====  ==================================================================================
North      M5      1,041  ``north_sc<k>_*`` above partition k (P0 at the west end), 130 pins each, and
                          ``ref_clk`` above the PLL on the spine axis (x = 414.6 um)
South      M5      244    ``south_*`` along the south edge of the spine, from x = 393.1 to 436.1 um
West       M4      154    ``reg_*``, ``scan_*``, ``core_rst_n`` and ``pll_bypass``, spread from y = 136.6 um
                          down to 1.4 um
East       ``-``   0      none
=========  ======  =====  ==================================================================================

The block uses M2 to M7 for signals and M8 and M9 for its power mesh, so the
chip routes no signals over it.
