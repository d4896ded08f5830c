# ------------------------------------------------------------------------------
# region_slack.tcl
# Setup slack of the regions that hold spare groups
# ------------------------------------------------------------------------------

# Reads the routed layout with the flow's extraction, at the slow corner
# with the flow's constraints, and reports the setup slack of every register
# data input whose instance name starts with one of the region prefixes.
# The tenth percentile is the spare reach budget of the specification.

set level_dir [expr {$::env(DESIGN_NAME) eq $::env(TOP_DESIGN) ? "top" : "partition"}]
source $::env(FLOW_DIR)/$level_dir/load.tcl

read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_constraints
read_spef $::env(RESULTS_DIR)/final.spef

set regions $::env(SPARE_REGIONS)
set slacks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
        continue
    }
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $regions {
        if {[string match "${prefix}*" $name]} {
            set inside 1
        }
    }
    if {!$inside} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string is double -strict $slack] == 0 || $slack > 1e6} {
        continue
    }
    lappend slacks $slack
}
if {![llength $slacks]} {
    error "no timed register inputs in the regions $regions"
}

set slacks [lsort -real $slacks]
set count [llength $slacks]
puts [format "regions %s" $regions]
puts [format "endpoints %d  worst %.1f  p5 %.1f  p10 %.1f  p25 %.1f  median %.1f ps" $count \
    [lindex $slacks 0] [lindex $slacks [expr {$count / 20}]] [lindex $slacks [expr {$count / 10}]] \
    [lindex $slacks [expr {$count / 4}]] [lindex $slacks [expr {$count / 2}]]]
