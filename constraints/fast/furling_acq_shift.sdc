# ------------------------------------------------------------------------------
# furling_acq_shift.sdc
# Top level, scan shift, 1,125 MHz grade
# ------------------------------------------------------------------------------

source constraints/fast/clock_period.sdc
source constraints/furling_acq_shift.sdc
