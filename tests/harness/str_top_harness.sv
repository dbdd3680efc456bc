// str_top netlist with its functional inputs held idle

package netlist_level;
  localparam string LEVEL = "str_top";
  localparam int CHAINS = 20;
  localparam int CONTROLS = 3;
  localparam string CONTROL_NAMES [CONTROLS] = '{"smp_ready", "sym_valid", "reg_ack"};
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

  str_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_valid   (1'b0),
    .smp_ready   (control[0]),
    .smp_i       ('x),
    .smp_q       ('x),
    .smp_first   (1'bx),
    .smp_start   (1'bx),
    .smp_last    (1'bx),
    .sym_valid   (control[1]),
    .sym_ready   (1'b1),
    .sym_carrier (),
    .sym_soft    (),
    .sym_first   (),
    .reg_req     (1'b0),
    .reg_ack     (control[2]),
    .reg_write   (1'bx),
    .reg_addr    ('x),
    .reg_wdata   ('x),
    .reg_rdata   ()
  );

endmodule
