# ------------------------------------------------------------------------------
# acq_subcarrier_shift.sdc
# Partition, scan shift, standard grade
# ------------------------------------------------------------------------------

source constraints/standard/clock_period.sdc
source constraints/acq_subcarrier_shift.sdc
