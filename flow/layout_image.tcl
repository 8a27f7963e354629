source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(IMAGE_DEF)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width -display_option {Rows/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $::env(IMAGE_PNG)
