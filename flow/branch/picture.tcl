# ----------------------------------------------------------------------------
# picture.tcl : picture of a partition DEF
# ----------------------------------------------------------------------------

foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps cover the cells at this size, so they are left out
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
