# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a DEF
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps cover the cells at this size, so they are left out
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
