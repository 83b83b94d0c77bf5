# Layout picture of one level from its DEF, for the README and run records
#
# openroad -no_init -exit scripts/layout_picture.tcl with PICTURE_DEF,
# PICTURE_LEFS (space separated, technology first) and PICTURE_PNG set.
# PICTURE_AREA (x1 y1 x2 y2 in um) draws that area with its signal wires.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -width $width -area $::env(PICTURE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
} else {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    $::env(PICTURE_PNG)
}
