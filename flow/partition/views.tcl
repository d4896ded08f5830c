# ------------------------------------------------------------------------------
# views.tcl
# Routed partition's LEF and timing view for one corner
# ------------------------------------------------------------------------------

# Run once for each corner, with CORNERS naming that corner alone. With
# several corners loaded, every view would take the slow clock to output.

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/final.spef

set views $::env(RESULTS_DIR)/views
set corner $::env(CORNERS)
file mkdir $views

# ==============================================================================
# Supply pins in pieces
# ==============================================================================

# The top's drop analysis draws a block's current from the centre of each of
# its pin shapes. With one shape a strap, all of a strap's current ran along
# the 0.12 um strap to a single via stack. The straps are therefore cut into
# pieces at multiples of VIEW_SUPPLY_PIECE from the origin, which puts a pin
# centre at every M8 strap of the top's mesh. The cuts must fall in the gaps
# of that mesh, or its via stacks would be split across two pin shapes.
set block [ord::get_db_block]
set piece [ord::microns_to_dbu $::env(VIEW_SUPPLY_PIECE)]

foreach net_name {VDD VSS} {
    set port [$block findBTerm $net_name]
    set pieces 0
    foreach pin [$port getBPins] {
        set straps {}
        foreach box [$pin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin

        set new_pin [odb::dbBPin_create $port]
        foreach strap $straps {
            lassign $strap layer x1 y1 x2 y2
            set low $y1
            while {$low < $y2} {
                set high [expr {min($y2, ($low / $piece + 1) * $piece)}]
                odb::dbBox_create $new_pin $layer $x1 $low $x2 $high
                set low $high
                incr pieces
            }
        }
        $new_pin setPlacementStatus $status
    }
    puts "$net_name: $pieces pin pieces"
}

# ==============================================================================
# Views
# ==============================================================================

# The LEF comes before the typical Liberty, which make takes as the stage's
# output, so that a rebuilt LEF is never newer than it.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$::env(VIEW_SUFFIX) \
    $views/$::env(DESIGN_NAME)_$::env(VIEW_SUFFIX).lib
