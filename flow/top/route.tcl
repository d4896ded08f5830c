# ------------------------------------------------------------------------------
# route.tcl
# Top-level global and detailed routing, fill
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock.tcl
source $::env(FLOW_DIR)/common/route.tcl

read_db $::env(RESULTS_DIR)/swap.odb
set ::clock_tree_built 1
read_constraints

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# ==============================================================================
# Global route
# ==============================================================================

# M2 to M7 in the spine and channels. Over the partitions their abstract
# blocks M1 to M5, so only M6 and M7 pass there. M8 and M9 carry power.
set_route_layers $::env(TOP_MAX_ROUTING_LAYER)

route_from_scratch $reports/congestion.rpt $::env(TOP_MAX_ROUTING_LAYER)

estimate_parasitics -global_routing
report_stage global_route

# ==============================================================================
# Clock branches on global routes
# ==============================================================================

# The tree was balanced on placement estimates, which price the long trunk
# segments over the partitions higher than their routes. The branches are
# brought together again on the global routes, to the latest of them.
# The register port's branch keeps the balance of the tree stage: on the
# global routes it read 130 ps shorter than its extraction later showed.
source $::env(RESULTS_DIR)/clock_branches.tcl
set core_branches [dict filter $clock_branches script {name branch} {expr {[llength $branch] < 4}}]
global_route -start_incremental
set heads [get_cells [lmap branch [dict values $core_branches] {lindex $branch 1}]]
set head_nets [get_nets -of_objects [get_pins -of_objects $heads -filter {direction == input}]]
unset_dont_touch $heads
unset_dont_touch $head_nets
set arrivals [report_branches $core_branches "global route" global_routing]
set core_branches [balance_branches $core_branches [tcl::mathfunc::max {*}[dict values $arrivals]] \
    global_routing]
set clock_branches [dict merge $clock_branches $core_branches]
set_dont_touch $heads
set_dont_touch $head_nets

# The forwarded clocks follow their references again.
set forward_branches [dict filter $clock_branches script {name branch} {expr {[lindex $branch 0] eq "forwarded"}}]
set heads [get_cells [lmap branch [dict values $forward_branches] {lindex $branch 1}]]
set head_nets [get_nets -of_objects [get_pins -of_objects $heads -filter {direction == input}]]
unset_dont_touch $heads
unset_dont_touch $head_nets
set forward_branches [balance_branches $forward_branches \
    [forward_targets $forward_branches global_routing] global_routing]
set clock_branches [dict merge $clock_branches $forward_branches]
set_dont_touch $heads
set_dont_touch $head_nets
if {[llength $::trunk_cells]} {
    protect_trunk
}

# ==============================================================================
# Repair on global routes
# ==============================================================================

repair_design
repair_setup_hold
detailed_placement
global_route -end_incremental

# The incremental pass leaves a track or two of overflow in the band under
# the PLL halo, so all nets are routed again.
route_from_scratch $reports/congestion_repaired.rpt $::env(TOP_MAX_ROUTING_LAYER)

estimate_parasitics -global_routing
report_stage global_route_repaired

check_route_guard
save_stage global_route

# ==============================================================================
# Detailed route
# ==============================================================================

route_details $::env(TOP_MAX_ROUTING_LAYER)

set stream [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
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
report_branches $clock_branches "extracted" ""
report_clock_skew -digits 1 > $reports/route_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/route_latency.txt
