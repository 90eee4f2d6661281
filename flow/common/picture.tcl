source flow/common/setup.tcl
read_def $::env(PICTURE_DEF)

# Cells smaller than a pixel are not drawn, so a row must span one.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
