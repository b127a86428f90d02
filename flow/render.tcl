foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
save_image -width 1000 $::env(IMAGE)
