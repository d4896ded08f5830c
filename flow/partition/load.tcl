# ------------------------------------------------------------------------------
# load.tcl
# Corners, libraries and wire values for a stage
# ------------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)

# The first library sets the units, so the macros' views come last.
foreach corner $::env(CORNERS) {
    set corner_libs $::env([string toupper $corner]_LIB_FILES)
    foreach lib [concat $corner_libs $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
    write_db  $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}
