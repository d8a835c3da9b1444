# Picture of a saved DEF, with the supply grid or without it
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF_IN)
set grid [expr {[info exists ::env(TOP_IMAGE_GRID)] && $::env(TOP_IMAGE_GRID)}]
save_image -width 3000 \
  -display_option [list Nets/Power $grid] \
  -display_option [list Nets/Ground $grid] \
  $::env(TOP_IMAGE)
