# ------------------------------------------------------------------------------
# floorplan.tcl
# Top-level strip, partitions, PLL keep-out and ports
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl

read_layout_libraries $::env(TOP_MACRO_LEFS)
read_verilog $::env(RESULTS_DIR)/synth/synth.v
link_design $::env(DESIGN_NAME)

source $::env(FOOTPRINT_TCL)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ==============================================================================
# Die and rows
# ==============================================================================

initialize_floorplan -site $::env(PLACE_SITE) -die_area $footprint(die) -core_area $footprint(core)

make_cell_tracks
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# ==============================================================================
# Partitions
# ==============================================================================

# Sorted by name, the partitions take the slots from west to east: u_sc0 to
# u_sc3 in R0 west of the spine, u_sc4 to u_sc7 mirrored east of it.
set partition_master $::env(TOP_PARTITION)
set partitions [instances_of $partition_master]
if {[llength $partitions] != [llength $footprint(partition_slots)]} {
    error "[llength $partitions] $partition_master for [llength $footprint(partition_slots)] slots"
}
foreach inst $partitions slot $footprint(partition_slots) {
    lassign $slot x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Only M6 and M7 of the top level may cross a partition. The abstract must
# block M1 to M5 over the whole body, or the router would use them.
set master [[lindex $partitions 0] getMaster]
foreach layer_name {M1 M2 M3 M4 M5} {
    set covered 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer_name
            && [$box xMin] <= 0 && [$box yMin] <= 0
            && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            set covered 1
        }
    }
    if {!$covered} {
        error "$partition_master abstract leaves $layer_name open over its body"
    }
}

# ==============================================================================
# PLL
# ==============================================================================

set plls [instances_of deskew_pll]
if {[llength $plls] != 1} {
    error "[llength $plls] deskew_pll instances, one expected"
}
set pll [lindex $plls 0]
place_macro -macro_name [$pll getName] -location $footprint(pll) -orientation R0 -exact
$pll setPlacementStatus FIRM

set pll_box [$pll getBBox]
set halo [dbu $footprint(pll_halo)]
set x1 [expr {[$pll_box xMin] - $halo}]
set y1 [expr {[$pll_box yMin] - $halo}]
set x2 [expr {[$pll_box xMax] + $halo}]
set y2 [expr {[$pll_box yMax] + $halo}]

# No cells in the halo. The rows, and so the end caps, stop two rows beyond
# it, so that the rail next to the halo still meets a strap of the grid.
set row_halo [expr {$halo + [dbu 0.54]}]
odb::dbBox_create $pll $row_halo $row_halo $row_halo $row_halo
create_blockage -region [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]

# No routing of other nets in the halo. The PLL's own pins face south on one
# layer, and their nets cross the southern band of the halo straight on that
# layer, through one lane for each pin. Everything else is blocked.
set crossing_layer ""
set lanes {}
# Each lane leaves 0.13 um beside the pin's wire. At 0.06 the router met the
# spacing rule of the wide obstruction only by leaving M5 for the blocked M6
# and M7.
set lane_half [dbu 0.144]
foreach iterm [$pll getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend lanes [list [expr {$centre - $lane_half}] [expr {$centre + $lane_half}]]
    set layer_name [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {$crossing_layer ne "" && $layer_name ne $crossing_layer} {
        error "PLL pins on $crossing_layer and $layer_name"
    }
    set crossing_layer $layer_name
}
set lanes [lsort -integer -index 0 $lanes]
puts "PLL nets cross the halo on $crossing_layer in [llength $lanes] lanes"

foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer $x1 [$pll_box yMax] $x2 $y2
    odb::dbObstruction_create $block $layer $x1 $y1 [$pll_box xMin] [$pll_box yMax]
    odb::dbObstruction_create $block $layer [$pll_box xMax] $y1 $x2 [$pll_box yMax]
    if {$layer_name ne $crossing_layer} {
        odb::dbObstruction_create $block $layer [$pll_box xMin] $y1 [$pll_box xMax] [$pll_box yMin]
        continue
    }
    set from [$pll_box xMin]
    foreach lane $lanes {
        lassign $lane lane_low lane_high
        odb::dbObstruction_create $block $layer $from $y1 $lane_low [$pll_box yMin]
        set from $lane_high
    }
    odb::dbObstruction_create $block $layer $from $y1 [$pll_box xMax] [$pll_box yMin]
}

# ==============================================================================
# Taps
# ==============================================================================

place_taps

# ==============================================================================
# Ports
# ==============================================================================

place_footprint_pins

# ==============================================================================
# Scan flops
# ==============================================================================

source $::env(FLOW_DIR)/scan_swap.tcl

save_stage floorplan
