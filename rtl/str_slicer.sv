// QPSK or 8PSK slicer in J+12: soft values go to the symbol queue, and the
// decision, its two signs and for 8PSK whether I takes the larger level, to
// the regenerator
module str_slicer
  import str_pkg::*;
(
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
  output logic                   slice_negative_i,
  output logic                   slice_negative_q,
  output logic                   slice_major_i
);

  logic signed [VALUE_WIDTH:0]   magnitude_i;
  logic signed [VALUE_WIDTH:0]   magnitude_q;
  logic signed [VALUE_WIDTH+1:0] difference;
  logic signed [VALUE_WIDTH:0]   sum;
  logic signed [VALUE_WIDTH:0]   skew;
  logic signed [7:0]             soft0;
  logic signed [7:0]             soft1;
  logic signed [7:0]             soft2;

  // magnitudes
  assign magnitude_i = cancelled.i[VALUE_WIDTH-1] ? -(VALUE_WIDTH+1)'(cancelled.i) : (VALUE_WIDTH+1)'(cancelled.i);
  assign magnitude_q = cancelled.q[VALUE_WIDTH-1] ? -(VALUE_WIDTH+1)'(cancelled.q) : (VALUE_WIDTH+1)'(cancelled.q);
  assign difference = (VALUE_WIDTH+2)'(magnitude_i) - (VALUE_WIDTH+2)'(magnitude_q);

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

  assign symbol_valid = job.valid && job.ontime;
  assign symbol_carrier = job.carrier;
  assign symbol_soft = {psk8 ? soft2 : 8'sd0, soft1, soft0};
  assign symbol_first = job.first;

  // Decision, 0 counts as positive. |zI| >= |zQ| exactly when (zI + zQ) and
  // (zI - zQ) do not have opposite signs, which is found sooner than from
  // the magnitudes.
  assign sum = (VALUE_WIDTH+1)'(cancelled.i) + (VALUE_WIDTH+1)'(cancelled.q);
  assign skew = (VALUE_WIDTH+1)'(cancelled.i) - (VALUE_WIDTH+1)'(cancelled.q);
  assign slice_negative_i = cancelled.i[VALUE_WIDTH-1];
  assign slice_negative_q = cancelled.q[VALUE_WIDTH-1];
  assign slice_major_i = (sum == '0) || (skew == '0) || (sum[VALUE_WIDTH] == skew[VALUE_WIDTH]);

endmodule
