// Gardner timing error of an on-time job in J+12, scaled to 16 bits and registered for J+13
module str_gardner
  import str_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  complex_t           cancelled,
  input  complex_t           z_prev,
  input  complex_t           y_mid,
  output logic signed [15:0] error_scaled
);

  localparam int PRODUCT_WIDTH = 2 * VALUE_WIDTH + 1;

  logic signed [VALUE_WIDTH:0]      step_i;
  logic signed [VALUE_WIDTH:0]      step_q;
  logic signed [PRODUCT_WIDTH:0]    error;
  logic signed [PRODUCT_WIDTH-12:0] error_shifted;
  logic signed [15:0]               error_saturated;

  // sum of products
  assign step_i = (VALUE_WIDTH+1)'(z_prev.i) - (VALUE_WIDTH+1)'(cancelled.i);
  assign step_q = (VALUE_WIDTH+1)'(z_prev.q) - (VALUE_WIDTH+1)'(cancelled.q);

  assign error = (PRODUCT_WIDTH+1)'(step_i) * (PRODUCT_WIDTH+1)'(y_mid.i)
               + (PRODUCT_WIDTH+1)'(step_q) * (PRODUCT_WIDTH+1)'(y_mid.q);

  // scaling
  assign error_shifted = (PRODUCT_WIDTH-11)'(error >>> 12);

  str_saturate #(.IN_WIDTH(PRODUCT_WIDTH-11), .OUT_WIDTH(16)) u_saturate (
    .value  (error_shifted),
    .result (error_saturated)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_scaled <= '0;
    end else begin
      error_scaled <= error_saturated;
    end
  end

endmodule
