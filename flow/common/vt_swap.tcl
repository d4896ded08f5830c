# ------------------------------------------------------------------------------
# vt_swap.tcl
# Threshold swap on the worst setup paths
# ------------------------------------------------------------------------------

# ==============================================================================
# Cells
# ==============================================================================

proc threshold_of {master_name} {
    if {[regexp {_(R|L|SL)$} $master_name -> threshold]} {
        return $threshold
    }
    return {}
}

# The master one threshold lower with the same footprint, or {}
proc lower_master {master_name} {
    if {![regexp {^(.*_)(R|L)$} $master_name -> base threshold]} {
        return {}
    }
    set master [[ord::get_db] findMaster $base[dict get {R L L SL} $threshold]]
    return [expr {$master eq "NULL" ? {} : $master}]
}

# Cells that count towards the threshold share: all but taps, fill and blocks
proc counted_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc threshold_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[counted_cell $inst]} {
            set threshold [threshold_of [[$inst getMaster] getName]]
            if {$threshold ne {}} {
                dict incr counts $threshold
            }
        }
    }
    return $counts
}

proc threshold_share {counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [format "R %5d %5.1f %%   L %5d %5.1f %%   SL %5d %5.2f %%   of %d cells" \
        [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
        [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] $total]
}

# Every cell that a clock passes, from each clock source through buffers,
# gates and muxes to the register and SRAM clock pins, and every cell with a
# pin on a net marked as clock
proc clock_network_cells {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources $source
        }
    }
    set cells {}
    if {[llength $sources]} {
        foreach cell [get_fanout -from $sources -only_cells -trace_arcs all] {
            dict set cells [get_full_name $cell] 1
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                dict set cells [$inst getName] 1
                break
            }
        }
    }
    return $cells
}

# Cells between an SRAM's read data and the registers it feeds
proc sram_read_cells {} {
    set outputs {}
    foreach name [sram_instances] {
        foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
            lappend outputs $pin
        }
    }
    set cells {}
    if {[llength $outputs]} {
        foreach cell [get_fanout -from $outputs -only_cells] {
            dict set cells [get_full_name $cell] 1
        }
    }
    return $cells
}

# Why a cell must keep its threshold, or {} where it may be swapped. The
# registers keep theirs because the scan shift paths start at them, and the
# shift mode is not loaded here.
proc swap_refusal {inst clock_cells} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return block
    }
    if {[string match spare_g* [$inst getName]]} {
        return spare
    }
    if {[$inst isDoNotTouch]} {
        return dont_touch
    }
    if {[dict exists $clock_cells [$inst getName]]} {
        return clock
    }
    if {[$master isSequential]} {
        return register
    }
    if {[lower_master [$master getName]] eq {}} {
        return lowest
    }
    return {}
}

# ==============================================================================
# Timing
# ==============================================================================

proc scene_slack {side scene} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return 1e30
    }
    return [get_property [lindex $ends 0] slack]
}

# Worst hold slack of the paths through a cell, at every corner loaded
proc cell_hold_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cell_of_pin {pin_name} {
    set slash [string last / $pin_name]
    return [expr {$slash < 0 ? {} : [string range $pin_name 0 [expr {$slash - 1}]]}]
}

# Start and end module of the worst setup paths at the slow corner, counted
# by pair
proc worst_path_classes {count} {
    set pairs {}
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set names {}
        foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
            set name [get_full_name $point]
            set cell [cell_of_pin $name]
            lappend names [expr {$cell eq {} ? "port" : [lindex [split $cell .] 0]}]
        }
        dict incr pairs [join $names " -> "]
    }
    set lines {}
    foreach {pair number} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
        lappend lines [format "  %3d  %s" $number $pair]
    }
    return $lines
}

