# ------------------------------------------------------------------------------
# worst_paths.tcl
# Worst setup paths of a routed level at one corner
# ------------------------------------------------------------------------------

# WORST_LIBS: the corner's Liberty files; WORST_LEFS, WORST_DEF, WORST_SPEF,
# WORST_SDC; WORST_OUT: the report; WORST_COUNT paths over all groups

foreach lib $::env(WORST_LIBS) {
    read_liberty $lib
}
foreach lef $::env(WORST_LEFS) {
    read_lef $lef
}
read_def $::env(WORST_DEF)
read_spef $::env(WORST_SPEF)

# Port budgets count from the mean register arrival, which needs the tree
# marked as built and the parasitics read first.
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)

report_checks -path_delay max -group_path_count $::env(WORST_COUNT) -digits 1 > $::env(WORST_OUT)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
