// Register stage on the skirt links between two neighboring partitions
module str_skirt_relay
  import str_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // lower partition's upper link
  input  logic                        lower_out_valid,
  input  logic [SKIRT_POS_WIDTH-1:0]  lower_out_pos,
  input  logic [SKIRT_DATA_WIDTH-1:0] lower_out_data,
  input  logic [EDGE_STATE_WIDTH-1:0] lower_out_state,
  output logic                        lower_in_valid,
  output logic [SKIRT_POS_WIDTH-1:0]  lower_in_pos,
  output logic [SKIRT_DATA_WIDTH-1:0] lower_in_data,
  output logic [EDGE_STATE_WIDTH-1:0] lower_in_state,

  // upper partition's lower link
  input  logic                        upper_out_valid,
  input  logic [SKIRT_POS_WIDTH-1:0]  upper_out_pos,
  input  logic [SKIRT_DATA_WIDTH-1:0] upper_out_data,
  input  logic [EDGE_STATE_WIDTH-1:0] upper_out_state,
  output logic                        upper_in_valid,
  output logic [SKIRT_POS_WIDTH-1:0]  upper_in_pos,
  output logic [SKIRT_DATA_WIDTH-1:0] upper_in_data,
  output logic [EDGE_STATE_WIDTH-1:0] upper_in_state
);

  // upward, lower partition to upper partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_in_valid <= 1'b0;
      upper_in_pos <= '0;
      upper_in_data <= '0;
      upper_in_state <= '0;
    end else begin
      upper_in_valid <= lower_out_valid;
      upper_in_pos <= lower_out_pos;
      upper_in_data <= lower_out_data;
      upper_in_state <= lower_out_state;
    end
  end

  // downward, upper partition to lower partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_in_valid <= 1'b0;
      lower_in_pos <= '0;
      lower_in_data <= '0;
      lower_in_state <= '0;
    end else begin
      lower_in_valid <= upper_out_valid;
      lower_in_pos <= upper_out_pos;
      lower_in_data <= upper_out_data;
      lower_in_state <= upper_out_state;
    end
  end

endmodule
