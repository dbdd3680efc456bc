// Cubic Lagrange interpolator in Farrow form. The four samples give the
// coefficients scaled by 6 in J+6, three Horner steps in mu follow in J+7 to
// J+9, and the division by 6 in J+10, so the interpolant is registered for
// J+11. I and Q have their own multiplier in every stage.
module str_farrow
  import str_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [4*2*SAMPLE_WIDTH-1:0] samples,
  input  logic [9:0]                  mu,
  output complex_t                    interpolant
);

  localparam int T_WIDTH = 20;
  localparam logic signed [15:0] ONE_SIXTH = 16'sd10923;

  logic [9:0] mu_pipe [3];
  logic signed [VALUE_WIDTH-1:0] lane_result [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        mu_pipe[i] <= '0;
      end
    end else begin
      mu_pipe[0] <= mu;
      mu_pipe[1] <= mu_pipe[0];
      mu_pipe[2] <= mu_pipe[1];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] x_m1;
    logic signed [15:0] x_0;
    logic signed [15:0] x_1;
    logic signed [15:0] x_2;
    logic signed [15:0] c3;
    logic signed [15:0] c2;
    logic signed [15:0] c1;
    logic signed [15:0] c0;
    logic signed [15:0] c3_q;
    logic signed [15:0] c2_q [1];
    logic signed [15:0] c1_q [2];
    logic signed [15:0] c0_q [3];
    logic signed [T_WIDTH+10:0] product1;
    logic signed [T_WIDTH+10:0] product2;
    logic signed [T_WIDTH+10:0] product3;
    logic signed [T_WIDTH+15:0] product4;
    logic signed [T_WIDTH-1:0] t1;
    logic signed [T_WIDTH-1:0] t2;
    logic signed [T_WIDTH-1:0] t3;
    logic signed [VALUE_WIDTH-1:0] y;

    assign x_m1 = 16'($signed(samples[0*24+lane*12 +: 12]));
    assign x_0 = 16'($signed(samples[1*24+lane*12 +: 12]));
    assign x_1 = 16'($signed(samples[2*24+lane*12 +: 12]));
    assign x_2 = 16'($signed(samples[3*24+lane*12 +: 12]));

    // coefficients, times 6
    assign c3 = (x_2 - x_m1) + 16'sd3 * (x_0 - x_1);
    assign c2 = 16'sd3 * (x_m1 + x_1) - 16'sd6 * x_0;
    assign c1 = 16'sd6 * x_1 - 16'sd2 * x_m1 - 16'sd3 * x_0 - x_2;
    assign c0 = 16'sd6 * x_0;

    // Horner steps
    assign product1 = $signed({{(T_WIDTH-16){c3_q[15]}}, c3_q}) * $signed({1'b0, mu_pipe[0]});
    assign product2 = t1 * $signed({1'b0, mu_pipe[1]});
    assign product3 = t2 * $signed({1'b0, mu_pipe[2]});
    assign product4 = t3 * ONE_SIXTH;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        c3_q <= '0;
        c2_q[0] <= '0;
        c1_q[0] <= '0;
        c1_q[1] <= '0;
        c0_q[0] <= '0;
        c0_q[1] <= '0;
        c0_q[2] <= '0;
        t1 <= '0;
        t2 <= '0;
        t3 <= '0;
        y <= '0;
      end else begin
        c3_q <= c3;
        c2_q[0] <= c2;
        c1_q[0] <= c1;
        c1_q[1] <= c1_q[0];
        c0_q[0] <= c0;
        c0_q[1] <= c0_q[0];
        c0_q[2] <= c0_q[1];
        t1 <= T_WIDTH'(product1 >>> 10) + T_WIDTH'(c2_q[0]);
        t2 <= T_WIDTH'(product2 >>> 10) + T_WIDTH'(c1_q[1]);
        t3 <= T_WIDTH'(product3 >>> 10) + T_WIDTH'(c0_q[2]);
        y <= VALUE_WIDTH'(product4 >>> 16);
      end
    end

    assign lane_result[lane] = y;
  end

  assign interpolant.i = lane_result[0];
  assign interpolant.q = lane_result[1];

endmodule
