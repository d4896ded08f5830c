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

The views handed to chip integration are listed below. ``make handoff``
collects them from the routed levels into one folder.

==============================  ==========================  ======================================================
View                            Level                       Content
==============================  ==========================  ======================================================
GDS                             ``acq_subcarrier``          the hardened partition
GDS                             ``furling_acq``             the top level with the partitions merged in
LEF                             ``acq_subcarrier``          abstract of the partition as the top places it
Liberty                         ``acq_subcarrier``          timing views at the slow, typical and fast corners
Netlist                         both levels and flat        Verilog of each level, and both in one file
SPEF                            both levels                 extracted parasitics for flat timing
SDC                             both levels                 one file per mode (func, bypass, shift)
PLL views                       ``deskew_pll``              LEF and Liberty at three corners
PLL model                       ``deskew_pll``              behavioural model for simulation, in the testbench
                                                            models
Budgets                         both levels                 top-level budgets in the Specification, section 11,
                                                            partition budgets in the Interface Description,
                                                            section 7
==============================  ==========================  ======================================================

The PLL views are written by the project and stand in for the PLL until the
clocking team's own views arrive. The chip must time the block flat, through
the PLL model, with the SPEF of both levels.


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
``ref_clk``. In bypass the core tree is driven from ``ref_clk`` without
deskew, and the budgets hold only against the mean arrival at the port
registers, which lags ``ref_clk`` by the insertion delay.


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
joined to ``VDD``. The PLL shares ``VSS`` with the core. The IR budgets of both
rails are given in the Specification, section 10, and the block meets its own
share of them.


6 Pin Edges
===========

The pins sit on the edges listed below, facing the neighbouring blocks.

=========  ==================================================================================================
Edge       Pins
=========  ==================================================================================================
North      ``north_sc<k>_*`` above partition k (P0 at the west end), ``ref_clk`` above the PLL at the north end
           of the spine
South      ``south_*``, at the spine
West       ``reg_*``, ``scan_*``, ``core_rst_n``, ``pll_bypass``
East       none
=========  ==================================================================================================

The block uses M2 to M7 for signals and M8 and M9 for its power mesh, so the
chip routes no signals over it.
