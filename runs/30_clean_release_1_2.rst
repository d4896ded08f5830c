.. ===========================================================================
.. 30_clean_release_1_2.rst
.. Recorded figures, release runs and clean build of release 1.2
.. ===========================================================================

=================================================================
Run 30: Recorded Figures, Release Runs and Clean Build, Release 1.2
=================================================================

Release 1.2's figures were recorded from the layouts of run 29 with
``signoff run --record`` for each level (partition SIGNOFF PASS, top SIGNOFF
OPEN on the mutant score), and ``runs/signoff.csv`` was committed with them
at commit ``cb49be8``. The release runs on the same layouts then gave::

    SIGNOFF PASS acq_subcarrier: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF FAIL furling_acq (not signed off): 29 passed; failed: mutants;
        not applicable: frozen, antenna, rebuilt, faults

A release counts the mutant score as a failure, so the top fails on it
alone, as releases 1.0 and 1.1 did, with the same five survivors. Every
other check passed, the record among them. The partition's first release
run failed its routing check when the kernel ended one of the check's
routing processes for lack of memory (``openroad exited with -9``), while
the clean build below and the top's release run shared the machine. It was
run again alone beside the clean build and passed.

A clone of commit ``cb49be8`` with an empty build folder then ran
``make signoff``, ``make handoff`` and ``make handoff-faults`` in turn at the
flow's 8 threads.

=================  ====================  ======================================
Configuration      ``make signoff``      Layout
=================  ====================  ======================================
acq_subcarrier     SIGNOFF PASS          the DEF of run 29, bit for bit
furling_acq        SIGNOFF OPEN          the DEF of run 29, bit for bit
=================  ====================  ======================================

``make signoff`` ended with exit code 0 after about 48 minutes, with the
machine shared by the release runs. The record passed at both levels.
Every own script passed, the floorplan and spare items on the placed and
the routed layouts among them, and each check on a bad input failed as
intended.

``make handoff`` built the 40 views and the two spare maps (253 spare gates
and flops in 23 groups in the partition, 143 in 13 groups in the spine,
every input tied), proved the flat netlist equal to the two levels and read
each resolved constraint file back with the same slacks. ``make
handoff-faults`` passed its 8 items, the new one among them: the spare map
failed on a partition with ``spare_g00_nand0/A`` cut from its tie cell. The
three targets took 52 minutes in all.

The GDS files of the clean build differ from run 29's by their checksums
alone, which hold the time of writing; the DEFs, from which they are
streamed, are equal. CI (``.ci/run``) on a clean clone with an empty HOME
passed 12 steps and failed none in 9.5 minutes, at commit ``e9eae9a``, the
last that changes a script before this record.
