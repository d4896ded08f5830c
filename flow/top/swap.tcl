# ------------------------------------------------------------------------------
# swap.tcl
# Top-level threshold swap in func, either database
# ------------------------------------------------------------------------------

# SWAP_STAGE names the database: cts, the clock tree database on placement
# estimates, or route, the routed database with its parasitics. The bypass
# mode checks the swapped cells afterwards in a session of its own. The port
# budgets count from the mean register arrival that the constraints take
# when they are read, so they are read once the wires are estimated or
# annotated.

source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/common/vt_swap.tcl

set stage $::env(SWAP_STAGE)
set ::clock_tree_built 1

if {$stage eq "cts"} {
    read_db $::env(RESULTS_DIR)/cts.odb
    read_constraints
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
    set_wire_rc -clock -layer $::env(TOP_TRUNK_LAYER)
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
    set refresh {estimate_parasitics -placement}
} else {
    read_db $::env(RESULTS_DIR)/routed.odb
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/routed.spef
    }
    read_constraints
    set refresh {}
    report_added_hold_buffers cts
}

swap_thresholds $stage $refresh

write_db $::env(RESULTS_DIR)/${stage}_swap_func.odb
