# ==============================================================================
# layout_picture.tcl
# PNG of a layout DEF
# ==============================================================================

# Usage: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# with PICTURE_DEF, PICTURE_PNG and PICTURE_LEFS (spaces between) set

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
# The top supply stripes would hide the cells, so only the lower layers show,
# and the supply nets are left out, since the Metal5 supply strips between the
# reserved tracks would hide the signal wires
save_image -width $width \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(PICTURE_PNG)
