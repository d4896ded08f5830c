# ------------------------------------------------------------------------------
# swap.tcl
# Partition threshold swap on the clock tree database
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/common/vt_swap.tcl

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Port budgets count from the mean register arrival, taken when the
# constraints are read, so they are read again on the estimates.
read_sdc $::env(SDC_FILE)

swap_thresholds cts {estimate_parasitics -placement}
swap_thresholds cts_regions {estimate_parasitics -placement} regions
write_hold_buffers cts

report_stage_paths swap
report_slack_summary

save_stage swap
