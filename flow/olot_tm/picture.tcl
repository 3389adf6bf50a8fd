foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and blocks, without the supply grid
save_image -resolution 2.0 -display_option {Layers/* false} -display_option {Nets/Power false} $::env(PICTURE_PNG)
