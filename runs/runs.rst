.. ===========================================================================
.. runs.rst
.. Table of the implementation runs
.. ===========================================================================

=================
Furling-ACQ Runs
=================

1 Table
=======

Every run that decided something is listed below with a record of its own in
this folder. Setup is the worst slack at the slow corner and hold the worst at
either corner, both with 5% derates and the clock uncertainty. A dash means
that the run did not reach the stage that gives the figure.

=====  ===============  ====================  =========  ======  ========  ========  =====  ==============
Run    Level            Stage reached         Setup      TNS     Hold      Overflow  DRC    Area
=====  ===============  ====================  =========  ======  ========  ========  =====  ==============
10     acq_subcarrier   synthesis             ``-``      ``-``   ``-``     ``-``     ``-``  5,248 um² (8 bits)
01     acq_subcarrier   clock tree            +27.7 ps   0       +10.0 ps  ``-``     ``-``  5,925 um²
02     acq_subcarrier   sign-off, GDS         +31.2 ps   0       +9.8 ps   0         0      die 12,031 um², 50.1%
12     acq_subcarrier   sign-off PASS         +31.2 ps   0       +9.8 ps   0         0      die 12,031 um², 50.1%
11     furling_acq      placement             +57.4 ps   0       ``-``     ``-``     ``-``  die 116,850 um²
=====  ===============  ====================  =========  ======  ========  ========  =====  ==============

Run 11 first failed at −2,487 ps with a merged clock mux, and its record gives
both figures. Hold at placement is left out because the clocks were ideal.
