# ------------------------------------------------------------------------------
# route.tcl
# Partition global and detailed routing, fill
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/common/route.tcl

read_db $::env(RESULTS_DIR)/swap.odb
set ::clock_tree_built 1
read_constraints

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# ==============================================================================
# Global route
# ==============================================================================

# Signals stay on M2 to M5, since M6 and up belong to the top level.
set_route_layers $::env(MAX_ROUTING_LAYER)

route_from_scratch $reports/congestion.rpt $::env(MAX_ROUTING_LAYER)

estimate_parasitics -global_routing
report_stage global_route

# ==============================================================================
# Repair on global routes
# ==============================================================================

global_route -start_incremental
repair_design
repair_setup_hold
detailed_placement
global_route -end_incremental
route_from_scratch $reports/congestion_repaired.rpt $::env(MAX_ROUTING_LAYER)

estimate_parasitics -global_routing
report_stage global_route_repaired

check_route_guard
save_stage global_route

# ==============================================================================
# Detailed route
# ==============================================================================

route_details $::env(MAX_ROUTING_LAYER)

set violations [finish_route]
puts "router violations: $violations"
if {$violations > 0} {
    error "$violations routing violations are left, see $reports/route_drc.rpt"
}

# ==============================================================================
# Fill
# ==============================================================================

fill_and_save routed

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

extract_final routed

report_stage route
report_clock_arrivals $reports/route_clock.txt
report_clock_skew -digits 1 > $reports/route_skew.txt
report_clock_latency -digits 1 > $reports/route_latency.txt
