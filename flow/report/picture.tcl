# PLACEMENT PICTURE
# Supply straps hide the cells at this size, so they are left out.
read_db $::env(PICTURE_DB)
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/* true} \
  $::env(PICTURE_PNG)
