# ------------------------------------------------------------------------------
# acq_subcarrier_shift.sdc
# Partition, scan shift, 1,125 MHz grade
# ------------------------------------------------------------------------------

source constraints/fast/clock_period.sdc
source constraints/acq_subcarrier_shift.sdc
