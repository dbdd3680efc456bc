# str_partition power grid: Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 pins

# supply connections, cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 and Metal5 both run horizontally. The Metal5 straps lie midway between
# two rails, so the rails reach the TopMetal1 straps through via stacks that pass
# between them. A strap over a rail would be joined to it along its whole
# length, by a wall of vias that cuts every Metal2 to Metal4 track across it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset [expr {2.5 * $row_height}] -spacing [expr {$row_height - $metal5_strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset [expr {$topmetal1_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up as upright Metal4 stripes;
# horizontal Metal5 straps cross every one of them and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [list $response_table_cell $skirt_buffer_cell] \
  -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_macro_strap_pitch \
  -offset [expr {$metal5_macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin of the SRAMs on its net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[$mterm getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
