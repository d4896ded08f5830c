# ------------------------------------------------------------------------------
# eco_plan.tcl
# Taps, spare distances and expected slack of an ECO
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/load.tcl
source $::env(ECO_SCRIPTS)/eco_query.tcl
source $::env(ECO_CONNECT)

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(ECO_START_SPEF)

set block [ord::get_db_block]
set report [open $::env(ECO_PLAN_REPORT) w]

proc line {text} {
    puts $text
    puts $::report $text
}

proc slack_through {net side scene} {
    set pins [get_pins -quiet -of_objects [get_nets [$net getName]]]
    if {![llength $pins]} {
        return "-"
    }
    set paths [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
        return "untimed"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc slack_at {pin side scene} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
        return "untimed"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# ==============================================================================
# Taps
# ==============================================================================

set taps [eco_taps]
line "Taps on the start database"
dict for {name net} $taps {
    set driver [net_driver $net]
    set from [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] [master_of $driver]"}]
    lassign [inst_centre [$driver getInst]] x y
    line [format "  %-12s %-10s driven by %s at (%.1f, %.1f), %d loads" $name [$net getName] $from \
        [microns $x] [microns $y] [llength [net_loads $net]]]
}

# ==============================================================================
# Slack before, sign-off extraction of the start
# ==============================================================================

set word_pin "u_spine.u_regs.read_data\\\[11\\\]\$_DFFE_PP_/D"
set before [dict create]
dict for {name net} $taps {
    dict set before $name [list [slack_through $net max slow] [slack_through $net min fast]]
}
dict set before word11 [list [slack_at $word_pin max slow] [slack_at $word_pin min fast]]

estimate_parasitics -placement
set estimated [dict create]
dict for {name net} $taps {
    dict set estimated $name [list [slack_through $net max slow] [slack_through $net min fast]]
}
dict set estimated word11 [list [slack_at $word_pin max slow] [slack_at $word_pin min fast]]

# ==============================================================================
# Trial connection
# ==============================================================================

line ""
line "Trial connection"
set touched [eco_connect]
estimate_parasitics -placement

line ""
line "Spare distances, Manhattan from the spare's centre to each pin of its nets (um)"
foreach {role spare kind pins} $::eco_spares {
    set inst [find_inst $spare]
    lassign [inst_centre $inst] x y
    set parts {}
    foreach {pin name} $pins {
        set net [[$inst findITerm $pin] getNet]
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            set far 0
            foreach load [net_loads $net] {
                lassign [pin_location $load] px py
                set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
            }
            lappend parts [format "%s->%.1f" $pin [microns $far]]
        } else {
            set others {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend others $other
                }
            }
            set near {}
            foreach other $others {
                lassign [pin_location $other] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$near eq {} || $distance < $near} {
                    set near $distance
                }
            }
            lappend parts [format "%s<-%.1f" $pin [microns $near]]
        }
    }
    line [format "  %-14s %-16s (%.1f, %.1f)  %s" $role $spare [microns $x] [microns $y] [join $parts "  "]]
}

line ""
line "Slack at SS (setup) and FF (hold), ps: start with its extraction, start and trial with"
line "placement estimates. Each tap is the worst path through it, the others their endpoint."
set after [dict create]
dict for {name net} $taps {
    dict set after $name [list [slack_through $net max slow] [slack_through $net min fast]]
}
dict set after word11 [list [slack_at $word_pin max slow] [slack_at $word_pin min fast]]
foreach {role spare kind pins} $::eco_spares {
    if {$kind eq "flop"} {
        dict set after held_flag [list [slack_at $spare/D max slow] [slack_at $spare/D min fast]]
        dict set before held_flag {- -}
        dict set estimated held_flag {- -}
    }
}
line [format "  %-12s %21s %21s %21s" "" "start extracted" "start estimated" "trial estimated"]
foreach name [dict keys $after] {
    line [format "  %-12s %10s %10s %10s %10s %10s %10s" $name {*}[dict get $before $name] \
        {*}[dict get $estimated $name] {*}[dict get $after $name]]
}

line ""
line "Worst path through each spare's output, trial estimated (ps)"
foreach {role spare kind pins} $::eco_spares {
    set output [expr {$kind eq "flop" ? "QN" : "Y"}]
    set net [[[find_inst $spare] findITerm $output] getNet]
    line [format "  %-14s %-16s setup SS %8s  hold FF %8s" $role $spare \
        [slack_through $net max slow] [slack_through $net min fast]]
}

line ""
line "Worst new paths at SS"
foreach {role spare kind pins} $::eco_spares {
    if {$kind eq "flop"} {
        report_checks -to [get_pins $spare/D] -path_delay max -scenes slow -digits 1 -fields {capacitance} \
            > $::env(ECO_PLAN_REPORT).flop_setup
        report_checks -to [get_pins $spare/D] -path_delay min -scenes fast -digits 1 \
            > $::env(ECO_PLAN_REPORT).flop_hold
    }
}
report_checks -to [get_pins $word_pin] -path_delay max -scenes slow -digits 1 -fields {capacitance} \
    > $::env(ECO_PLAN_REPORT).word_setup
line "  see [file tail $::env(ECO_PLAN_REPORT)].flop_setup, .flop_hold and .word_setup"
line ""
line "Nets touched: [llength $touched]"
close $report
