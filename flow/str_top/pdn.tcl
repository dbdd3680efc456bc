# str_top power grid: TopMetal2 over the die, TopMetal1 and Metal1 in the
# spine, Metal5 over the banks

# supply connections, cells, banks and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# die grid
# TopMetal2 runs east-west over the whole die and carries the top's supply
# pins. Metal1 and TopMetal2 are both horizontal, so upright TopMetal1 straps
# join them across the spine, bank rows included. The TopMetal1 straps are
# set symmetrically about the centre line, with the skirt crossing midway
# between two of them. At a pitch of 100 um for the pair they stand 50 um
# apart, which leaves 44 um between two straps, more than the 40 um gap.
set topmetal1_offset [expr {fmod($centre_x + $topmetal1_strap_pitch / 4, $topmetal1_strap_pitch / 2) \
  + $topmetal1_strap_pitch / 2}]

# The TopMetal2 pitch is fitted to the spine so that a VDD strap lies just
# inside each of its edges, 8 um from the partitions, on a 0.01 um grid.
set edge_inset 8.0
set half_pitches [expr {2 * round(($spine_height - 2 * $edge_inset) / $topmetal2_strap_pitch)}]
set topmetal2_pitch [expr {2 * round(100 * ($spine_height - 2 * $edge_inset) / $half_pitches) / 100.0}]
set topmetal2_offset [expr {fmod($spine_y0 + $edge_inset, $topmetal2_pitch)}]

# The partitions cover the die but for the channel between them, so the only
# top-level path from the straps over the partitions to the spine's grid is a
# pair of TopMetal1 straps in the channel. They reach into the spine across
# its first two TopMetal2 straps and stop there, cut by an obstruction over
# the skirt crossing that is removed again once the grid is built.
set reach [expr {$edge_inset + $topmetal2_pitch / 2 + $edge_inset}]
set crossing [odb::dbObstruction_create $block $topmetal1 \
  [expr {round(($centre_x - $crossing_gap / 2) * $dbu)}] [expr {round(($spine_y0 + $reach) * $dbu)}] \
  [expr {round(($centre_x + $crossing_gap / 2) * $dbu)}] [expr {round(($spine_y1 - $reach) * $dbu)}]]
set channel_offset [expr {$centre_x - $channel_strap_width}]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_strap_width \
  -pitch $topmetal1_strap_pitch -spacing [expr {$topmetal1_strap_pitch / 2 - $topmetal1_strap_width}] \
  -offset $topmetal1_offset
add_pdn_stripe -grid top -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_width \
  -pitch [expr {4 * $channel_strap_width}] -number_of_straps 1 -offset $channel_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $topmetal2_strap_width \
  -pitch $topmetal2_pitch -spacing [expr {$topmetal2_pitch / 2 - $topmetal2_strap_width}] \
  -offset $topmetal2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# bank grid
# The banks bring VDD!, VDDARRAY! and VSS! up as upright Metal4 bars under an
# obstruction of Metal1 to Metal4. Horizontal Metal5 straps cross every bar
# and meet the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells $bank_cell -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch \
  -offset [expr {$bank_strap_pitch / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# partition grid
# The partitions' supply pins are on TopMetal1, and only vias join them to
# the TopMetal2 straps that pass over.
define_pdn_grid -name partitions -macro -cells $partition_cell -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
odb::dbObstruction_destroy $crossing

# every supply pin of the banks and partitions on its net and reached
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
