# ------------------------------------------------------------------------------
# outline_b.mk
# Settings of outline B, the strip of at most 120 um, read before every other
# settings file when OUTLINE=b (specification, section on outline B)
# ------------------------------------------------------------------------------

# Its own folders, beside the base outline's
BUILD = build/b

# Outline B is closed and signed off at the standard grade, 1.0625 GHz, alone.
GRADE = standard

# ==============================================================================
# Partition
# ==============================================================================

# Release 1.5's core area in 421 rows, the most that a die of at most
# 114.3 um holds: 1,884 sites by 421 rows, 101.736 x 113.670 um.
PARTITION_FIXED_CORE = 1884 421

# The four register files no longer fit one column: two columns of two
# against the west edge, the delay lines north and the product histories
# south, with a channel between the columns sized from their pins.
PARTITION_FLOORPLAN_ARGS = --columns 2

# The constraints with the budgets derived for B's crossing
PARTITION_SDC      = constraints/standard/acq_subcarrier_b_func.sdc
PARTITION_SDC_BODY = constraints/acq_subcarrier_func.sdc constraints/acq_subcarrier_b_budgets.sdc
PARTITION_SHIFT_SDC = constraints/standard/acq_subcarrier_b_shift.sdc

# The spare grid follows the wider, lower core: five columns of four rows,
# the base's twenty groups.
PARTITION_SPARE_GRID = 5 4

# Reach limits (um) derived again from B's region slack at the standard grade
# by the formula of the specification's section on spare cells: the tenth
# percentile of the regions' setup slack at SS on B's first routed layouts is
# 152.1 ps in the partition and 197.4 ps in the spine (run 46), which lets the
# mux kind reach 38.0 um in the partition and the XOR kind 55.9 um at the top.
PARTITION_SPARE_REACH = 38
TOP_SPARE_REACH       = 55

PARTITION_SIGNOFF_CONFIGS = acq_subcarrier_b

# B's configuration carries no power goal, so its partition is laid out
# without the base's power test. With the test, B's first partition of
# release 1.7 missed hold by 1.3 ps at FF on scan_in[0] at sign-off (run 52).
PARTITION_POWER_TEST =

# The tree's leaves aim at 45 ps of slew at the slow corner against the
# base's 55. On B's first routed partition one leaf of 61 registers along the
# north edge routed to 74.9 ps at SS against 55.1 ps estimated, and 65.5 ps
# at TT against sign-off's 60 ps (run 45). TT runs at 0.875 of SS there, so
# 60 ps at TT allows 68.6 ps routed at SS, and with the 19.8 ps that the
# routes added, 48.8 ps estimated.
CTS_MAX_SLEW = 45

# ==============================================================================
# Top level
# ==============================================================================

# The spine keeps the base's area over B's core height: 45.630 x 137.430 um
# over 119.340 um.
TOP_FIXED_SPINE = 52.542

TOP_SIGNOFF_CONFIGS = furling_acq_b


# ==============================================================================
# Own checks
# ==============================================================================

# Flat timing at the standard grade alone, on B's sign-off parasitics
OWN_FLAT_TIMING        = flat-timing
FLAT_PARTITION_SIGNOFF = $(BUILD)/signoff/acq_subcarrier_b
FLAT_TOP_SIGNOFF       = $(BUILD)/signoff/furling_acq_b
