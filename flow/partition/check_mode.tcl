# ------------------------------------------------------------------------------
# check_mode.tcl
# End-of-stage checks of the placed partition in another mode
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

source $::env(FLOW_DIR)/checks.tcl
