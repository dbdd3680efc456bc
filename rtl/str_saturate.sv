// Signed saturation to a narrower width
module str_saturate #(
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 14
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam logic signed [IN_WIDTH-1:0] MAXIMUM = IN_WIDTH'((2 ** (OUT_WIDTH - 1)) - 1);
  localparam logic signed [IN_WIDTH-1:0] MINIMUM = -IN_WIDTH'(2 ** (OUT_WIDTH - 1));

  always_comb begin
    if (value > MAXIMUM) begin
      result = MAXIMUM[OUT_WIDTH-1:0];
    end else if (value < MINIMUM) begin
      result = MINIMUM[OUT_WIDTH-1:0];
    end else begin
      result = value[OUT_WIDTH-1:0];
    end
  end

endmodule
