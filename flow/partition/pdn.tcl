# ------------------------------------------------------------------------------
# pdn.tcl
# Partition power grid up to M5
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb

# ==============================================================================
# Supplies
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# The M5 straps are the partition's supply pins. The top level drops onto
# them from M6, so they run the full height at a fixed pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ==============================================================================
# SRAMs
# ==============================================================================

# Their rails are M4 bars across the whole macro, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
