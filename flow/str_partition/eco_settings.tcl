# str_partition ECO settings: the squelch on the frozen routed partition

source flow/str_partition/finish_settings.tcl

# The frozen layout is read from layout_dir; the ECO writes its own folder.
# The metal-only ECO routes and splices with the same scripts in the folder
# that ECO_DIR names.
set eco_dir build/str_partition_eco/layout
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
set squelch_netlist build/str_partition_eco/squelch/str_squelch.v
file mkdir $eco_dir

# module
set squelch_prefix u_squelch.
set carriers 6

# Inputs: each port bit of the module and the frozen flop output that
# drives it. A carrier's burst is bits 53:52 of its context.
set squelch_inputs {
  request         u_partition_regs.request
  request_write   u_partition_regs.request_write
  request_address u_partition_regs.request_address
  request_data    u_partition_regs.request_data
  check_job       job_pipe[11]
  update_job      job_pipe[13]
  rate_open       u_loop_filter.rate_next
  load_valid      load_valid
  load_carrier    load_carrier
}
set context_burst_bit 52
for {set carrier 0} {$carrier < $carriers} {incr carrier} {
  foreach bit {0 1} {
    lappend squelch_inputs "context_burst\[[expr {2 * $carrier + $bit}]\]" \
      "g_carrier\[$carrier\].u_context.state\[[expr {$context_burst_bit + $bit}]\]"
  }
}

# Outputs: send_drop clears the regenerator's J+11 send registers, and each
# read data bit is ORed into the relay's read data register.
set send_registers {
  {u_regenerator.g_side[0].send_12$_DFFE_PN0P_}
  {u_regenerator.g_side[1].send_12$_DFFE_PN0P_}
}
set read_register_format {u_partition_regs.rr_rdata[%d]$_DFF_PN0_}
# nor2b takes the old D on its inverted input, so one cell gives D and not send_drop
set send_gate_cell sg13g2_nor2b_1
set read_gate_cell sg13g2_or2_1

# placement
# The module's cells go into the partial blockage east of the response
# table, at about half its area, so that wires can still cross it.
set eco_place_density 0.5
set tap_buffer_cell sg13g2_buf_2

# pin clearance
# A new cell moves if a kept frozen wire on Metal1 or Metal2, or a via on
# them, overlaps one of its pins; no margin beyond that was needed. It may
# go up to 4 rows and 80 sites away.
set pin_clearance 0.0
set clearance_rows 4
set clearance_sites 80
set clearance_tile 5.0

# clock, reset and scan enable
set clock_leaf_cell sg13g2_buf_4
set clock_branch_cell sg13g2_buf_8
set clock_root_cell sg13g2_buf_16
set fanout_limit $clock_cluster_size
set reset_port rst_n
set enable_port scan_en
set tree_buffer_cell sg13g2_buf_8
# slow corner, repeated wire on Metal2 to Metal5 (ns a millimetre)
set buffered_wire_delay 1.2

# routing of the touched and new nets, with the trunk nets first
set eco_route_hook tools/hooks/eco_route.tcl

# report
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
