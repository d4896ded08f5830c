# ------------------------------------------------------------------------------
# furling_acq_func.sdc
# Top level, func mode, 1,125 MHz grade
# ------------------------------------------------------------------------------

source constraints/fast/clock_period.sdc
source constraints/furling_acq_func.sdc
