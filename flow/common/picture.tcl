foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and blocks, without the supply grid
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Layers/* false} -display_option {Nets/Power false} $::env(PICTURE_PNG)
