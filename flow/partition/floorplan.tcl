# ------------------------------------------------------------------------------
# floorplan.tcl
# Partition die, macros, taps, pins and scan flops
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl

read_layout_libraries $::env(ADDITIONAL_LEFS)
read_verilog $::env(RESULTS_DIR)/synth/synth.v
link_design $::env(DESIGN_NAME)
read_constraints

source $::env(FOOTPRINT_TCL)

# ==============================================================================
# Die and rows
# ==============================================================================

initialize_floorplan -site $::env(PLACE_SITE) \
    -rows $footprint(rows) -sites $footprint(sites) -core_space $footprint(core_space)

make_cell_tracks

# ==============================================================================
# Macros
# ==============================================================================

# Delay line at the north end of the column, product history below it
set keyed {}
foreach inst [instances_of $footprint(column_macro)] {
    set name [$inst getName]
    lappend keyed [list [expr {[string match -nocase *delay* $name] ? 0 : 1}] $name $inst]
}
set column [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
if {[llength $column] != [llength $footprint(column_slots)]} {
    error "[llength $column] $footprint(column_macro) for [llength $footprint(column_slots)] slots"
}
foreach inst $column slot $footprint(column_slots) {
    lassign $slot x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

set edge [instances_of $footprint(edge_macro)]
if {[llength $edge] != 1} {
    error "[llength $edge] $footprint(edge_macro) for one slot"
}
lassign $footprint(edge_slot) x y orient
place_macro -macro_name [[lindex $edge 0] getName] -location [list $x $y] -orientation $orient -exact

foreach inst [concat $column $edge] {
    $inst setPlacementStatus FIRM
}

# Half density along each macro's pin face, so that the buffers that its
# inputs need for hold leave the router room to reach the pins. The strip
# starts past the row halo and the end caps, with a few sites to spare.
set pin_face 3.0
set face_start [expr {$::env(MACRO_ROWS_HALO_X) + 0.432}]
foreach inst [concat $column $edge] {
    set box [$inst getBBox]
    set llx [ord::dbu_to_microns [$box xMin]]
    set lly [ord::dbu_to_microns [$box yMin]]
    set urx [ord::dbu_to_microns [$box xMax]]
    set ury [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {$urx + $face_start}]
        create_blockage -region [list $x0 $lly [expr {$x0 + $pin_face}] $ury] -max_density 50
    } else {
        set x1 [expr {$llx - $face_start}]
        create_blockage -region [list [expr {$x1 - $pin_face}] $lly $x1 $ury] -max_density 50
    }
}

# ==============================================================================
# Taps
# ==============================================================================

place_taps

# ==============================================================================
# Pins
# ==============================================================================

place_footprint_pins

# ==============================================================================
# Scan flops
# ==============================================================================

source $::env(FLOW_DIR)/scan_swap.tcl

save_stage floorplan
