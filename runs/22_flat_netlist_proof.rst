.. ===========================================================================
.. 22_flat_netlist_proof.rst
.. Equivalence run of the flat hand-off netlist
.. ===========================================================================

======================================
Run 22: Flat Netlist Equivalence Proof
======================================

1 Purpose
=========

The hand-off's flat netlist of the whole design had been shown equal to the
top level and its partition only by a compare of the linked netlists,
instance by instance and pin by pin. This run adds a proof by the
equivalence checker, which reads both sides with the cells' logic and
compares every register's next state and every output.

2 Clean Build
=============

A clone of commit ``9e6cb5e`` with an empty build folder ran
``make handoff`` and then ``make handoff-faults``, both with exit code 0.
The routed DEF of each level came out with the same checksum as in the
release build (run 21) and so in runs 18 and 20, so the hand-off views are
those of release 1.0.

3 Result
========

The reference is the top level's routed netlist with the partition's routed
netlist; the candidate is the flat netlist. Tap and fill cells are left out
of both. Registers are paired one to one, and the 40 SRAMs and the PLL are
compared at their pins.

==================================  ==========================================
Item                                Figure
==================================  ==========================================
Verdict                             equal, with the proof's certificate checked
Registers, each side                40,691
Outputs compared                    322
Macro input pins compared           5,210 (41 macros)
Compare points                      168,287, all common, none open
Time                                5 s wall at 8 threads, 0.8 GB
Connection compare                  2,064,373 instances, 279,231 nets and
                                    1,053,466 connections on each side, equal
==================================  ==========================================

The proof does not look for glitches on clocks or resets, which is the
setting that a design with several clocks needs here; the two sides have
the same cells on every clock and reset net, as the connection compare
shows.

4 Checks on Bad Inputs
======================

``make handoff-faults`` tied the input of the flat netlist's first inverter
low. The equivalence run then ended with "netlists differ" and failed, as
intended. The other hand-off checks failed on their bad inputs as in
run 21: a flat netlist without ``u_sc3``, an abstract without the
``ref_clk`` pin, a timing view without a forwarded clock's arc, budgets
against changed sign-off entries, and a hand-off folder with an empty and a
missing file.
