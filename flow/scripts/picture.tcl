# Picture of a placed level: macros, keep-out, pins and cells, without the supply grid
foreach lef $::env(KSE_LEFS) {
  read_lef $lef
}
read_def $::env(KSE_DEF)

# Cells are drawn only where they span a pixel, so the picture is taken three times larger than it is shown.
save_image -width [expr {3 * $::env(KSE_PICTURE_WIDTH)}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(KSE_PICTURE)
