.. ===========================================================================
.. 35_fast_grade_first_layouts.rst
.. Gap at 888.889 ps and the first partition layouts
.. ===========================================================================

==========================================================
Run 35: Gap at 888.889 ps and the First Partition Layouts
==========================================================

Release 1.4 closes one layout at the 1,125 MHz grade (888.889 ps) with
revision 1.3 in the sources. Before any change, release 1.2's routed layouts
(commit ``cb49be8``, rebuilt bit for bit in a build of their own) were timed
at 888.889 ps with release 1.2's constraints and the period changed, on the
router's own extraction (``make worst-paths`` with ``WORST_*`` naming that
build and a copy of those constraints). The twenty worst setup paths at SS
by class:

=========  ===========  ==============================================
Level      Worst setup  Classes of the 20 worst
=========  ===========  ==============================================
Partition  −24.4 ps     correlator and metric 18, running-sum loop 2
Top        +1.1 ps      fit datapath 13, north inputs 7
=========  ===========  ==============================================

The router's extraction reads 6 ps below the sign-off's on the partition
(−18.3 ps in the plan's table) and 13 ps below it at the top (+13.7 ps).

1. Partition Budgets at 888.889 ps
==================================

The partition's north budgets were first derived again with the 5% derates
on the whole tap and register branches, about 486 ps each at SS and 310 ps
at FF, which gave 515 ps of setup and −81 ps of hold. Synthesized at the
fast grade, the partition reached the clock tree at −0.6 ps of setup and
−20.2 ps of hold at FF, and the routing stage stopped at its guard::

    Error: route.tcl, 42 timing too far off for detailed routing:
        setup -0.612 ps, hold -20.188 ps

Every failing hold path was a north input (``sc_sof`` and ``sc_data``), and
so were the 20 worst setup paths. The partition's own session already
derates its tree: a north input path is launched from the mean arrival late
(207.0 ps at SS) and captured early (185.7 ps), 21 ps apart, and 16 ps apart
at FF. The derivation had counted the partition's part of both branches
twice. The derates now cover only the top's part, 486 − 176 = 310 ps at SS
and about 185 ps at FF, so 31 ps and 19 ps, which gives 497 ps and −69 ps
(section 11.2 of the specification).

2. Window of the North Inputs
=============================

With 497 and −69 ps the partition routed at +1.6 ps of setup and +1.0 ps of
hold in the routing stage. The sign-off of the fast grade then failed on
setup alone::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.001298 ns (at least 0), sc_data[10] to
            u_input.data_port[10]$_DFF_P_/D; 3 of 9611 endpoints miss

Hold was +1.9 ps at FF. A north input goes straight to its port register,
so its path must take at least 101 ps at FF (69 budget, 10 uncertainty,
16 of derated tree and 6 of hold time) and at most 324 ps at SS. Hold repair
had filled it with nine RVT ``BUFx2`` of about 12 ps at FF and 30 ps at SS
each. The RVT buffer's spread between the corners, 2.4 to 2.5 on these
loads, left no window between the two bounds. LVT buffers spread less (the
kit's tables give 1.90 for RVT, 1.74 for LVT and 1.63 for SLVT at the
lightest load), so repair now takes its buffers from LVT alone. The next
layout routed at +12.1 ps of setup and +5.2 ps of hold, with north inputs
still the 20 worst paths.

3. What Failed or Went Unchecked
================================

The first synthesis of the fast grade read its constraints only in part,
because the grade's file sources the mode's file and synthesis may read only
from named folders. It went untimed, built for area, and no step stopped.
Synthesis now reads from ``constraints/`` and stops on any warning about its
constraints, which was seen once on the same input. The sign-off of the
layout of section 2 also failed on the shift mode's north budgets, which
still gave the standard grade's −50 ps, and on the workload's period. Both
configurations' constraints and the fast grade's workload argument were
corrected before the next run.
