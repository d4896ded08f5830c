# ------------------------------------------------------------------------------
# handoff_top_timing.tcl
# Top-level timing view for one mode and corner
# ------------------------------------------------------------------------------

# Run once for each mode and corner, with that corner's libraries alone. With
# several corners loaded, every view would take the slow clock to output.

# ==============================================================================
# Libraries and layout
# ==============================================================================

# The first library sets the units, so the macros' views come last.
foreach lib [concat $::env(HANDOFF_CELL_LIBS) $::env(HANDOFF_MACRO_LIBS)] {
    read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(HANDOFF_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_TOP_DEF)

# ==============================================================================
# Constraints and parasitics
# ==============================================================================

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_TOP_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==============================================================================
# Forwarded clocks
# ==============================================================================

# Every clock generated on an output port is a forwarded clock. Its latency
# from the reference is the arrival of its own edge at the port.
set lines {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        set port [get_ports -quiet [get_full_name $source]]
        if {![llength $port] || [get_property $port direction] ne "output"} {
            continue
        }
        set clock_name [get_name $clock]
        with_output_to_variable text [list report_arrival -digits 1 $port]
        if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            lappend lines [format "%-24s %-24s %10s %10s" [get_full_name $port] $clock_name $early $late]
        } else {
            lappend lines [format "%-24s %-24s %10s %10s" [get_full_name $port] $clock_name - -]
        }
    }
}
set stream [open $::env(HANDOFF_CLOCKS) w]
puts $stream [format "%-24s %-24s %10s %10s" "# port" "clock" "early ps" "late ps"]
if {[llength $lines]} {
    puts $stream [join $lines \n]
}
close $stream
puts "[llength $lines] forwarded clocks"

# ==============================================================================
# Timing view
# ==============================================================================

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
