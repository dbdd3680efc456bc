// str_partition netlist with its functional inputs held idle

package netlist_level;
  localparam string LEVEL = "str_partition";
  localparam int CHAINS = 4;
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "bk0_rd_en", "bk1_rd_en", "rr_rvalid", "sym_valid", "skirt_lo_out_valid", "skirt_hi_out_valid"
  };
endpackage

module netlist_harness
  import netlist_level::*;
(
  input  logic                clk,
  input  logic                clk_reg,
  input  logic                rst_n,
  input  logic                rst_reg_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out,
  output logic [CONTROLS-1:0] control
);

  // Data inputs are unknown, as bank reads are before the banks are
  // written, so only their valid bits keep the outputs known.
  str_partition dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bk0_rd_en          (control[0]),
    .bk0_rd_addr        (),
    .bk0_rd_data        ('x),
    .bk1_rd_en          (control[1]),
    .bk1_rd_addr        (),
    .bk1_rd_data        ('x),
    .sn_valid           (1'b0),
    .sn_carrier         ('x),
    .sn_index           ('x),
    .sn_start           (1'bx),
    .sn_last            (1'bx),
    .ct_valid           (1'b0),
    .ct_carrier         ('x),
    .ct_phase           ('x),
    .ct_index           ('x),
    .rr_valid           (1'b0),
    .rr_write           (1'bx),
    .rr_addr            ('x),
    .rr_wdata           ('x),
    .rr_rvalid          (control[2]),
    .rr_rdata           (),
    .sym_valid          (control[3]),
    .sym_ready          (1'b1),
    .sym_carrier        (),
    .sym_soft           (),
    .sym_first          (),
    .skirt_lo_in_valid  (1'b0),
    .skirt_lo_in_pos    ('x),
    .skirt_lo_in_data   ('x),
    .skirt_lo_in_state  ('x),
    .skirt_lo_out_valid (control[4]),
    .skirt_lo_out_pos   (),
    .skirt_lo_out_data  (),
    .skirt_lo_out_state (),
    .skirt_hi_in_valid  (1'b0),
    .skirt_hi_in_pos    ('x),
    .skirt_hi_in_data   ('x),
    .skirt_hi_in_state  ('x),
    .skirt_hi_out_valid (control[5]),
    .skirt_hi_out_pos   (),
    .skirt_hi_out_data  (),
    .skirt_hi_out_state ()
  );

endmodule
