.. ===========================================================================
.. 23_resolved_constraints.rst
.. Hand-off constraints resolved on the routed layout
.. ===========================================================================

=====================================
Run 23: Resolved Hand-Off Constraints
=====================================

1 Purpose
=========

The project's constraints count the port budgets from the registers' mean
clock arrival through a procedure of the sign-off installation, which a
chip integrator does not have, and the top's mode files source a shared
file. This run adds to the hand-off each mode of each level resolved on the
routed layout: the procedure's reference pin and every constraint are
written out with their values, and the file needs nothing else.

2 Clean Build
=============

A clone of commit ``294db99`` with an empty build folder ran
``make handoff`` and then ``make handoff-faults``, both with exit code 0, in
about four minutes together. The routed DEF of each level came out with the
same checksum as in runs 18, 20, 21 and 22. The manifest lists 40 files.

3 Result
========

Each resolved file was read back in a fresh session on the routed layout
with the slow and fast corners loaded, as the flow loads them, and compared
with the project's constraints: the worst setup and hold slack of every
port, and the level's worst slack and total negative slack, to 0.01 ps.

========================  =====  ==============================================
Mode                      Ports  Reference pin of the mean arrival (budgets)
========================  =====  ==============================================
``furling_acq`` func      1,451  a ``core_clk`` register of the fit, and a
                                 ``reg_clk`` register of the register port
``furling_acq`` bypass    1,451  as in func for the register port; the north
                                 and south budgets count from the forwarded
                                 clocks
``furling_acq`` shift     1,451  a ``scan_clk`` register of the report stage
``acq_subcarrier``        210    a correlator register, in func and shift
========================  =====  ==============================================

All five read-backs gave the same figures at every port and for the level.
The slacks of these sessions are the flow's, with its parasitics and both
corners in one session; the sign-off figures stay those of runs 18 and 20.

4 Checks on Bad Inputs
======================

``make handoff-faults`` left out the two delays of ``north_sc0_sof`` from
the top's resolved func constraints. The read-back then failed::

    FAIL  furling_acq_func.sdc: 1 slacks differ from the project's constraints, such as port north_sc0_sof: setup and hold INF INF ps against 73.49 44.84

The other hand-off checks failed on their bad inputs as in run 22.

5 Limits
========

The reference pin is the register nearest the mean arrival on this layout.
A changed layout moves the mean, so the resolved files must be written
again from it; ``make handoff`` does that whenever a level's DEF or SPEF
changes. The resolved files carry no comments; the reasons for each
constraint and exception stay in the project's constraints, which the
hand-off carries beside them.
