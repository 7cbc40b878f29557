source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "2_place"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$picture_dir/placed.png"}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

# macros, cells and pins, without the supply grid
file mkdir [file dirname $picture]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
