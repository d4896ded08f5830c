# ------------------------------------------------------------------------------
# clock.tcl
# Clock arrivals at the top's branches and partition insertion
# ------------------------------------------------------------------------------

# Linear interpolation in a one-dimensional Liberty table
proc table_value {index values x} {
    if {$x <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1 || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

# Rising clock tree delay inside a hardened block, as its timing view gives
# it on the clock pin, at the slew that the pin sees (ps). The latest
# register is taken, so that a branch is never balanced early.
proc block_clock_insertion {lib_file pin_name slew} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream

    set pin_start [string first "pin(\"$pin_name\")" $text]
    if {$pin_start < 0} {
        error "$lib_file has no pin $pin_name"
    }
    set pin_text [string range $text $pin_start [expr {$pin_start + 4000}]]
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    if {![regexp $pattern $pin_text -> template values]} {
        error "$lib_file gives no max_clock_tree_path on $pin_name"
    }
    set template_pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $template_pattern $text -> index]} {
        error "$lib_file has no index for $template"
    }
    return [table_value [split $index ,] [split $values ,] $slew]
}

# Late rising arrival and slew at a pin in one scene (ps)
proc pin_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return $late
}

# ==============================================================================
# Branches
# ==============================================================================

set ::trunk_cells {}

proc add_buffer {cell loads name x y} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    set inst [[ord::get_db_block] findInst [get_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    lappend ::trunk_cells $inst
    return $inst
}

proc protect_trunk {} {
    set names [lmap inst $::trunk_cells {$inst getName}]
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets [lmap inst $::trunk_cells {[output_net $inst] getName}]]
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

proc input_pin {inst} {
    return [get_pins [$inst getName]/A]
}

# A branch is {kind head pins ?roots?}: kind is partition, registers or
# feedback, head the name of the first cell after the trunk, pins its sinks.
# A branch of another clock names its own root pin and the core clock's, and
# is measured from its root as if it hung below the core clock's.
proc branch_arrival {branch scene} {
    lassign $branch kind head pins roots
    set shift 0.0
    if {[llength $roots] == 2} {
        lassign $roots own_root core_root
        set shift [expr {[pin_arrival [get_pins $core_root] $scene] - [pin_arrival [get_pins $own_root] $scene]}]
    }
    return [expr {$shift + [sink_arrival $kind $pins $scene]}]
}

proc sink_arrival {kind pins scene} {
    switch $kind {
        partition {
            set pin [get_pins $pins]
            set slew [get_property $pin slew_max]
            set lib [lindex $::env(TOP_SLOW_MACRO_LIBS) 0]
            return [expr {[pin_arrival $pin $scene] + [block_clock_insertion $lib clk $slew]}]
        }
        feedback -
        forwarded {
            return [pin_arrival [get_pins $pins] $scene]
        }
        registers {
            set total 0.0
            foreach pin_name $pins {
                set total [expr {$total + [pin_arrival [get_pins $pin_name] $scene]}]
            }
            return [expr {$total / [llength $pins]}]
        }
    }
}

# wires: placement or global_routing for estimates, empty for the parasitics
# that are loaded
proc report_branches {branches title wires} {
    if {$wires ne ""} {
        estimate_parasitics -$wires
    }
    set arrivals {}
    dict for {name branch} $branches {
        dict set arrivals $name [branch_arrival $branch slow]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "%s: branches from %.1f to %.1f ps at the slow corner" $title $earliest $latest]
    dict for {name arrival} $arrivals {
        puts [format "  %-12s %7.1f ps" $name $arrival]
    }
    return $arrivals
}

# A forwarded clock's target is its reference branch's arrival plus the
# offset that the branch carries as its last element.
proc forward_targets {branches wires} {
    if {$wires ne ""} {
        estimate_parasitics -$wires
    }
    set targets {}
    dict for {name branch} $branches {
        lassign [lindex $branch 4] reference offset
        dict set targets $name [expr {[branch_arrival $reference slow] + $offset}]
    }
    return $targets
}

# The target stays fixed, one for every branch or one each in a dictionary. Each round pads up to it by whole buffer delays,
# measured on the previous round, and only the last round rounds to the
# nearest, so no branch overshoots and pulls the others after it. Returns
# the branches with their new heads.
proc balance_branches {branches target wires} {
    set block [ord::get_db_block]
    set pad_delay $::env(TOP_PAD_DELAY)
    set rounds 5
    if {[string is double -strict $target]} {
        set title "balancing to [format %.1f $target] ps"
        set targets {}
        dict for {name branch} $branches {
            dict set targets $name $target
        }
    } else {
        set title "balancing to their own targets"
        set targets $target
    }
    set arrivals [report_branches $branches $title $wires]
    for {set round 1} {$round <= $rounds} {incr round} {
        set added {}
        dict for {name branch} $branches {
            set shortfall [expr {[dict get $targets $name] - [dict get $arrivals $name]}]
            set whole [expr {$shortfall / $pad_delay}]
            set count [expr {$round < $rounds ? int(floor($whole)) : int(floor($whole + 0.5))}]
            set head [$block findInst [lindex $branch 1]]
            for {set i 0} {$i < $count} {incr i} {
                lassign [$head getLocation] x y
                set head [add_buffer $::env(TOP_PAD_BUF) [input_pin $head] clock_pad_$name \
                    [microns $x] [microns $y]]
            }
            dict set branches $name [lreplace $branch 1 1 [$head getName]]
            if {$count > 0} {
                dict set added $name $count
            }
        }
        if {[dict size $added] == 0} {
            break
        }
        detailed_placement
        set before $arrivals
        set arrivals [report_branches $branches "round $round" $wires]
        set steps {}
        dict for {name count} $added {
            lappend steps [expr {([dict get $arrivals $name] - [dict get $before $name]) / $count}]
        }
        set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
        puts [format "pad delay %.1f ps" $pad_delay]
    }
    return $branches
}
