// One sample bank with its read address and read data registers
module str_bank
  import str_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       write_enable,
  input  logic [BANK_ADDR_WIDTH-1:0] write_address,
  input  logic [BANK_DATA_WIDTH-1:0] write_data,
  input  logic                       read_enable,
  input  logic [BANK_ADDR_WIDTH-1:0] read_address,
  output logic [BANK_DATA_WIDTH-1:0] read_data
);

  logic                       read_enable_q;
  logic [BANK_ADDR_WIDTH-1:0] read_address_q;
  logic [BANK_DATA_WIDTH-1:0] memory_out;
  logic [BANK_DATA_WIDTH-1:0] write_port_unused;

  // read request from the partition port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_enable_q <= read_enable;
      read_address_q <= read_address;
    end
  end

  // port A writes, port B reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_memory (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (write_port_unused),
    .A_BM        ({BANK_DATA_WIDTH{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (read_enable_q),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_q),
    .B_ADDR      (read_address_q),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (memory_out),
    .B_BM        ({BANK_DATA_WIDTH{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Clock-to-output of the macro takes most of the cycle at the slow corner,
  // so its output goes straight into this register with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_out;
    end
  end

endmodule
