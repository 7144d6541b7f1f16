# Picture of a placed database (IMAGE_ODB to IMAGE_FILE), without the grid

read_db $::env(IMAGE_ODB)
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
