.. ===========================================================================
.. targets.rst
.. Targets of the held flag ECO
.. ===========================================================================

================================
ECO Targets: Held Flag in STATUS
================================

1. Cells
========

The ECO is made on the metal and via layers alone, with the spares that
release 1.2 placed. The targets below stand as goals in the ECO's sign-off
configuration, and the same counts are checked on the DEFs by
``make eco-routes``.

=================  ======  ==================================================
Figure             Limit   Reason
=================  ======  ==================================================
Cells added        0       spares are used where they stand
Cells removed      0       no base cell is left dead, since only one load moves
Cells resized      0       a size change is a base-layer change
Cells moved        0       a move is a base-layer change
=================  ======  ==================================================

2. Rerouted Nets
================

A net is rerouted when its pins change. The plan names every such net, and
the ceiling is their sum, with no allowance for neighbours. The router must
therefore leave every other wire as it was.

=====================================================================  =====
Nets                                                                   Count
=====================================================================  =====
New nets, one on the output of each used spare                         9
Taps that gain a spare input (read load, reset, south valid, status    6
bit 8, address compare, and the cut select)
Tie nets that lose a spare input (``spare_g11_tie0`` to ``tie3``,      6
``spare_g00_tie2``, ``spare_g04_tie2``)
Ceiling                                                                21
=====================================================================  =====

The tie nets follow from the spare map, which names the tie cell on every
spare input.

3. Layers
=========

The new and rerouted nets are held to M2 to M5, with pin access on M1. The
layers that may change are therefore M1 to M5 and V1 to V4. V5 and every
layer above it stand under ``layers`` in the ``[frozen]`` table, together
with the base layers, pins, pin order, outline and clock tree.
