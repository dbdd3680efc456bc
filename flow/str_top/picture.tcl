# Picture of one stage of the top, from its DEF: the grid at the floorplan,
# the cells at placement

source flow/str_top/settings.tcl
source flow/common/libraries.tcl
read_lef $partition_lef
set stage $::env(STAGE)
read_def $layout_dir/$stage.def

set options {-display_option {Misc/Instances/Names false}}
if {$stage ne "2_floorplan"} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
set width 1000
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
set image build/str_top/$stage.png
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
save_image -width $width {*}$options $image
