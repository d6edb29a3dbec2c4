# ------------------------------------------------------------------------------
# image.tcl : picture of a cluster DEF
# ------------------------------------------------------------------------------

foreach lef $::env(CLUSTER_LEFS) {
  read_lef $lef
}
foreach lef $::env(CLUSTER_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CLUSTER_IMAGE_DEF)

# The grid would hide the cells beneath it.
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {Misc/Regions true}

save_image -width 2400 {*}$options $::env(CLUSTER_IMAGE)
