// QPSK or 8PSK slicer in J+12: soft values go to the symbol queue, the decision is registered for J+13
module str_slicer
  import str_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // job fields are used in part
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t                   job,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   psk8,
  input  complex_t               cancelled,
  output logic                   symbol_valid,
  output logic [LOCAL_WIDTH-1:0] symbol_carrier,
  output logic [SOFT_WIDTH-1:0]  symbol_soft,
  output logic                   symbol_first,
  output logic signed [7:0]      decision_i,
  output logic signed [7:0]      decision_q
);

  logic signed [VALUE_WIDTH:0]   magnitude_i;
  logic signed [VALUE_WIDTH:0]   magnitude_q;
  logic signed [VALUE_WIDTH+1:0] difference;
  logic                          wide_i;
  logic signed [7:0]             soft0;
  logic signed [7:0]             soft1;
  logic signed [7:0]             soft2;
  logic signed [7:0]             level_i;
  logic signed [7:0]             level_q;

  // magnitudes
  assign magnitude_i = cancelled.i[VALUE_WIDTH-1] ? -(VALUE_WIDTH+1)'(cancelled.i) : (VALUE_WIDTH+1)'(cancelled.i);
  assign magnitude_q = cancelled.q[VALUE_WIDTH-1] ? -(VALUE_WIDTH+1)'(cancelled.q) : (VALUE_WIDTH+1)'(cancelled.q);
  assign difference = (VALUE_WIDTH+2)'(magnitude_i) - (VALUE_WIDTH+2)'(magnitude_q);
  assign wide_i = magnitude_i >= magnitude_q;

  // soft values
  str_saturate #(.IN_WIDTH(VALUE_WIDTH-4), .OUT_WIDTH(8)) u_soft0 (
    .value  (cancelled.i[VALUE_WIDTH-1:4]),
    .result (soft0)
  );

  str_saturate #(.IN_WIDTH(VALUE_WIDTH-4), .OUT_WIDTH(8)) u_soft1 (
    .value  (cancelled.q[VALUE_WIDTH-1:4]),
    .result (soft1)
  );

  str_saturate #(.IN_WIDTH(VALUE_WIDTH-2), .OUT_WIDTH(8)) u_soft2 (
    .value  ((VALUE_WIDTH-2)'(difference >>> 4)),
    .result (soft2)
  );

  // decision levels
  always_comb begin
    if (!psk8) begin
      level_i = 8'sd91;
      level_q = 8'sd91;
    end else if (wide_i) begin
      level_i = 8'sd117;
      level_q = 8'sd49;
    end else begin
      level_i = 8'sd49;
      level_q = 8'sd117;
    end
  end

  assign symbol_valid = job.valid && job.ontime;
  assign symbol_carrier = job.carrier;
  assign symbol_soft = {psk8 ? soft2 : 8'sd0, soft1, soft0};
  assign symbol_first = job.first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_i <= '0;
      decision_q <= '0;
    end else begin
      decision_i <= cancelled.i[VALUE_WIDTH-1] ? -level_i : level_i;
      decision_q <= cancelled.q[VALUE_WIDTH-1] ? -level_q : level_q;
    end
  end

endmodule
