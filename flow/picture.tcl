source [file join [file dirname [info script]] lib.tcl]

set stage $::env(STAGE)
read_views
read_def $build/$stage.def
save_image -resolution 3.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
