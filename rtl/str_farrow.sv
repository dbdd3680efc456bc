// Cubic Lagrange interpolator in Farrow form, up to the last Horner step.
// The four samples give the coefficients scaled by 6 in J+6, and the Horner
// steps in mu follow in J+7 to J+9, each a single multiply-add. The canceller
// divides the result by 6. For 12-bit samples c3 and c0 fit in 15 bits, c2,
// c1, t1 and t2 in 16 bits and t3 in 15 bits, which sets the widths below.
module str_farrow
  import str_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [4*2*SAMPLE_WIDTH-1:0] samples,
  input  logic [9:0]                  mu,
  output logic [2*T3_WIDTH-1:0]       sums
);

  logic [9:0] mu_pipe [3];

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
    logic signed [16:0] x_m1;
    logic signed [16:0] x_0;
    logic signed [16:0] x_1;
    logic signed [16:0] x_2;
    logic signed [14:0] c3;
    logic signed [15:0] c2;
    logic signed [15:0] c1;
    logic signed [14:0] c3_7;
    logic signed [15:0] c2_7;
    logic signed [15:0] c1_7;
    logic signed [15:0] c1_8;
    logic signed [SAMPLE_WIDTH-1:0] x0_7;
    logic signed [SAMPLE_WIDTH-1:0] x0_8;
    logic signed [SAMPLE_WIDTH-1:0] x0_9;
    logic signed [26:0] step1;
    logic signed [26:0] step2;
    logic signed [26:0] step3;
    logic signed [15:0] t1;
    logic signed [15:0] t2;
    logic signed [T3_WIDTH-1:0] t3;

    assign x_m1 = 17'($signed(samples[0*24+lane*12 +: 12]));
    assign x_0 = 17'($signed(samples[1*24+lane*12 +: 12]));
    assign x_1 = 17'($signed(samples[2*24+lane*12 +: 12]));
    assign x_2 = 17'($signed(samples[3*24+lane*12 +: 12]));

    // coefficients times 6, each one sum of shifted samples
    assign c3 = 15'(x_2 - x_m1 + x_0 + (x_0 <<< 1) - x_1 - (x_1 <<< 1));
    assign c2 = 16'(x_m1 + (x_m1 <<< 1) + x_1 + (x_1 <<< 1) - (x_0 <<< 1) - (x_0 <<< 2));
    assign c1 = 16'((x_1 <<< 1) + (x_1 <<< 2) - (x_m1 <<< 1) - x_0 - (x_0 <<< 1) - x_2);

    // Horner steps, the coefficient added below the binary point of the product
    assign step1 = c3_7 * $signed({1'b0, mu_pipe[0]}) + $signed({c2_7, 10'd0});
    assign step2 = t1 * $signed({1'b0, mu_pipe[1]}) + $signed({c1_8, 10'd0});
    assign step3 = t2 * $signed({1'b0, mu_pipe[2]}) + 27'($signed({x0_9, 12'd0})) + 27'($signed({x0_9, 11'd0}));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        c3_7 <= '0;
        c2_7 <= '0;
        c1_7 <= '0;
        c1_8 <= '0;
        x0_7 <= '0;
        x0_8 <= '0;
        x0_9 <= '0;
        t1 <= '0;
        t2 <= '0;
        t3 <= '0;
      end else begin
        c3_7 <= c3;
        c2_7 <= c2;
        c1_7 <= c1;
        x0_7 <= SAMPLE_WIDTH'(x_0);
        c1_8 <= c1_7;
        x0_8 <= x0_7;
        x0_9 <= x0_8;
        t1 <= 16'(step1 >>> 10);
        t2 <= 16'(step2 >>> 10);
        t3 <= T3_WIDTH'(step3 >>> 10);
      end
    end

    assign sums[lane*T3_WIDTH +: T3_WIDTH] = t3;
  end

endmodule