# Setup slack at the slow corner of every register input in the spare
# regions (SWAP_REGIONS, instance name prefixes), clock pins aside, as
# {pin slack} sorted by slack
proc region_slacks {} {
    set slacks {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set name [get_full_name $pin]
        set inside 0
        foreach prefix $::env(SWAP_REGIONS) {
            if {[string match "${prefix}*" $name]} {
                set inside 1
            }
        }
        if {!$inside} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 1e6} {
            lappend slacks [list $pin $slack]
        }
    }
    if {![llength $slacks]} {
        error "no timed register input in the regions $::env(SWAP_REGIONS)"
    }
    return [lsort -real -index 1 $slacks]
}

# The tenth percentile of the regions' slack, the spare reach budget
proc region_percentile {} {
    set slacks [region_slacks]
    return [lindex $slacks [expr {[llength $slacks] / 10}] 1]
}

proc format_slack {value} {
    return [expr {$value > 1e20 ? "none" : [format %.1f $value]}]
}

# ==============================================================================
# Swap
# ==============================================================================

# Each batch takes the cells of the worst setup paths at the slow corner that
# are below the target, path by path from the worst: a path's RVT cells go to
# LVT, and a path with none left gives its LVT cells SLVT. A cell whose paths
# already hold less than the guard is left alone. After the batch the design
# is timed again and every swapped cell whose paths fell below the guard at
# either corner goes back, newest first, until none is left below it.
# REFRESH is run after every change, to bring the parasitics up to date.
# With SCOPE regions the paths are those that end in the spare regions below
# SWAP_REGION_TARGET, and the batches stop once the tenth percentile of the
# regions' slack reaches it, which sets the spares' reach.
proc swap_thresholds {stage refresh {scope level}} {
    set block [ord::get_db_block]
    set target [expr {$scope eq "regions" ? $::env(SWAP_REGION_TARGET) : $::env(SWAP_SETUP_TARGET)}]
    set guard $::env(SWAP_HOLD_GUARD)
    set batch_size $::env(SWAP_BATCH)
    set slvt_limit $::env(SWAP_SLVT_LIMIT)
    set reports $::env(RESULTS_DIR)/reports
    file mkdir $reports

    set clock_cells [clock_network_cells]
    set sram_cells [sram_read_cells]
    set start_counts [threshold_counts]
    set total [tcl::mathop::+ {*}[dict values $start_counts]]
    set slvt_ceiling [expr {int($total * $slvt_limit / 100.0)}]
    set start_setup [scene_slack max slow]
    set start_hold_slow [scene_slack min slow]
    set start_hold_fast [scene_slack min fast]
    set start_sram_hold [sram_hold_slack]
    set start_classes [worst_path_classes 20]

    # Original master of each swapped cell, and the cells turned back
    set swapped {}
    set refused {}
    set rows {}
    set stop "batch limit of $::env(SWAP_MAX_BATCHES) reached"
    set idle 0
    set start_region [expr {$scope eq "regions" ? [region_percentile] : {}}]
    for {set batch 1} {$batch <= $::env(SWAP_MAX_BATCHES)} {incr batch} {
        set setup_before [expr {$scope eq "regions" ? [region_percentile] : [scene_slack max slow]}]
        if {$setup_before >= $target} {
            set stop [expr {$scope eq "regions" ? "tenth percentile target met" : "setup target met"}]
            break
        }

        # Candidates, path by path
        if {$scope eq "regions"} {
            set below [lmap entry [region_slacks] {
                expr {[lindex $entry 1] < $target ? [lindex $entry 0] : [break]}}]
            set ends [find_timing_paths -path_delay max -scenes slow -to [lrange $below 0 $::env(SWAP_PATHS)] \
                          -group_path_count $::env(SWAP_PATHS) -endpoint_path_count 1 -slack_max $target -sort_by_slack]
        } else {
            set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $::env(SWAP_PATHS) \
                          -endpoint_path_count 1 -slack_max $target -sort_by_slack]
        }
        set picked {}
        set slvt_count [dict get [threshold_counts] SL]
        foreach end $ends {
            set lower {}
            set lowest {}
            foreach point [get_property $end points] {
                set name [cell_of_pin [get_full_name [get_property $point pin]]]
                if {$name eq {} || [dict exists $refused $name] || $name in $lower || $name in $lowest} {
                    continue
                }
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [swap_refusal $inst $clock_cells] ne {}} {
                    continue
                }
                if {[threshold_of [[$inst getMaster] getName]] eq "R"} {
                    lappend lower $name
                } else {
                    lappend lowest $name
                }
            }
            if {![llength $lower]} {
                set room [expr {$slvt_ceiling - $slvt_count}]
                set lower [lrange $lowest 0 [expr {$room - 1}]]
                incr slvt_count [llength $lower]
            }
            foreach name $lower {
                if {[dict exists $picked $name]} {
                    continue
                }
                if {[cell_hold_slack $name] < $guard} {
                    dict set refused $name "hold before"
                    continue
                }
                dict set picked $name [[[$block findInst $name] getMaster] getName]
            }
            if {[dict size $picked] >= $batch_size} {
                break
            }
        }
        if {![dict size $picked]} {
            set stop "no cell left to swap on the paths below the target"
            break
        }

        dict for {name master_name} $picked {
            [$block findInst $name] swapMaster [lower_master $master_name]
            if {![dict exists $swapped $name]} {
                dict set swapped $name $master_name
            }
        }
        eval $refresh

        # Hold guard
        set reverted 0
        while {1} {
            set failing {}
            dict for {name original} $swapped {
                if {[cell_hold_slack $name] < $guard} {
                    lappend failing $name
                }
            }
            if {![llength $failing]} {
                break
            }
            set newest [lmap name $failing {expr {[dict exists $picked $name] ? $name : [continue]}}]
            foreach name [expr {[llength $newest] ? $newest : $failing}] {
                set previous [expr {[dict exists $picked $name] ? [dict get $picked $name] : [dict get $swapped $name]}]
                [$block findInst $name] swapMaster [[ord::get_db] findMaster $previous]
                if {$previous eq [dict get $swapped $name]} {
                    dict unset swapped $name
                }
                dict unset picked $name
                dict set refused $name "hold after"
                incr reverted
            }
            eval $refresh
        }

        set to_lvt 0
        set to_slvt 0
        dict for {name master_name} $picked {
            if {[threshold_of $master_name] eq "R"} {
                incr to_lvt
            } else {
                incr to_slvt
            }
        }
        set setup_after [expr {$scope eq "regions" ? [region_percentile] : [scene_slack max slow]}]
        lappend rows [list $batch [dict size $picked] $to_lvt $to_slvt $setup_before $setup_after \
            [scene_slack min slow] [scene_slack min fast] $reverted]
        puts [format "swap %s batch %2d: %3d cells (R to L %3d, L to SL %3d), %s %s -> %s ps, %d reverted" \
            $stage $batch [dict size $picked] $to_lvt $to_slvt \
            [expr {$scope eq "regions" ? "region p10" : "setup slow"}] [format_slack $setup_before] \
            [format_slack $setup_after] $reverted]

        # Stop once three batches in a row gain nothing
        if {$setup_after > $setup_before + 0.05} {
            set idle 0
        } elseif {[incr idle] >= 3} {
            set stop "three batches without gain"
            break
        }
    }

    # ==========================================================================
    # Report
    # ==========================================================================

    set end_counts [threshold_counts]
    set end_setup [scene_slack max slow]
    set end_hold_slow [scene_slack min slow]
    set end_hold_fast [scene_slack min fast]
    set sram_swapped [llength [lmap name [dict keys $swapped] {
        expr {[dict exists $sram_cells $name] ? $name : [continue]}}]]
    set hold_before 0
    set hold_after 0
    dict for {name reason} $refused {
        incr [expr {$reason eq "hold before" ? "hold_before" : "hold_after"}]
    }

    set lines {}
    lappend lines "Threshold swap after $stage, timed with $::env(SDC_FILE)"
    lappend lines ""
    if {$scope eq "regions"} {
        lappend lines [format "%-34s %s ps, regions %s" "tenth percentile target, SS" $target $::env(SWAP_REGIONS)]
        lappend lines [format "%-34s %s -> %s ps" "tenth percentile of the regions" [format_slack $start_region] \
            [format_slack [region_percentile]]]
    } else {
        lappend lines [format "%-34s %s ps" "setup target at the slow corner" $target]
    }
    lappend lines [format "%-34s %s ps" "hold guard at both corners" $guard]
    lappend lines [format "%-34s %s" "stop" $stop]
    lappend lines [format "%-34s %d" "cells swapped" [dict size $swapped]]
    lappend lines [format "%-34s %d" "cells held back, hold before" $hold_before]
    lappend lines [format "%-34s %d" "cells reverted, hold after" $hold_after]
    lappend lines ""
    lappend lines [expr {$scope eq "regions" ?
        "batch  cells  R->L  L->SL  region p10 before  after  hold SS  hold FF  reverted" :
        "batch  cells  R->L  L->SL  setup SS before  after  hold SS  hold FF  reverted"}]
    foreach row $rows {
        lassign $row batch count to_lvt to_slvt before after hold_slow hold_fast reverted
        lappend lines [format "%5d  %5d  %4d  %5d  %15s  %5s  %7s  %7s  %8d" $batch $count $to_lvt $to_slvt \
            [format_slack $before] [format_slack $after] [format_slack $hold_slow] [format_slack $hold_fast] $reverted]
    }
    lappend lines ""
    lappend lines "                      before    after  (ps)"
    lappend lines [format "worst setup SS     %9s %8s" [format_slack $start_setup] [format_slack $end_setup]]
    lappend lines [format "worst hold SS      %9s %8s" [format_slack $start_hold_slow] [format_slack $end_hold_slow]]
    lappend lines [format "worst hold FF      %9s %8s" [format_slack $start_hold_fast] [format_slack $end_hold_fast]]
    lappend lines [format "SRAM read hold SS  %9s %8s" [format_slack $start_sram_hold] [format_slack [sram_hold_slack]]]
    lappend lines ""
    lappend lines "SRAM read paths (typical-only SRAM views, so estimates): [dict size $sram_cells] cells,\
        $sram_swapped of them swapped, each after its slow-corner hold passed the guard."
    lappend lines ""
    lappend lines "thresholds before  [threshold_share $start_counts]"
    lappend lines "thresholds after   [threshold_share $end_counts]"
    lappend lines ""
    lappend lines "Start and end modules of the 20 worst setup paths at the slow corner, before:"
    lappend lines {*}$start_classes
    lappend lines "after:"
    lappend lines {*}[worst_path_classes 20]

    set stream [open $reports/swap_$stage.txt w]
    puts $stream [join $lines "\n"]
    close $stream

    write_swap_list $stage $swapped $sram_cells
    check_swapped_cells $stage $swapped

    puts [format "swap %s: %d cells, setup slow %s -> %s ps, hold slow %s fast %s ps, %d held back, %d reverted (%s)" \
        $stage [dict size $swapped] [format_slack $start_setup] [format_slack $end_setup] \
        [format_slack $end_hold_slow] [format_slack $end_hold_fast] $hold_before $hold_after $stop]
    puts "swap $stage thresholds: [threshold_share $end_counts]"
    return $swapped
}

