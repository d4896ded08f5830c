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

# The LEF comes before the typical Liberty, which make takes as the stage's
# output, so that a rebuilt LEF is never newer than it.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$::env(VIEW_SUFFIX) \
    $views/$::env(DESIGN_NAME)_$::env(VIEW_SUFFIX).lib
