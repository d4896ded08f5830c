.. ===========================================================================
.. targets.rst
.. Targets of the ECO that holds the last good results
.. ===========================================================================

==================================
ECO Targets: Hold Last Good Result
==================================

1. Change
=========

Release 1.1 is release 1.0 with one functional change of the spine's south
result registers. A result with the degenerate flag (status bit 8) keeps the
dispersion and the eight deskew offsets of the last result without it, and a
result with the zero-weight flag (bit 9) also keeps the last frequency offset.
Release 1.0 drives zeros in both cases. The RTL change is ``rtl.patch`` in
this folder, on ``spine_output.sv`` alone.

The change is made as an ECO on release 1.0's routed top level. The patched
RTL is synthesized as release 1.0 was, and the equivalence checker compares
the two synthesized netlists register by register. The compare points that
differ are the data inputs of exactly these registers:

================================  =========
Registers                         Count
================================  =========
``south_dispersion``              24
``south_freq_offset``             16
``south_deskew``                  192
Total                             232
================================  =========

Their fan-in cones are taken from the patched netlist down to the nets that
the routed database already carries, matched by structure with buffers seen
through, and the gates that the reconnected registers leave dead are swept
(``make eco-patch`` writes the patch and predicts the sweep on the routed
netlist).

2. Targets
==========

The ceilings below follow from the patch report of that step. Each is a
goal of the ECO's sign-off configuration.

===================  ========  ==============================================================
Figure               Ceiling   Derivation
===================  ========  ==============================================================
``cells_moved``      0         No start cell may move. Start cells are locked in placement.
``cells_resized``    0         Start cells are held from repair, so only new cells are sized.
``cells_removed``    349       The predicted sweep: 232 next-state gates (AO32), 3 select
                               gates and 114 buffers that fed only them. Nothing else may go.
``cells_added``      355       241 copied cells (232 next-state gates and 9 select gates), and
                               at most 114 buffers, as many as the removed cones carried on
                               the same nets toward the same 232 registers.
``nets_rerouted``    1,692     846 nets whose pins change (241 new nets, 491 start nets that
                               gain or lose a load, and at most 114 nets of new buffers), and
                               one neighbour for each that the router may push aside.
===================  ========  ==============================================================

The allowance for neighbours is a judgement and is not derived from the
netlist, because the router's search and repair can rip up any wire that a
new wire crosses.

The other targets are fixed. Pins, pin order, outline, placement and the
clock tree stay as they are, as the frozen check of the sign-off
configuration holds them. The partition's GDS, LEF and Liberty, the PLL's
views, the top's LEF and every mode's constraints must equal release 1.0's
hand-off files, as ``make eco-handoff`` compares them. Every locked limit
holds, since the configuration includes the locked limits file unchanged.
