# ------------------------------------------------------------------------------
# image.tcl : picture of a tile DEF
# ------------------------------------------------------------------------------

foreach lef $::env(TILE_LEFS) {
  read_lef $lef
}
read_def $::env(TILE_IMAGE_DEF)

# The straps would hide the cells and wires beneath them.
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}

save_image -width 1600 {*}$options $::env(TILE_IMAGE)
