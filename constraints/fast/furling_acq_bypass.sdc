# ------------------------------------------------------------------------------
# furling_acq_bypass.sdc
# Top level, PLL bypass, 1,125 MHz grade
# ------------------------------------------------------------------------------

source constraints/fast/clock_period.sdc
source constraints/furling_acq_bypass.sdc
