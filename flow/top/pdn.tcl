# ------------------------------------------------------------------------------
# pdn.tcl
# Top-level M8 and M9 mesh, spine grid and PLL rail
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ==============================================================================
# Supplies
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# ==============================================================================
# Core grid
# ==============================================================================

# Rails and M5 straps in the spine and channels, as inside a partition, and
# the M8 and M9 mesh over the whole strip. The mesh drops onto the M5 straps
# by stacked vias. The cut pitches keep the via arrays of the upper layers
# within the spacing rules.
set mesh_width  1.6
set mesh_pitch  10.8
set mesh_offset 2.7
set mesh_gap    [expr {$mesh_pitch / 2 - $mesh_width}]

# A stack from M5 to M8 leaves a pad on M6 as tall as the via array, and M6
# may be no wider than 0.64 um across its direction. Seven rows of cuts keep
# the pad at 0.54 um under a strap of 1.6 um.
set stack_rows  7

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset $mesh_offset -nets {VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Partitions
# ==============================================================================

# Their M5 straps are their supply pins, which the M8 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells "^$::env(TOP_PARTITION)\$"
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# ==============================================================================
# PLL
# ==============================================================================

# Over the PLL and its halo, M8 holds straps of VDD_PLL and VSS alone, and the
# core's M8 straps stop. The core's M9 straps pass over, and VSS joins them
# there, so the shared ground is one piece of metal.
define_pdn_grid -name pll -voltage_domains CORE -macro -instances {^u_pll$} \
    -halo $::env(TOP_PLL_HALO)
add_pdn_stripe -grid pll -layer M8 -width $mesh_width -spacing 2.4 -pitch 8.0 -offset 1.0 \
    -nets {VDD_PLL VSS}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# ==============================================================================
# PLL bump straps
# ==============================================================================

# The grid tool draws no strap of a secondary supply on its own in the core
# grid, so the M9 straps of VDD_PLL, which take the PLL's bumps, are drawn
# here. They fill the gaps of the core's M9 pattern over the PLL's VDD_PLL
# pins, and a grid of the existing wires then puts in their vias to M8.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set supply_box [[$pll findITerm VDD_PLL] getBBox]
set core_x [microns [[$block getCoreArea] xMin]]

set pll_net [$block findNet VDD_PLL]
set pll_wire [odb::dbSWire_create $pll_net ROUTED]
set pll_port [odb::dbBTerm_create $pll_net VDD_PLL]
$pll_port setIoType INOUT
$pll_port setSigType POWER
set m9 [$tech findLayer M9]

# Strap offsets count to the strap's centre, so a gap is centred a quarter
# pitch beyond each VDD strap.
set first_gap [expr {$core_x + $mesh_offset + $mesh_pitch / 4}]
set bump_straps 0
for {set index 0} {$first_gap + $index * $mesh_pitch / 2 < [microns [$supply_box xMax]]} {incr index} {
    set centre [expr {$first_gap + $index * $mesh_pitch / 2}]
    if {$centre < [microns [$supply_box xMin]]} {
        continue
    }
    set x1 [dbu [expr {$centre - $mesh_width / 2}]]
    set x2 [dbu [expr {$centre + $mesh_width / 2}]]
    odb::dbSBox_create $pll_wire $m9 $x1 [$pll_box yMin] $x2 [$pll_box yMax] STRIPE
    set pin [odb::dbBPin_create $pll_port]
    odb::dbBox_create $pin $m9 $x1 [$pll_box yMin] $x2 [$pll_box yMax]
    $pin setPlacementStatus FIRM
    incr bump_straps
}
if {$bump_straps == 0} {
    error "no gap of the M9 mesh lies over the PLL's VDD_PLL pins"
}
puts "VDD_PLL: $bump_straps M9 straps over the PLL"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL
define_pdn_grid -name pll_bumps -existing
add_pdn_connect -grid pll_bumps -layers {M8 M9} -cut_pitch 0.114
pdngen

# ==============================================================================
# Checks
# ==============================================================================

foreach net_name {VDD VSS VDD_PLL} {
    check_power_grid -net $net_name -error_file $::env(RESULTS_DIR)/reports/pdn_$net_name.txt
}

# The partition's supply pins come in pieces cut in the gaps of this mesh. An
# M8 strap over a cut would split its via stack across two pieces, so every
# strap over a partition must cross one piece of each pin.
set m8 [$tech findLayer M8]
set stacks [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::env(TOP_PARTITION)} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            set piece [lindex $shape 1]
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                if {$x2 > [$piece xMin] && $x1 < [$piece xMax] && $y2 > [$piece yMin] && $y1 < [$piece yMax]} {
                    dict incr stacks "[$inst getName] $net_name $strap [$piece xMin]"
                }
            }
        }
    }
}
set split_stacks [llength [lsearch -all -not [dict values $stacks] 1]]
puts "partition stacks: [dict size $stacks], over a cut of a pin: $split_stacks"
if {$split_stacks > 0} {
    error "$split_stacks M8 straps cross a cut between the pieces of a partition's supply pin"
}

save_stage pdn
