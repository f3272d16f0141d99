foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.04}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