proc sram_instances {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(SWAP_SRAM_MASTERS)} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc sram_hold_slack {} {
    set srams [sram_instances]
    if {![llength $srams]} {
        return 1e30
    }
    set ends [find_timing_paths -path_delay min -from [get_cells $srams] -scenes slow -group_path_count 1 \
                  -sort_by_slack]
    return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e30}]
}

# ==============================================================================
# Swapped cells
# ==============================================================================

# One line a swapped cell: name, original and new master, SRAM read path,
# worst hold through it and its nets
proc write_swap_list {stage swapped sram_cells} {
    set block [ord::get_db_block]
    set stream [open $::env(RESULTS_DIR)/reports/swap_${stage}_cells.txt w]
    dict for {name original} $swapped {
        set inst [$block findInst $name]
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ? [continue] : "[$net getName]:[$net getSigType]"}}]
        puts $stream [list $name $original [[$inst getMaster] getName] \
            [expr {[dict exists $sram_cells $name] ? "sram" : "logic"}] \
            [format %.1f [cell_hold_slack $name]] $nets]
    }
    close $stream
}

proc read_swap_list {stage} {
    set swapped {}
    set stream [open $::env(RESULTS_DIR)/reports/swap_${stage}_cells.txt]
    foreach line [split [string trim [read $stream]] "\n"] {
        if {$line ne {}} {
            dict set swapped [lindex $line 0] [lindex $line 1]
        }
    }
    close $stream
    return $swapped
}

