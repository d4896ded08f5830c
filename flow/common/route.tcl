# ------------------------------------------------------------------------------
# route.tcl
# Routing steps shared by both levels
# ------------------------------------------------------------------------------

proc set_route_layers {top_layer} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$top_layer
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer \
        $::env(ROUTING_LAYER_ADJUSTMENT)
}

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp {worst slack \S+ ([-0-9.eE+]+|-?INF)} $text -> slack]} {
        error "no worst slack in: $text"
    }
    return $slack
}

proc report_stage {stage} {
    set reports $::env(RESULTS_DIR)/reports
    report_stage_paths $stage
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
    report_slack_summary 1
}

# The router keeps a route that overflows the adjusted capacity while real
# tracks are free, and writes its congestion report only where edges
# overflow. Any such report therefore stops the stage.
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

proc check_route_guard {} {
    set setup_slack [worst_slack max]
    set hold_slack [worst_slack min]
    if {$setup_slack < -$::env(ROUTE_SLACK_GUARD) || $hold_slack < -$::env(ROUTE_SLACK_GUARD)} {
        error "timing too far off for detailed routing: setup $setup_slack ps, hold $hold_slack ps"
    }
}

proc route_details {top_layer} {
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $top_layer \
        -output_drc $::env(RESULTS_DIR)/reports/route_drc.rpt \
        -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
        -verbose 1
}

# Plain fillers only: decap cells placed after routing can come too close to
# the wires. The router's patches are lost once parasitics are extracted, so
# the database and DEF are written first.
proc fill_and_save {} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    save_stage final
    write_verilog $::env(RESULTS_DIR)/final.v
}

proc extract_final {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/final.spef
    read_spef $::env(RESULTS_DIR)/final.spef
}
