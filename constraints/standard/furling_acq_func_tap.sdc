# ------------------------------------------------------------------------------
# furling_acq_func_tap.sdc
# Top level, func with tap budgets, standard grade
# ------------------------------------------------------------------------------

source constraints/standard/clock_period.sdc
source constraints/furling_acq_func_tap.sdc
