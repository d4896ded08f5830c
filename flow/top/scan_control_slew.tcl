# ------------------------------------------------------------------------------
# scan_control_slew.tcl
# Slew of the scan control nets on the routed top, mended by threshold swaps
# ------------------------------------------------------------------------------

# scan_en and scan_mode are held by case analysis in every mode, so the
# flow's repair never sees the slew on the nets that they reach, while
# sign-off judges every pin's slew. This stage lifts the case analysis,
# finds the pins over their slew limit at the slow corner on the routed
# parasitics, and swaps the buffers and inverters that drive them to the
# next lower threshold of the same footprint, which needs no new routing.
# Only drivers in the buffer tree of the two ports are taken: their nets are
# constant in every mode, so no timed path changes. With nothing over its
# limit the stage writes nothing, and the layout stays as the swap stage
# left it.

source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/common/route.tcl

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(TOP_SHIFT_SDC)
set ports {scan_en scan_mode}

read_db $::env(RESULTS_DIR)/final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
read_constraints
foreach port $ports {
    unset_case_analysis [get_ports $port]
}

set block [ord::get_db_block]

# Buffers and inverters of the two ports' trees, from the port nets forward
proc control_tree_drivers {block ports} {
    set drivers {}
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $drivers [$inst getName]]} {
                    continue
                }
                dict set drivers [$inst getName] $inst
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return $drivers
}

# Pins over their slew limit at the slow corner
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators -scene slow -digits 1}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend pins [list $pin $limit $slew]
        }
    }
    return $pins
}

# The driver of a pin's net
proc net_driver {block pin_name} {
    set pin [get_pins $pin_name]
    set net [$block findNet [get_name [get_nets -of_objects $pin]]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set tree [control_tree_drivers $block $ports]
puts "scan control tree: [dict size $tree] buffers and inverters below [join $ports { and }]"

set lower {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped {}
set violators [slew_violators]
puts "scan control slew: [llength $violators] pins over their limit at the slow corner"
for {set round 1} {$round <= 2 && [llength $violators]} {incr round} {
    set drivers {}
    foreach entry $violators {
        set driver [net_driver $block [lindex $entry 0]]
        if {$driver eq "" || ![dict exists $tree [$driver getName]]} {
            error "[lindex $entry 0] is over its slew limit outside the scan control tree"
        }
        dict set drivers [$driver getName] $driver
    }
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set target [string map $lower $master]
        if {$target eq $master} {
            error "$name ($master) has no lower threshold of its footprint"
        }
        set new_master [[ord::get_db] findMaster $target]
        if {$new_master eq "NULL"} {
            error "no master $target for $name"
        }
        $inst swapMaster $new_master
        lappend swapped "$name $master -> $target"
        puts "scan control slew round $round: $name $master -> $target"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
    }
    set violators [slew_violators]
    puts "scan control slew round $round: [llength $violators] pins over their limit after [llength $swapped] swaps"
}
if {[llength $violators]} {
    error "[llength $violators] scan control pins still over their slew limit"
}

if {[llength $swapped]} {
    save_stage final
    write_verilog $::env(RESULTS_DIR)/final.v
    extract_final final
    set violators [slew_violators]
    puts "scan control slew: [llength $swapped] drivers swapped, [llength $violators] pins over after extraction"
    if {[llength $violators]} {
        error "[llength $violators] scan control pins over their slew limit after extraction"
    }
} else {
    puts "scan control slew: nothing over its limit, layout unchanged"
}
