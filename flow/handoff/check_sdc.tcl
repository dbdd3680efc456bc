# A hand-off SDC in a plain timer session on the final netlist at one corner
# (HANDOFF_CORNER, slow unless given): it must read without an error, every
# name in it must match, and with HANDOFF_REFERENCE every port must time as
# in that file, in setup and in hold

set level $::env(HANDOFF_LEVEL)
set sdc $::env(HANDOFF_SDC)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# views of the corner and the final netlist
set libraries {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C}
  typ  {cells typ_1p20V_25C   srams typ_1p20V_25C}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  puts "check_sdc: FAIL, no views for the $corner corner"
  exit 1
}
set view [dict get $libraries $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view cells].lib
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_[dict get $view srams].lib
}
if {[info exists ::env(HANDOFF_BLOCK_LIB)]} {
  read_liberty $::env(HANDOFF_BLOCK_LIB)
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
}

# the constraints, with any variables that select a part of them
if {[info exists ::env(HANDOFF_SDC_VARIABLES)]} {
  foreach {name value} $::env(HANDOFF_SDC_VARIABLES) {
    set ::$name $value
  }
}
if {[catch {read_sdc $sdc} message]} {
  puts "check_sdc: FAIL, $sdc does not read: $message"
  exit 1
}

# every name that the file gives must match
set input [open $sdc]
set text [read $input]
close $input
set unmatched {}
set names 0
foreach {- kind list} [regexp -all -inline {\[get_(ports|pins|clocks|cells|nets) +\{([^\}]*)\}\]} $text] {
  foreach name $list {
    incr names
    if {[llength [get_$kind -quiet $name]] == 0} {
      lappend unmatched "$kind $name"
    }
  }
}
foreach {- kind name} [regexp -all -inline {\[get_(ports|pins|clocks|cells|nets) +([^\{\]\s-][^\]\s]*)\]} $text] {
  incr names
  if {[llength [get_$kind -quiet $name]] == 0} {
    lappend unmatched "$kind $name"
  }
}
if {[llength $unmatched] > 0} {
  puts "check_sdc: FAIL, [llength $unmatched] of $names names in $sdc match nothing: [lrange $unmatched 0 9]"
  exit 1
}
puts "check_sdc: $sdc read, all $names names match"

# slack of every port, as recovery and removal are timed in sign-off
if {![info exists ::env(HANDOFF_SLACKS)]} {
  exit 0
}
sta::set_recovery_removal_checks_enabled 1
set slacks [dict create]
dict set slacks "" [list [sta::worst_slack -max] [sta::worst_slack -min]]
foreach port [get_ports *] {
  dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}
set output [open $::env(HANDOFF_SLACKS) w]
dict for {name pair} $slacks {
  puts $output "$name\t[join $pair \t]"
}
close $output
puts [format "check_sdc: at the %s corner worst setup %.3f ns, hold %.3f ns" $corner {*}[dict get $slacks ""]]
if {![info exists ::env(HANDOFF_REFERENCE)]} {
  exit 0
}

# Against the reference. The arrivals folded into the delays come from the
# layout tool's session, whose clock arrival can differ from this timer's by
# a fraction of a picosecond, so 2 ps are allowed.
set tolerance 0.002
set input [open $::env(HANDOFF_REFERENCE)]
set differ {}
set differ_sides [dict create setup 0 hold 0]
set compared 0
set worst [dict create setup {0 ""} hold {0 ""}]
foreach line [split [string trimright [read $input] \n] \n] {
  set reference [lassign [split $line \t] name]
  if {![dict exists $slacks $name]} {
    lappend differ "$name missing"
    continue
  }
  set label [expr {$name eq "" ? "worst" : $name}]
  foreach side {setup hold} expected $reference found [dict get $slacks $name] {
    set numbers [expr {[string is double -strict $expected] && [string is double -strict $found]
                       && abs($expected) < 1e6 && abs($found) < 1e6}]
    if {$numbers && abs($found - $expected) > [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list [expr {abs($found - $expected)}] $label]
    }
    incr compared
    if {$expected eq $found || ($numbers && abs($expected - $found) <= $tolerance)} {
      continue
    }
    lappend differ [format "%s %s %s against %s" $label $side $found $expected]
    dict incr differ_sides $side
  }
}
close $input
dict for {side pair} $worst {
  lassign $pair difference label
  puts [format "check_sdc: %s at the %s corner differs by at most %.6f ns%s" \
    $side $corner $difference [expr {$label eq "" ? "" : " ($label)"}]]
}
if {$compared == 0} {
  puts "check_sdc: FAIL, nothing compared at the $corner corner"
  exit 1
}
if {[llength $differ] > 0} {
  puts "check_sdc: FAIL, [llength $differ] of $compared slacks (setup [dict get $differ_sides setup],\
    hold [dict get $differ_sides hold]) differ from the reference at the $corner corner\
    by more than [expr {$tolerance * 1000}] ps: [lrange $differ 0 9]"
  exit 1
}
puts "check_sdc: all $compared port and worst slacks (setup, hold) as in the reference at the $corner corner,\
  within [expr {$tolerance * 1000}] ps"
