# Synthesis of a small combinational module onto a given set of cells, for
# an ECO on spare cells
#   gatesyn tools/synth_cells.tcl top=NAME out=DIR cells="CELL ..." [keep="MODULE ..."] [period=NS | sdc=FILE] [threads=N] RTL...

set options [dict create threads 4 period "" keep ""]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top out cells} {
    if {![dict exists $options $key]} { error "synth_cells.tcl: $key= is missing" }
}
set top [dict get $options top]
set out [dict get $options out]
set cells [dict get $options cells]
file mkdir $out
set_thread_count [dict get $options threads]

# standard cells, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# only the named cells
set_dont_use *
unset_dont_use $cells

# Modules named in keep= are built alone, each into its own cells, and so
# keep the structure that the text gives them.
if {[dict get $options keep] ne ""} {
    set_keep_hierarchy {*}[dict get $options keep]
}
read_rtl -top $top {*}$sources
link_design

# Without a period the module is built for area. A period builds it for
# delay, at some more cells, and an SDC for the arrivals and required
# times that it gives each port.
if {[dict exists $options sdc]} {
    read_sdc [dict get $options sdc]
    synthesize
} elseif {[dict get $options period] eq ""} {
    synthesize
} else {
    synthesize -period [dict get $options period]
}

report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist -flat $out/$top.v

# every cell of the netlist must be one of the named ones
set used [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]]
set other [lmap master $used {expr {$master in $cells ? [continue] : $master}}]
if {[llength $other]} {
    error "synth_cells.tcl: cells outside the set: $other"
}
puts "synth_cells.tcl: [llength [get_cells *]] cells of [join $used {, }]"
