# Picture of the placed partition, for the README

source flow/str_partition/settings.tcl
source flow/common/libraries.tcl
read_def $layout_dir/3_place.def

# The view is set up inside a window that is never shown.
set image [file normalize $layout_dir/str_partition_place.png]
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Layers/Metal1" visible true} \
  {gui::set_display_controls "Layers/TopMetal1" visible true} \
  {gui::set_display_controls "Shape Types/Pins" visible true} \
  {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  "save_image -width 1000 $image" \
  ] "; "] false
