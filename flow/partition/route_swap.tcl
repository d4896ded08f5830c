# ------------------------------------------------------------------------------
# route_swap.tcl
# Partition threshold swap on the routed database
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/common/route.tcl
source $::env(FLOW_DIR)/common/vt_swap.tcl

# The parasitics come first, because the port budgets count from the mean
# register arrival that the constraints take when they are read.
read_db $::env(RESULTS_DIR)/routed.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/routed.spef
}
set ::clock_tree_built 1
read_constraints

report_added_hold_buffers cts

# A swap keeps the footprint and the pins, so the wires stand as routed.
swap_thresholds route {}
swap_thresholds route_regions {} regions

save_stage final
write_verilog $::env(RESULTS_DIR)/final.v

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

extract_final final

set reports $::env(RESULTS_DIR)/reports
report_stage final
report_clock_arrivals $reports/final_clock.txt
report_clock_skew -digits 1 > $reports/final_skew.txt
report_clock_latency -digits 1 > $reports/final_latency.txt
