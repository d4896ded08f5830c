# ------------------------------------------------------------------------------
# checks.tcl
# End-of-stage checks on constraints, macros and supplies
# ------------------------------------------------------------------------------

# Sourced at the end of a stage with the design and its constraints loaded.
# Every failure is listed, then the session exits with 1.

namespace eval checks {
    variable failures {}
}

proc checks::fail {text} {
    variable failures
    lappend failures $text
    puts "CHECK FAIL: $text"
}

# ==============================================================================
# Unconstrained endpoints
# ==============================================================================

# A forwarded clock's output port is listed as an endpoint without an
# output delay, but the clock defined on it is its constraint.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}

set setup_report $::env(RESULTS_DIR)/reports/check_setup.txt
file mkdir [file dirname $setup_report]
check_setup -verbose > $setup_report
set stream [open $setup_report]
set warning ""
foreach line [concat [split [read $stream] "\n"] [list "Warning: end"]] {
    if {[string match "Warning: *" $line]} {
        if {$warning ne "" && ([llength $names] == 0 || [llength $others])} {
            checks::fail "check_setup: [string range $warning 9 end] [lrange $others 0 9]"
        } elseif {$warning ne ""} {
            puts "check_setup: [llength $names] forwarded clock ports only: [string range $warning 9 end]"
        }
        set warning $line
        set names {}
        set others {}
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        lappend names $name
        if {![dict exists $clock_ports $name]} {
            lappend others $name
        }
    }
}
close $stream

# ==============================================================================
# SDC commands that match nothing
# ==============================================================================

# The constraints are read again with each query wrapped, so that every
# pattern which finds no object is named, also beside patterns that do.
# Queries with -quiet may come back empty.
proc checks::query {query arguments} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in {-of_objects -filter}} {
            lappend options $word [lindex $arguments [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" in $options || "-of_objects" in $options} {
        return
    }
    foreach pattern $patterns {
        if {[llength [::checks::plain_$query -quiet {*}$options $pattern]] == 0} {
            ::checks::fail "SDC pattern matches nothing: $query $pattern"
        }
    }
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checks::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        ::checks::query QUERY $args
        uplevel 1 [list ::checks::plain_QUERY {*}$args]
    }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checks::plain_$query ::$query
}

# ==============================================================================
# Macros
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        checks::fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        checks::fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        checks::fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            checks::fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ==============================================================================
# Supply pins
# ==============================================================================

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            checks::fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net_name {VDD VSS} {
    set grid_errors $::env(RESULTS_DIR)/reports/grid_$net_name.txt
    if {[catch {check_power_grid -net $net_name -error_file $grid_errors} message]} {
        checks::fail "grid of $net_name is not whole: $message"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $checks::failures]} {
    puts "checks: [llength $checks::failures] failed"
    exit 1
}
puts "checks: all passed"
