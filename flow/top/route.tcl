# ------------------------------------------------------------------------------
# route.tcl
# Top-level global and detailed routing, fill
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock.tcl

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp {worst slack \S+ ([-0-9.eE+]+|-?INF)} $text -> slack]} {
        error "no worst slack in: $text"
    }
    return $slack
}

proc report_stage {stage} {
    set reports $::env(RESULTS_DIR)/reports
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 1 > $reports/${stage}_setup_slow.txt
    report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/${stage}_hold_fast.txt
    report_checks -path_delay min -scenes slow -group_path_count 20 -digits 1 > $reports/${stage}_hold_slow.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
    foreach scene {slow fast} {
        set slacks {}
        foreach kind {max_delay min_delay} {
            with_output_to_variable text [list report_check_types -$kind -scenes $scene -digits 1]
            set group_slacks [regexp -all -inline -line {^\S+\s+([-0-9.]+)$} $text]
            lappend slacks [tcl::mathfunc::min {*}[lmap {line slack} $group_slacks {set slack}]]
        }
        puts [format "%s %-5s setup %7.1f  hold %7.1f ps" $stage $scene {*}$slacks]
    }
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
}

# The router writes its congestion report only where edges overflow, so any
# such report stops the stage.
proc check_overflow {report} {
    if {![file exists $report]} {
        puts "global route overflow: none"
        return
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set edges [regexp -all -inline {congestion:([0-9]+)} $text]
    set tracks [tcl::mathop::+ 0 {*}[lmap {match count} $edges {set count}]]
    error "global route overflow: $tracks tracks on [expr {[llength $edges] / 2}] gcell edges, see $report"
}

# A route from scratch. Where a few gcell edges still exceed the reserved
# capacity, the route is made once more with the reserve lowered by
# TOP_LATE_ADJUSTMENT_STEP. Such edges lie in the band under the PLL halo and
# over the partitions, where the grid's via stacks leave M6 one or two tracks
# in a gcell. An edge left over the reserve then passes only if the router
# finds no edge short of real tracks.
# A route without markers writes the earlier route's markers into its
# report, so they are cleared before each route.
proc clear_route_markers {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
}

proc route_from_scratch {report} {
    file delete -force $report
    clear_route_markers
    global_route -congestion_report_file $report -congestion_iterations 50 -verbose
    if {![file exists $report]} {
        check_overflow $report
        return
    }
    file rename -force $report [file rootname $report]_reserved.rpt
    set lower [expr {$::env(ROUTING_LAYER_ADJUSTMENT) - $::env(TOP_LATE_ADJUSTMENT_STEP)}]
    puts "global route: reserve lowered to $lower"
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) $lower

    clear_route_markers
    with_output_to_variable text [list global_route -congestion_report_file $report \
        -congestion_iterations 50 -verbose]
    puts $text
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
        $::env(ROUTING_LAYER_ADJUSTMENT)
    if {![file exists $report]} {
        check_overflow $report
        return
    }
    set short [regexp -all -inline {Overflow: [0-9]+ tracks on [0-9]+ gcell edges, ([0-9]+) edges short of tracks} $text]
    if {![llength $short] || [lindex $short end] != 0 || ![string match "*all have free tracks*" $text]} {
        check_overflow $report
    }
    set stream [open $report]
    set edges [regexp -all {congestion:[0-9]+} [read $stream]]
    close $stream
    puts "global route overflow: none on real tracks, $edges gcell edges over the reserve, see $report"
}

# ==============================================================================
# Global route
# ==============================================================================

# M2 to M7 in the spine and channels. Over the partitions their abstract
# blocks M1 to M5, so only M6 and M7 pass there. M8 and M9 carry power.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)

route_from_scratch $reports/congestion.rpt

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
repair_timing -setup -hold \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
global_route -end_incremental

# The incremental pass leaves a track or two of overflow in the band under
# the PLL halo, so all nets are routed again.
route_from_scratch $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage global_route_repaired

set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
if {$setup_slack < -$::env(ROUTE_SLACK_GUARD) || $hold_slack < -$::env(ROUTE_SLACK_GUARD)} {
    error "timing too far off for detailed routing: setup $setup_slack ps, hold $hold_slack ps"
}

save_stage global_route

# ==============================================================================
# Detailed route
# ==============================================================================

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt \
    -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
    -verbose 1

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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction drops the router's patches, so the database and DEF come first.
save_stage final
write_verilog $::env(RESULTS_DIR)/final.v

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef

report_stage route
report_branches $clock_branches "extracted" ""
report_clock_skew -digits 1 > $reports/route_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/route_latency.txt
