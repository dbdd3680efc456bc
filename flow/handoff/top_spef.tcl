# Parasitics of the routed top at one corner (HANDOFF_CORNER)

source flow/handoff/settings.tcl
set corner $::env(HANDOFF_CORNER)
set scale [dict get $corners $corner capacitance]

read_lef $partition_layout/str_partition.lef
read_def $top_layout/final.def

# The kit's rules are nominal. Each corner scales the capacitance, as the
# partition's views do, so both levels' files match at every corner.
set spef $handoff_dir/str_top_$corner.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef.nominal
set input [open $spef.nominal]
set text [read $input]
close $input
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
  error "handoff: no capacitance unit in $spef.nominal"
}
set output [open $spef w]
puts -nonewline $output $text
close $output
file delete $spef.nominal
puts [format "handoff: str_top parasitics at the %s corner, capacitance x%s, %d bytes" $corner $scale [file size $spef]]
