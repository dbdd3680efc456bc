# Synthesis of one level with gatesyn
#   gatesyn tools/synth.tcl top=NAME out=DIR sdc=FILE [box=MODULE] [box_lib=LIB] [names=words|flat] [effort=LEVEL] [threads=N] RTL...

set options [dict create threads 8 box "" box_lib "" names words effort medium]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# libraries, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# The standard cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}
if {[dict get $options box_lib] ne ""} {
    read_liberty [dict get $options box_lib]
}

# Without the technology LEF the wire load model of the library is taken,
# which more than doubles a block of this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# cells left to layout or never used
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dlygate4sd*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
}

# Every register of the RTL keeps its name, value and polarity, because the
# sign-off comparison with the RTL pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# Bits of unpacked arrays are named by element (sum_q[1][10]), or with
# names=flat by their place in the whole array (sum_q[34]), as the sign-off
# comparison with the RTL names them. By element it paired the partition's
# arrays, but none of the top's estimator arrays, which are read and written
# at run-time indexes.
set array_names [dict get {words words flat registers} [dict get $options names]]
set read_options [list -top $top -ignore_assertions -arrays $array_names]
if {[dict get $options box] ne ""} {
    lappend read_options -blackbox [dict get $options box]
}
read_rtl {*}$read_options {*}$sources
link_design

# The per-carrier clock gates stay as instantiated, also where an enable
# is constant in some build.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates held"

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# build
synthesize -effort [dict get $options effort] -stages $out/stages -removed $out/removed.txt

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack -max > $out/slack.txt

# netlist and reference for the equivalence check
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.found $out/reference.v
