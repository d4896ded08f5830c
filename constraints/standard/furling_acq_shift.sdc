# ------------------------------------------------------------------------------
# furling_acq_shift.sdc
# Top level, scan shift, standard grade
# ------------------------------------------------------------------------------

source constraints/standard/clock_period.sdc
source constraints/furling_acq_shift.sdc
