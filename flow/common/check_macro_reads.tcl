# Memory reads of one level, from a routed DEF and its parasitics:
# every DOUT pin that is read drives exactly one flop's D pin, the flop
# lies within reach of the pin, each memory of READS_EARLY_MEMORIES is
# clocked no later than any of its capture flops at both corners, and the
# memory's own inputs keep READS_INPUT_MIN_NS of setup slack, which bounds
# what the earlier clock may cost them. Prints each memory's worst read
# path with its clock arrivals, and exits 1 on any miss.

set def $::env(READS_DEF)
set sdc $::env(READS_SDC)
set masters $::env(READS_MEMORIES)
set reach $::env(READS_REACH_UM)
set early_masters $::env(READS_EARLY_MEMORIES)
set input_min $::env(READS_INPUT_MIN_NS)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set corner_libraries {
  slow_1p08V_125C {cells slow_1p08V_125C srams slow_1p08V_125C}
  fast_1p32V_m40C {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
define_corners slow fast
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set view [dict get $corner_libraries $name]
  read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view cells].lib
  foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${cell}_[dict get $view srams].lib
  }
  if {[info exists ::env(READS_BLOCK_LIB_$corner)]} {
    read_liberty -corner $corner $::env(READS_BLOCK_LIB_$corner)
  }
}
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}
if {[info exists ::env(READS_BLOCK_LEF)]} {
  read_lef $::env(READS_BLOCK_LEF)
}
read_def $def
read_spef -corner slow $::env(READS_SPEF_slow)
read_spef -corner fast $::env(READS_SPEF_fast)
set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}
set memories 0
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "check_macro_reads: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $masters} continue
  incr memories
  set name [$inst getName]
  set flops {}
  set longest 0.0
  foreach iterm [$inst getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} continue
    set pin_name "$name/[[$iterm getMTerm] getName]"
    if {[llength $loads] != 1} {
      lappend misses "$pin_name drives [llength $loads] pins"
      continue
    }
    set load [lindex $loads 0]
    set flop [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential]} {
      lappend misses "$pin_name drives [$flop getName] ([[$flop getMaster] getName]), not a flop's D pin"
      continue
    }
    set pin_box [$iterm getBBox]
    set flop_box [$flop getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$flop_box xMin] + [$flop_box xMax]) / 2.0) \
      + abs(([$pin_box yMin] + [$pin_box yMax]) / 2.0 - ([$flop_box yMin] + [$flop_box yMax]) / 2.0)) / $dbu}]
    set longest [expr {max($longest, $distance)}]
    if {$distance > $reach} {
      lappend misses [format "%s: flop %s %.1f um away" $pin_name [$flop getName] $distance]
    }
    lappend flops [$flop getName]
  }
  if {[llength $flops] == 0} {
    lappend misses "$name: no read data pin is read"
    continue
  }

  # clock arrivals, midway between early and late as sign-off takes them
  set early [expr {[[$inst getMaster] getName] in $early_masters}]
  set clock_pins [get_pins -of_objects [get_cells $name] -filter "name =~ *_CLK && name !~ *BIST*"]
  foreach corner {slow fast} {
    set memory_latest -1e9
    foreach pin $clock_pins {
      if {[get_nets -quiet -of_objects $pin] eq ""} continue
      lassign [arrival $pin $corner] early late
      set memory_latest [expr {max($memory_latest, ($early + $late) / 2.0)}]
    }
    set flop_earliest 1e9
    set flop_latest -1e9
    foreach flop $flops {
      lassign [arrival [get_pins $flop/CLK] $corner] early late
      set middle [expr {($early + $late) / 2.0}]
      set flop_earliest [expr {min($flop_earliest, $middle)}]
      set flop_latest [expr {max($flop_latest, $middle)}]
    }
    puts [format "check_macro_reads: %s %s corner, memory clocked at %.3f ns, its %d capture flops at %.3f to %.3f ns, %.3f ns ahead" \
      $name $corner $memory_latest [llength $flops] $flop_earliest $flop_latest [expr {$flop_earliest - $memory_latest}]]
    if {$early && $memory_latest > $flop_earliest + 1e-4} {
      lappend misses [format "%s: clocked %.3f ns after its earliest capture flop at the %s corner" \
        $name [expr {$memory_latest - $flop_earliest}] $corner]
    }
  }

  # the worst read path
  set path [lindex [find_timing_paths -from [get_cells $name] -path_delay max -corner slow -sort_by_slack] 0]
  if {$path eq ""} {
    lappend misses "$name: no read path is timed"
    continue
  }
  puts [format "check_macro_reads: %s worst read %.3f ns to %s, flops at most %.1f um from their pins" \
    $name [get_property $path slack] [get_full_name [get_property $path endpoint]] $longest]

  # the memory's own inputs
  set path [lindex [find_timing_paths -to [get_cells $name] -path_delay max -corner slow -sort_by_slack] 0]
  if {$path eq ""} {
    lappend misses "$name: no path into its inputs is timed"
    continue
  }
  set input_slack [get_property $path slack]
  puts [format "check_macro_reads: %s inputs %.3f ns at %s" $name $input_slack [get_full_name [get_property $path endpoint]]]
  if {$input_slack < $input_min} {
    lappend misses [format "%s: its inputs keep %.3f ns of setup slack, under %.3f ns" $name $input_slack $input_min]
  }
}

if {$memories == 0} {
  lappend misses "no memory of $masters found"
}
foreach miss $misses {
  puts "check_macro_reads: $miss"
}
if {[llength $misses] > 0} {
  puts "check_macro_reads: FAIL, [llength $misses] misses in $memories memories"
  exit 1
}
puts "check_macro_reads: PASS, $memories memories"
