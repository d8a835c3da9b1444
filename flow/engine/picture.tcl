# Picture of a saved DEF, cells and pins without the supply grid
foreach lef $::env(ENGINE_LEFS) {
  read_lef $lef
}
read_def $::env(ENGINE_DEF_IN)
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(ENGINE_IMAGE)
