# ------------------------------------------------------------------------------
# route.tcl
# Partition global and detailed routing, fill
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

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

# The router keeps a route that overflows the adjusted capacity while real
# tracks are free, and writes its congestion report only where edges
# overflow. Any such report therefore stops the stage.
proc check_overflow {report} {
    if {![file exists $report]} {
        return
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set edges [regexp -all -inline {congestion:([0-9]+)} $text]
    set tracks [tcl::mathop::+ 0 {*}[lmap {match count} $edges {set count}]]
    error "global route overflow: $tracks tracks on [expr {[llength $edges] / 2}] gcell edges, see $report"
}

# ==============================================================================
# Global route
# ==============================================================================

# Signals stay on M2 to M5, since M6 and up belong to the top level.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)

file delete -force $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 50 -verbose
check_overflow $reports/congestion.rpt

estimate_parasitics -global_routing
report_stage global_route

# ==============================================================================
# Repair on global routes
# ==============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -hold \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_overflow $reports/congestion_repaired.rpt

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
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt \
    -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
    -verbose 1

set violations [finish_route]
puts "router violations: $violations"
if {$violations > 0} {
    error "$violations routing violations are left, see $reports/route_drc.rpt"
}

# ==============================================================================
# Fill
# ==============================================================================

# Plain fillers only: decap cells placed after routing can come too close to
# the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The router's patches are lost once parasitics are extracted, so the
# database and DEF are written first.
save_stage final
write_verilog $::env(RESULTS_DIR)/final.v

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef

report_stage route
report_clock_arrivals $reports/route_clock.txt
report_clock_skew -digits 1 > $reports/route_skew.txt
report_clock_latency -digits 1 > $reports/route_latency.txt
