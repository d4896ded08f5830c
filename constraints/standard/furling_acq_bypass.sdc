# ------------------------------------------------------------------------------
# furling_acq_bypass.sdc
# Top level, PLL bypass, standard grade
# ------------------------------------------------------------------------------

source constraints/standard/clock_period.sdc
source constraints/furling_acq_bypass.sdc
