# Picture of one stage of the partition, from its DEF

source flow/str_partition/settings.tcl
source flow/common/libraries.tcl

# layout folder, the partition's own unless LAYOUT_DIR names another
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}

set stage 3_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_def $layout_dir/$stage.def

# The view is set up inside a window that is never shown.
set image [file normalize $layout_dir/str_partition_place.png]
if {[info exists ::env(IMAGE)]} {
  set image [file normalize $::env(IMAGE)]
}
set width 1000
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
# AREA, in um as x0 y0 x1 y1, shows only that part of the die.
set area ""
if {[info exists ::env(AREA)]} {
  set area "-area {$::env(AREA)}"
}
set layers {Metal1 TopMetal1}
if {$stage eq "final"} {
  set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
}
set controls [list {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/*" visible true}]
foreach layer $layers {
  lappend controls "gui::set_display_controls \"Layers/$layer\" visible true"
}
# HIGHLIGHT names cells, by patterns, to show alone over the cell rows,
# without the routing.
if {[info exists ::env(HIGHLIGHT)]} {
  set controls [list {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Instances/*" visible true} {gui::set_display_controls "Layers/Metal1" visible true}]
  foreach pattern $::env(HIGHLIGHT) {
    lappend controls "select -type Inst -name {$pattern} -highlight 0"
  }
} elseif {$stage eq "final"} {
  lappend controls {gui::set_display_controls "Nets/Signal" visible true} \
    {gui::set_display_controls "Nets/Clock" visible true} \
    {gui::set_display_controls "Shape Types/Routing/*" visible true}
}
lappend controls \
  {gui::set_display_controls "Shape Types/Pins" visible true} \
  {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  "save_image -width $width $area $image"
gui::show [join $controls "; "] false
