# Picture of a database (IMAGE_ODB to IMAGE_FILE), without the grid

read_db $::env(IMAGE_ODB)
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
