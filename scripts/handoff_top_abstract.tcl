# ------------------------------------------------------------------------------
# handoff_top_abstract.tcl
# Top-level abstract with supply pins on M8 and M9
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(HANDOFF_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_TOP_DEF)

set block [ord::get_db_block]

# ==============================================================================
# Supply pins on M8
# ==============================================================================

# The routed layout gives each rail its pins on M9 alone. The M8 straps of
# the mesh are added as a second pin, so that the chip can join the block
# from either layer.
set strap_layer M8
foreach net_name {VDD VSS VDD_PLL} {
    set net  [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$net eq "NULL" || $port eq "NULL"} {
        puts "no supply net or pin $net_name"
        exit 1
    }
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] eq $strap_layer} {
                lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $straps]} {
        puts "$net_name has no $strap_layer straps"
        exit 1
    }
    set pin [odb::dbBPin_create $port]
    foreach strap $straps {
        odb::dbBox_create $pin {*}$strap
    }
    $pin setPlacementStatus FIRM
    puts "$net_name: [llength $straps] $strap_layer straps added as pin shapes"
}

# ==============================================================================
# Abstract
# ==============================================================================

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
