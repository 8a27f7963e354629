source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(IMAGE_DEF)
save_image -width 1600 -display_option {Rows/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $::env(IMAGE_PNG)
