# ------------------------------------------------------------------------------
# furling_acq_func.sdc
# Top level, func mode, standard grade
# ------------------------------------------------------------------------------

source constraints/standard/clock_period.sdc
source constraints/furling_acq_func.sdc
