.. ===========================================================================
.. 34_clean_release_1_3.rst
.. Clean build of release 1.3
.. ===========================================================================

=====================================
Run 34: Clean Build of Release 1.3
=====================================

A clean checkout of commit ``6356d05`` with an empty ``build/`` ran ``make
signoff`` and then ``make handoff``. ``make signoff`` rebuilt release 1.2
from the sources and the ECO on its routed top, and ended with exit status
0 after 53 minutes, with the verdicts below::

    SIGNOFF PASS acq_subcarrier: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF OPEN furling_acq (not signed off): 29 passed; open: mutants;
        not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN furling_acq_eco (not signed off): 30 passed; open: mutants;
        not applicable: antenna, rebuilt, faults

The ECO's record item passed against the figures recorded in run 33. The
own scripts passed on release 1.2 and on the ECO. The only FAIL line in the
log is the SLVT check's own test on a netlist renamed to SLVT, which must
fail. The three routed DEFs came out bit for bit as those of runs 29 and
33.

=========  ======================================
Layout     DEF checksum (MD5)
=========  ======================================
Partition  ``7bc85b04a98448d3641c4836ab85c5ed``
Top        ``4ae9115289c68eb38d582f3167895bc8``
ECO        ``825cf219d59ed71c403d50003925f29c``
=========  ======================================

``make handoff`` built release 1.2's views and release 1.3's, and compared
the two releases' 40 files. Twelve changed, all of the top: its GDS,
netlists, SPEF, the six Liberty views, the forwarded clock latencies and
the spare map. The partition's views, the PLL's, the top's LEF, the
constraints and the integration notes are the same files.

``make handoff-faults`` was not run again, since no hand-off check changed
except the spare map, whose own tests ran in CI.
