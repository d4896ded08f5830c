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

# A route from scratch. Where a few gcell edges still exceed the reserved
# capacity, the route is made once more with the reserve lowered by
# LATE_ADJUSTMENT_STEP. At the top such edges lie in the band under the PLL
# halo and over the partitions, where the grid's via stacks leave M6 one or
# two tracks in a gcell, and in a partition at the corners of the SRAM pin
# edges. An edge left over the reserve then passes only if the router
# finds no edge short of real tracks.
# A route without markers writes the earlier route's markers into its
# report, so they are cleared before each route.
proc clear_route_markers {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
}

proc route_from_scratch {report top_layer} {
    file delete -force $report
    clear_route_markers
    global_route -congestion_report_file $report -congestion_iterations 50 -verbose
    if {![file exists $report]} {
        check_overflow $report
        return
    }
    file rename -force $report [file rootname $report]_reserved.rpt
    set lower [expr {$::env(ROUTING_LAYER_ADJUSTMENT) - $::env(LATE_ADJUSTMENT_STEP)}]
    puts "global route: reserve lowered to $lower"
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $lower

    clear_route_markers
    with_output_to_variable text [list global_route -congestion_report_file $report \
        -congestion_iterations 50 -verbose]
    puts $text
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer \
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
proc fill_and_save {name} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    save_stage $name
    write_verilog $::env(RESULTS_DIR)/$name.v
}

proc extract_final {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}
