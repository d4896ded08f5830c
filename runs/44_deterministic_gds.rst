.. ===========================================================================
.. 44_deterministic_gds.rst
.. Cause of the GDS byte difference of run 43, and the base rebuilt
.. ===========================================================================

==============================================================
Run 44: GDS Time Stamps, and the Base Rebuilt with B's Scripts
==============================================================

Run 43 rebuilt release 1.5 from a clean checkout with both DEFs bit for bit,
but its GDS files differed from run 42's. The partition's GDS of run 43
(``e43d49a9…``) and one written again here from the same DEF (``236c1d36…``)
have the same length, 45,761,314 bytes, and differ in 1,146 bytes. Reading
the records shows the first difference in the BGNLIB record and the rest in
the BGNSTR record of each cell: these hold the time of writing, twice each
(2026-12-24 10:49:23 against 06:52:20 in the library header). The layout
writer puts the time there unless told not to.

``flow/gds.py`` now writes with ``gds2_write_timestamps`` off, which writes
zeros. Two writes of the same partition DEF a minute apart then gave the same
file, ``422b09eb…`` both times. The hand-off checksums of the GDS views now
repeat from one build to the next.

The scripts of outline B (run 45) change the build root, the signoff
targets, the partition floorplan script (a second arrangement of the register
files), the partition's clock tree setting (read with ``?=``) and add a stage
on the routed top that mends the slew of the scan control nets. After each
change the base outline was rebuilt from the changed stage onwards, at 8
threads, and compared:

===========================  ======================================  ===============
Level                        Rebuilt from                            ``final.def``
===========================  ======================================  ===============
``acq_subcarrier``           synthesis (new build folder)            ``65f782f1…``, release 1.5's
``furling_acq``              synthesis                               ``477abb07…``, release 1.5's
``furling_acq``              the routed-top swap stage, with the     ``477abb07…``, release 1.5's
                             scan control slew stage added
===========================  ======================================  ===============

The scan control slew stage found no pin over its limit on the base
(``scan control slew: nothing over its limit, layout unchanged``) and wrote
nothing. The floorplan script's output for the base, ``footprint.tcl``, is
byte for byte release 1.5's. The base's layouts are therefore release 1.5's;
only their GDS bytes change, by the time stamps.
