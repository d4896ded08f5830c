# ------------------------------------------------------------------------------
# picture.tcl
# Layout picture of a level from its DEF
# ------------------------------------------------------------------------------

# Environment: PICTURE_LEFS (technology first), PICTURE_DEF, PICTURE_PNG,
# PICTURE_WIDTH in pixels

foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Cells, macros and pins, without the power grid, which hides the placement
save_image -width $env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(PICTURE_PNG)
