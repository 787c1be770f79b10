# ==============================================================================
# layout_image.tcl
# Small placement picture without the supply grid
# ==============================================================================

# IMAGE_ODB names the database, IMAGE_PNG the picture, IMAGE_RESOLUTION the
# microns per pixel.

read_db $::env(IMAGE_ODB)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE_PNG)
