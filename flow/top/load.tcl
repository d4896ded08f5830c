# ------------------------------------------------------------------------------
# load.tcl
# Top-level corners and libraries for a stage
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/stage.tcl

define_corners {*}$::env(CORNERS)

# The first library sets the units, so the macros' views come last.
foreach corner $::env(CORNERS) {
    set upper [string toupper $corner]
    foreach lib [concat $::env(${upper}_LIB_FILES) $::env(TOP_${upper}_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
