.. ===========================================================================
.. 50_floorplan_check_limits.rst
.. Floorplan check reads its die goals and column plan
.. ===========================================================================

=====================================================================
Run 50: The Floorplan Check Reads Its Die Goals and Its Column Plan
=====================================================================

Up to release 1.6 the floorplan check held the partition's and the top's
die area goals (11,700 and 114,000 um²), outline B's die height goal
(120 um), B's two register file columns and the channel's share of the
tracks (0.5) as constants of its own. A change of B's settings or limits
could therefore leave the check passing on figures that the build no longer
used.

The check now reads the area and height goals from the ``[[goal]]`` entries
of the locked limits of each sign-off configuration of the level
(``signoff/<configuration>.limits.toml``, given by make as ``--limits``),
and the column count and channel share from the options that the
partition's floorplan stage receives (``PARTITION_FLOORPLAN_ARGS``, given
as a setting). The base is signed off with two configurations a level, and
the check holds the layout to the smaller goal of the two, which are equal
today. Every level needs its area goal, and B's top its height goal. A
missing file, a missing or repeated goal, a value that is not a positive
number, an unknown or unparsable floorplan option and a column count that
the floorplan cannot lay out each end the check with a read failure; none
falls back to a figure of its own.

The check's 84 tests became 107. The new ones lower each goal in a copy of
the limits file, break the file in eight ways, give B's layout a setting of
one column, and narrow the channel share, and each must fail. Run against
a copy of ``furling_acq_b.limits.toml`` whose area goal was lowered to
110,000 um², the check failed as it should::

    FAIL  die area                113,196.0 um2, die 944.244 x 119.880 um (limit 110,000 in /tmp/furling_acq_b.limits.toml)
    PASS  die height              119.880 um with partition dies of 114.210 um (limit 120 for outline B in /tmp/furling_acq_b.limits.toml)
    top: 1 of 16 items failed

B's partition with ``PARTITION_FLOORPLAN_ARGS="--columns 1"`` failed its
column item (``not in one column``, 1 of 13 items), and a copy of the
limits with the height goal removed failed to read (``no goal
die_height_um``, exit code 2).

On the real layouts of both outlines, placed and routed, every item passed
and every report line was the same as before the change, apart from the
die lines, which now name the file of their limit::

    PASS  die area    113,931.2 um2, die 825.768 x 137.970 um (limit 114,000 in signoff/furling_acq_1125.limits.toml and signoff/furling_acq.limits.toml)
    PASS  die height  119.880 um with partition dies of 114.210 um (limit 120 for outline B in signoff/furling_acq_b.limits.toml)
    107 passed in 181.54s

The aspect target of about 6:1 and the plan's count of four register files
are still constants of the check, since neither is in the limits or the
outline's settings.
