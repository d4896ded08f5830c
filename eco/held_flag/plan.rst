.. ===========================================================================
.. plan.rst
.. Plan of the held flag ECO from spine spares
.. ===========================================================================

=============================
ECO Plan: Held Flag in STATUS
=============================

1. Function
===========

Revision 1.2 of the specification adds the sticky flag ``HELD`` as bit 11
of ``STATUS``. It is set at the end of each core cycle in which the south
registers show a result (``south_valid``) with status bit 8, cleared by a
read of ``STATUS`` and by a core reset, and a read in the cycle that sets it
returns the value from before that result. The RTL change is ``rtl.patch``
in this folder, on ``spine_regs.sv`` alone. In gates it is the next state

::

    held_next = reset_n & (valid & status8 | held & ~(load & address2))

and one more term in the read select of bit 11, which is zero for
``STATUS`` in release 1.2:

::

    select11' = select11 | address2 & held

where ``load`` is the core side's read load (``access & ~reg_write`` or a
core reset) and ``address2`` is ``reg_addr == 0x02``. Every other register
and bit is unchanged.

2. Taps
=======

The fix is made from the spine's spares alone, on release 1.2's routed top.
``connect.tcl`` finds each net from register and port names that the
layout keeps (``read_data[11]``, ``core_ack``, the core reset synchronizer,
``south_valid``, ``south_status[8]`` and ``reg_addr``), checks the gate
structure around it and takes the copy of each buffer tree nearest to the
spare among those routed on M5 and below. The taps on release 1.2's
database are listed below (``make eco-plan``).

=============  ==============  ==========================================  =====================================
Tap            Net             Driver                                      Function
=============  ==============  ==========================================  =====================================
load           ``_05017_``     AO32x1 at (387.4, 88.2) um                  read load of the core side
reset_n        ``_04178_``     INVx2 at (388.2, 87.6) um, and its tree     synchronized core reset, low active
valid_n        ``_03666_``     ``south_valid`` flop, QN                    ``south_valid`` inverted
status8_n      ``_00009_``     ``south_status[8]`` flop, QN, and its tree  status bit 8 inverted
address2_n     ``_05058_``     OR4x2 at (386.1, 134.6) um, and its tree    ``reg_addr != 0x02``
select11_n     ``_05156_``     AND4x1 at (391.3, 121.9) um                 read select of bit 11, inverted
=============  ==============  ==========================================  =====================================

The select is cut at its gate. Its one load (``rebuffer4175``, the head of
the buffer chain to ``read_data[11]``) moves to the output of the read
select spare, and the gate feeds that spare. No other base cell pin moves,
so no base cell input is freed.

3. Spares
=========

The spares are taken from the spine's spare map by name. Group ``spare_g11``
is the register block's own group. Status bit 8 is registered at the south
edge, 103 um below it, so two spare buffers of the grid groups in the same
column relay it, each within the reach limit of 69 um. The distances below
are Manhattan, from the spare's centre to the nearest pin of each input net
and to the farthest load of its output.

=================  ===================  =========================================  ===========  ===========
Role               Spare                Function                                   Input (um)   Output (um)
=================  ===================  =========================================  ===========  ===========
load inverter      ``spare_g11_inv0``   ``~load``                                  34.8         0.4
status read        ``spare_g11_nor0``   ``load & address2``                        0.9          0.5
set or keep        ``spare_g11_oai0``   ``valid & status8 | held & ~read``         55.3         0.9
reset gate         ``spare_g11_nand0``  ``~(reset_n & set_or_keep)``               4.3          0.6
next inverter      ``spare_g11_inv1``   ``held_next``                              0.6          2.4
register           ``spare_g11_flop0``  ``HELD``, QN as ``held_n``                 2.7          2.4
read select        ``spare_g11_mux0``   ``select11_n & (address2_n | held_n)``     10.0         24.6
south relay        ``spare_g00_buf0``   ``status8_n``                              1.7          56.0
middle relay       ``spare_g04_buf0``   ``status8_n``                              56.0         55.1
=================  ===================  =========================================  ===========  ===========

Every used spare keeps its other inputs on its group's tie cells, and the
flop keeps ``SE`` and ``SI`` tied low. The old drivers with the longest new
wire are the read load's AO32x1 (34.8 um) and the ``south_valid`` flop
(35.2 um, an x4 cell).

4. Clock of the New Register
============================

``spare_g11_flop0`` has been a sink of leaf net
``clknet_leaf_16_clock_tap_u_sc3_net6160`` since release 1.2's layout. That
leaf is reached from the core clock's root through buffers alone and drives
24 spine registers of the capture and fit blocks, so the flop is clocked as
they are. The ECO moves only its ``D`` and ``QN``, and the tree keeps its
cells, places and sinks. No change to the tree is needed.

5. Expected Slack
=================

A trial connection on release 1.2's database was timed with the flow's
constraints, which hold the locked uncertainty (28 ps setup, 10 ps hold)
and the 5% OCV derate. The new nets have no extraction before they are
routed, so the trial and the start were both timed with placement
estimates, and the change is added to the start's extracted slack. The
estimates run pessimistic on this design (180.4 ps against 376.4 ps
extracted at the read word's bit 11).

==========================================  ==================  ===============  ===============  ==============
Path                                        Start extracted     Start estimate   Trial estimate   Expected
==========================================  ==================  ===============  ===============  ==============
Into ``HELD``, setup at SS                  new                 new              +556.9           +556.9
Into ``HELD``, from ``south_status[8]``     new                 new              +451.5           +451.5
Into ``HELD``, hold at FF                   new                 new              +44.5            +44.5
Read word bit 11, setup at SS               +376.4              +180.4           +114.2           +310.2
Read word bit 11, hold at FF                +51.7               +53.9            +53.9            +51.7
Through ``south_valid``, setup at SS        +129.6              +113.5           +91.4            +107.5
Through the read load, setup at SS          +394.8              +213.1           +159.5           +341.2
==========================================  ==================  ===============  ===============  ==============

Every path keeps more than 100 ps of setup slack at SS, so the fix can be
made from spares alone, and no base-layer change is needed.

6. Routing
==========

Only nets whose pins change are routed. A net that loses a pin loses its
wire, and a tapped net keeps its wire and gains a branch. Every touched net
is held to M2 to M5, and the taps are chosen among copies routed there,
because a layer range on a net with wire above it would route it anew. M6
and above, which carry the partitions' report buses, the clock trunk and
the power straps, therefore keep release 1.2's wires.
