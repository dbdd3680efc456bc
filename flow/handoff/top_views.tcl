# str_top timing view of one corner (HANDOFF_CORNER), with the partitions
# timed by their own views

set start [clock milliseconds]
source flow/handoff/settings.tcl
set corner $::env(HANDOFF_CORNER)
set view [dict get $corners $corner]

# Only this corner's views are read: with several corners loaded, a fast
# view takes the slow corner's clock-to-output.
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view cells].lib
foreach cell $sram_cells {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_[dict get $view srams].lib
}
read_lef $partition_layout/str_partition.lef
read_liberty $partition_layout/str_partition_$corner.lib
read_def $top_layout/final.def
set spef $handoff_dir/str_top_$corner.spef
read_spef $spef

# The view's arcs start at the pins, so the ports get no driving cell. The
# top's constraints set one unconditionally, and adding the partition's
# no_port_drivers guard there would redo the top from synthesis, because
# every stage key of the top holds that file. The session reads a copy
# without those lines instead.
set constraints $::env(HANDOFF_CONSTRAINTS)
set input [open $constraints]
set text [read $input]
close $input
set removed [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text "" text]
if {$removed == 0 && [string first set_driving_cell $text] >= 0} {
  error "handoff: set_driving_cell in $constraints is not on a line of its own"
}
set sdc $work_dir/str_top.views_$corner.sdc
set output [open $sdc w]
puts -nonewline $output $text
close $output
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc $sdc
# The reference register is chosen on the extracted wires, as for the
# hand-off SDC, and the parasitics are read again because the arrival query
# leaves each net's reduced model in place, which set_load does not reach.
read_spef $spef

set liberty $handoff_dir/str_top_$corner.lib
write_timing_model -library_name str_top_$corner -cell_name str_top $liberty
puts [format "handoff: str_top %s corner, %d driving-cell lines left out, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $corner $removed [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "handoff: %s, %d bytes, %.1f s" $liberty [file size $liberty] [expr {([clock milliseconds] - $start) / 1000.0}]]
