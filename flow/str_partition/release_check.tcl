# str_partition release ECO check: timing through the new cells on extracted wires, their region and the input buffers' reach

source flow/str_partition/release_settings.tcl
source flow/common/libraries.tcl
read_db $eco_dir/final.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/6_eco_$corner.spef
}
source flow/str_partition/eco_edit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# limits, which a fault case may override
set limits [dict create setup $setup_floor hold $hold_margin reach $buffer_reach]
set input [open $eco_dir/6_release_region.txt]
dict set limits region [string trim [read $input]]
close $input
foreach {name variable} {setup RELEASE_SETUP_FLOOR hold RELEASE_HOLD_MARGIN reach RELEASE_BUFFER_REACH region RELEASE_REGION} {
  if {[info exists ::env($variable)]} {
    dict set limits $name $::env($variable)
  }
}

# new cells
set input [open $eco_dir/6_release_cells.txt]
set names [split [string trim [read $input]] "\n"]
close $input
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "release check: new cell $name is not in $eco_dir/final.odb"
  }
  lappend cells $inst
}
set failures {}

# timing through them
set outputs {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set through [get_pins $outputs]
set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow -through $through] 0] slack]]
set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner fast -through $through] 0] slack]]
puts [format "release check: through the %d new cells, setup slack %.3f ns at the slow corner, hold slack %.3f ns at the fast corner" \
  [llength $cells] $setup $hold]
if {$setup < [dict get $limits setup]} {
  lappend failures [format "setup %.3f ns under %.3f" $setup [dict get $limits setup]]
}
if {$hold < [dict get $limits hold]} {
  lappend failures [format "hold %.3f ns under %.3f" $hold [dict get $limits hold]]
}

# region
lassign [lmap value [string map {, " "} [dict get $limits region]] {expr {round($value * $dbu)}}] x0 y0 x1 y1
set outside {}
foreach inst $cells {
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} {
  lappend failures "[llength $outside] new cells outside the region [dict get $limits region] um: [lrange $outside 0 4]"
}

# input buffers beside their drivers
set far {}
set distances {}
foreach inst $cells {
  if {![string match "$input_buffer_prefix*" [$inst getName]]} continue
  set source [driver [[$inst findITerm A] getNet]]
  lassign [center $inst] bx by
  lassign [center [$source getInst]] sx sy
  set distance [um [expr {abs($bx - $sx) + abs($by - $sy)}]]
  lappend distances $distance
  if {$distance > [dict get $limits reach]} {
    lappend far [format "%s %.1f um" [$inst getName] $distance]
  }
}
puts [format "release check: %d input buffers, %.1f to %.1f um from their drivers" \
  [llength $distances] [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
if {[llength $far]} {
  lappend failures "[llength $far] input buffers over [dict get $limits reach] um from their drivers: [join [lrange $far 0 4] {, }]"
}

if {[llength $failures]} {
  puts "release check: FAIL, [join $failures {; }]"
  exit 1
}
puts "release check: PASS"
