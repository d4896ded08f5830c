# ------------------------------------------------------------------------------
# eco_layout.tcl
# Metal-only ECO on the routed top database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/route.tcl
source $::env(ECO_SCRIPTS)/eco_query.tcl
source $::env(ECO_CONNECT)

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints

set block   [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# ==============================================================================
# Start
# ==============================================================================

# Cells, masters and places of the start, to prove afterwards that the ECO
# changed connections alone
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set_route_layers $::env(TOP_MAX_ROUTING_LAYER)
global_route -start_incremental

# ==============================================================================
# Connections
# ==============================================================================

set touched [eco_connect]

# The list of used spares, which the spare check and map read, must name
# exactly the spares that the connections took.
set stream [open $::env(ECO_USED_SPARES)]
set listed [lsort [regexp -all -inline -line {^[^#\s]\S*} [read $stream]]]
close $stream
set taken [lsort [lmap {role spare kind pins} $::eco_spares {set spare}]]
if {$listed ne $taken} {
    error "$::env(ECO_USED_SPARES) lists $listed, and the ECO takes $taken"
}

# ==============================================================================
# Freed inputs
# ==============================================================================

# An input that the ECO left without a net is tied low through a spare tie
# cell of the nearest group that still has room, so that nothing floats.
proc tie_capacity {tie_net} {
    return [expr {$::env(SPARE_TIE_FANOUT) - [llength [net_loads $tie_net]]}]
}

set freed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend freed $iterm
        }
    }
}
set ties {}
foreach inst [$block getInsts] {
    if {[string match "spare_g*_tie*" [$inst getName]]} {
        lappend ties $inst
    }
}
foreach iterm $freed {
    lassign [inst_centre [$iterm getInst]] x y
    set best {}
    foreach tie $ties {
        set net [[$tie findITerm L] getNet]
        if {$net eq "NULL" || [tie_capacity $net] <= 0} {
            continue
        }
        lassign [inst_centre $tie] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq {}} {
        error "no spare tie has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    reconnect $iterm [lindex $best 0]
    lappend touched [[lindex $best 0] getName]
    puts "tie [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [[lindex $best 0] getName]"
}
puts "freed inputs tied: [llength $freed]"

# ==============================================================================
# Routing
# ==============================================================================

# A net that lost a pin loses its wire, which may run to that pin. A net
# that only gained one keeps its wire, and the router adds the branch, so
# that a tap on a net with wire on M6 or M7 leaves that wire as it was. The
# router may still rip up a neighbour, which the comparison of the DEFs
# counts.
set touched [lsort -unique $touched]
set rerouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend rerouted $name
    } elseif {[dict exists $::eco_pins_lost $name]} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
    }
}
puts "wires cleared or new: [llength $rerouted] of [llength $touched] touched nets"

set stream [open $reports/eco_touched_nets.txt w]
puts $stream [join $touched "\n"]
close $stream
puts "nets touched: [llength $touched]"

# Every touched net is held below M6. A lower top layer for the whole route
# would route anew every net with wire above it, and so would a layer range
# on a net that keeps wire above it, so the taps are chosen below M6.
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [wire_top_layer $net] > [[[[ord::get_db] getTech] findLayer \
            $::env(ECO_MAX_ROUTING_LAYER)] getRoutingLevel]} {
        error "touched net $name keeps wire above $::env(ECO_MAX_ROUTING_LAYER)"
    }
}
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_MAX_ROUTING_LAYER) \
    [get_nets [lmap name $touched {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_global_route

route_details $::env(TOP_MAX_ROUTING_LAYER)

set stream [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router violations: $violations"
if {$violations > 0} {
    error "$violations routing violations are left, see $reports/route_drc.rpt"
}

# ==============================================================================
# Unchanged cells
# ==============================================================================

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start $name]} {
        lappend changed "added $name"
    } elseif {[dict get $start $name] ne $now} {
        lappend changed "changed $name: [dict get $start $name] -> $now"
    }
    dict unset start $name
}
foreach name [dict keys $start] {
    lappend changed "removed $name"
}
if {[llength $changed]} {
    error "the ECO changed [llength $changed] cells, such as [lindex $changed 0]"
}
puts "cells added, removed, resized and moved: 0"

# ==============================================================================
# Save and extract
# ==============================================================================

# Fill is already in place from the start and is neither removed nor added.
save_stage final
write_verilog $::env(RESULTS_DIR)/final.v
extract_final
report_stage eco_route
