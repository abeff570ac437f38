# ==============================================================================
# save_picture.tcl : layout picture of a stage DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: the supply straps would cover the core
set area {}
if { [info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) != "" } {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width 1600 {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {Tracks/Non\ Pref false} \
  $::env(PICTURE_FILE)
