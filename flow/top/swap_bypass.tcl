# ------------------------------------------------------------------------------
# swap_bypass.tcl
# Top-level threshold swap checked in PLL bypass
# ------------------------------------------------------------------------------

# The func session swapped the cells on its list. Here the bypass mode,
# where the core clock enters at ref_clk, times them again, and every cell
# whose paths fell below the hold guard goes back.

source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/common/route.tcl
source $::env(FLOW_DIR)/common/vt_swap.tcl

set stage $::env(SWAP_STAGE)
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(TOP_BYPASS_SDC)

read_db $::env(RESULTS_DIR)/${stage}_swap_func.odb

if {$stage eq "cts"} {
    read_constraints
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
    set_wire_rc -clock -layer $::env(TOP_TRUNK_LAYER)
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
    check_swaps_in_mode cts bypass {estimate_parasitics -placement}
    write_hold_buffers cts
    save_stage swap
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/routed.spef
    }
    read_constraints
    check_swaps_in_mode route bypass {}

    save_stage final
    write_verilog $::env(RESULTS_DIR)/final.v

    # The session holds the bypass mode, so the final figures here are
    # those of bypass. The func session before it gave the func figures.
    extract_final final
    report_stage final_bypass
}
