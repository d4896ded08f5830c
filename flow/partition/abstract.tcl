# ------------------------------------------------------------------------------
# abstract.tcl
# Placed partition's LEF and timing view for one corner
# ------------------------------------------------------------------------------

# Run once for each corner, with CORNERS naming that corner alone. With
# several corners loaded, every view would take the slow clock to output.

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set views $::env(RESULTS_DIR)/views
set corner $::env(CORNERS)
file mkdir $views

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
    $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
