# ------------------------------------------------------------------------------
# eco_layout.tcl
# Functional ECO on the routed top-level database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/route.tcl

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

source $::env(ECO_PATCH)

# Names from the netlist reader keep their brackets bare, and the database
# escapes them in instance names.
proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# ==============================================================================
# Start
# ==============================================================================

# Every start instance keeps its place and status, and every start instance
# and net is held from repair, so that only the patch changes.
set start_status [dict create]
set start_held   [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_held [$inst getName] [$inst isDoNotTouch]
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set start_net_held [dict create]
foreach net [$block getNets] {
    dict set start_net_held [$net getName] [$net isDoNotTouch]
}

set_route_layers $::env(TOP_MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

# ==============================================================================
# Copied cones
# ==============================================================================

set touched [dict create]

foreach name $patch_new_nets {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}

set new_insts {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    dict for {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

dict for {register net_name} $patch_registers {
    set iterm [[find_inst $register] findITerm D]
    set old [$iterm getNet]
    dict set touched [$old getName] 1
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    dict set touched [$net getName] 1
}
puts "patch: [llength $new_insts] cells added, [dict size $patch_registers] registers reconnected"

# ==============================================================================
# Dead gates
# ==============================================================================

# A gate is dead when no output drives a load. Sweeping starts at the nets
# that the reconnected registers left and follows each removed gate's inputs.
set work [dict keys $touched]
set removed {}
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [load_count $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        set live 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$pin isInputSignal]} {
                lappend inputs [[$pin getNet] getName]
            } else {
                dict set touched [[$pin getNet] getName] 1
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            dict set touched $input 1
            lappend work $input
        }
    }
}

set removed_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "sweep: [llength $removed] cells and $removed_nets nets removed"

set stream [open $reports/eco_removed.txt w]
foreach item [lsort -index 0 $removed] {
    puts $stream [join $item "  "]
}
close $stream

# ==============================================================================
# Placement of the new cells
# ==============================================================================

# Each new cell starts at the mean of the placed cells on its nets, nets of
# more than 16 pins left out where others serve. Detailed placement then
# legalizes the new cells alone.
proc centroid {inst placed limit} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_new_cells {insts} {
    set placed [dict filter $::start_status script {name status} {expr {$status ne "NONE"}}]
    set waiting $insts
    set limit 16
    while {[llength $waiting]} {
        set next {}
        foreach inst $waiting {
            set location [centroid $inst $placed $limit]
            if {$location eq {}} {
                lappend next $inst
                continue
            }
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] PLACED
        }
        if {[llength $next] == [llength $waiting]} {
            if {$limit > 16} {
                error "[llength $next] new cells have no placed neighbour"
            }
            set limit 1000000
        } else {
            set limit 16
        }
        set waiting $next
    }
}

proc lock_start_cells {lock} {
    dict for {name status} $::start_status {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || $status ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus [expr {$lock ? "LOCKED" : "PLACED"}]
    }
}

proc legalize {} {
    lock_start_cells 1
    detailed_placement
    lock_start_cells 0
}

place_new_cells $new_insts
legalize

# ==============================================================================
# Repair of the new logic
# ==============================================================================

# Only new cells may be sized, and only new nets and those whose loads
# changed may be buffered. The copied cones carry synthesis sizes, and a
# start net that fed the old cones lost its buffer tree with them.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_net_held [$net getName]] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_design
repair_setup_hold
legalize

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_held $name]} {
        $inst setDoNotTouch [dict get $start_held $name]
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_net_held $name]} {
        $net setDoNotTouch [dict get $start_net_held $name]
    }
}

# Nets whose pins changed or whose cells moved
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}

# Repair must have left every start cell as it was.
set added 0
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name]} {
        incr added
    } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
if {[llength $resized]} {
    error "[llength $resized] start cells were resized, such as [lindex $resized 0]"
}
puts "after repair: $added cells added, [llength $removed] removed, [dict size $touched] nets touched"

# ==============================================================================
# Routing
# ==============================================================================

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_global_route
check_route_guard

set stream [open $reports/eco_touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream

route_details $::env(TOP_MAX_ROUTING_LAYER)

set stream [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router violations: $violations"
if {$violations > 0} {
    error "$violations routing violations are left, see $reports/route_drc.rpt"
}

# ==============================================================================
# Fill and extraction
# ==============================================================================

fill_and_save
extract_final
report_stage eco_route