# The stage fails on a swapped cell that carries a clock or is a spare, a
# held cell or a register, whatever chose it.
proc check_swapped_cells {stage swapped} {
    set block [ord::get_db_block]
    set clock_cells [clock_network_cells]
    set wrong {}
    dict for {name original} $swapped {
        set inst [$block findInst $name]
        set reason [swap_refusal $inst $clock_cells]
        if {$reason ni {{} lowest}} {
            lappend wrong "$name ($reason)"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend wrong "$name (clock net [$net getName])"
            }
        }
    }
    if {[llength $wrong]} {
        error "swap $stage: [llength $wrong] swapped cells must keep their threshold: [lrange $wrong 0 9]"
    }
    puts "swap $stage: no clock, spare, held or register cell among [dict size $swapped] swapped cells"
}

# ==============================================================================
# Second mode
# ==============================================================================

# The cells of a swap list, checked against the guard in the mode now loaded.
# Those whose paths fell below it at either corner go back to their original
# threshold, and the list and report are brought up to date.
proc check_swaps_in_mode {stage mode refresh} {
    set block [ord::get_db_block]
    set guard $::env(SWAP_HOLD_GUARD)
    set swapped [read_swap_list $stage]
    set setup_before [scene_slack max slow]
    set reverted 0
    while {1} {
        set failing {}
        dict for {name original} $swapped {
            if {[cell_hold_slack $name] < $guard} {
                lappend failing $name
            }
        }
        if {![llength $failing]} {
            break
        }
        foreach name $failing {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
            dict unset swapped $name
            incr reverted
        }
        eval $refresh
    }
    write_swap_list $stage $swapped [sram_read_cells]
    check_swapped_cells $stage $swapped

    set counts [threshold_counts]
    set line [format "%s mode: %d cells checked, %d reverted, setup SS %s -> %s ps, hold SS %s FF %s ps" \
        $mode [expr {[dict size $swapped] + $reverted}] $reverted [format_slack $setup_before] \
        [format_slack [scene_slack max slow]] [format_slack [scene_slack min slow]] \
        [format_slack [scene_slack min fast]]]
    set stream [open $::env(RESULTS_DIR)/reports/swap_$stage.txt a]
    puts $stream ""
    puts $stream $line
    puts $stream "thresholds after $mode   [threshold_share $counts]"
    close $stream
    puts "swap $stage $line"
    puts "swap $stage thresholds: [threshold_share $counts]"
}

# ==============================================================================
# Hold buffers after the swap
# ==============================================================================

# The hold buffers in the database, by name, so that the next stage can count
# those its repair adds
proc hold_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc write_hold_buffers {stage} {
    set stream [open $::env(RESULTS_DIR)/reports/swap_${stage}_hold_buffers.txt w]
    puts $stream [join [hold_buffers] "\n"]
    close $stream
}

# Hold buffers that the stages after the swap added, into its report
proc report_added_hold_buffers {stage} {
    set stream [open $::env(RESULTS_DIR)/reports/swap_${stage}_hold_buffers.txt]
    set before {}
    foreach name [split [read $stream] "\n"] {
        dict set before $name 1
    }
    close $stream
    set added 0
    foreach name [hold_buffers] {
        if {![dict exists $before $name]} {
            incr added
        }
    }
    set stream [open $::env(RESULTS_DIR)/reports/swap_$stage.txt a]
    puts $stream ""
    puts $stream "hold buffers added by the repair after the swap: $added"
    close $stream
    puts "swap $stage: hold buffers added by the repair after it: $added"
}
