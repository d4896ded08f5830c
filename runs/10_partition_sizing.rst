.. ===========================================================================
.. 10_partition_sizing.rst
.. Correlator width trials at the first synthesis
.. ===========================================================================

=====================================
Run 10: Correlator Width at Synthesis
=====================================

1 Run
=====

The partition was synthesized at the slow corner (SS, RVT and LVT cells, every
register kept under its own name, DFFHQx4 barred) once for each accepted
correlator width. The sizing rule of the specification takes the width whose
partition comes nearest 25,000 synthesized cells, with the throughput
unchanged.

2 Results
=========

The cell counts and areas are listed below. The area includes 1,605 um² of
SRAM from the Liberty views.

==========  ========  ===============  ===========
CORR_BITS   Cells     Area (um²)       Chosen
==========  ========  ===============  ===========
5           17,047    4,093
6           20,555    4,514
7           23,282    4,959
8           25,687    5,248            yes
==========  ========  ===============  ===========

The width of 8 bits was set as the default of ``acq_subcarrier`` and of the
reference model. The product rounding shift is then 2 bits.

3 Notes
=======

With the full-adder cells barred from synthesis, the partition reached 29,134
cells at 8 bits and 7 bits would have been nearest. That trial gained 33 ps
on an older RTL whose correlator stage was longer. After the RTL shortened
that stage, the cells were allowed again, because the gain no longer paid for
14% more cells.
