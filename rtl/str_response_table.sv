// Response table, 256x64 single-port memory shared by the regenerator and the register relay
module str_response_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        regen_read,
  input  logic [7:0]  regen_address,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [8:0]  access_word,
  input  logic [31:0] access_data,
  output logic        access_grant,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_mask;
  logic [63:0] memory_dout;

  // regenerator first, a register access takes a free cycle
  assign access_grant = access_request && !regen_read;
  assign write_enable = access_grant && access_write;
  assign memory_enable = regen_read || access_grant;
  assign address = regen_read ? regen_address : access_word[8:1];
  assign write_mask = access_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_memory (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (memory_enable && !write_enable),
    .A_ADDR      (address),
    .A_DIN       ({access_data, access_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read data capture, straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_dout;
    end
  end

endmodule
