// PI loop filter and NCO. In J+13 an on-time job updates the integrator and
// the rate from the scaled error, every job advances its position by one
// interpolant, and the new values are written back at the end of the cycle.
// A coarse-timing load while the job was in flight changes the burst number,
// and then the job writes nothing back, because its context belongs to the
// burst that the load cut short.
module str_loop_filter
  import str_pkg::*;
(
  // job and context fields are used in part
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t                          job,
  input  context_t                      current,
  /* verilator lint_on UNUSEDSIGNAL */
  input  complex_t                      cancelled,
  input  logic signed [15:0]            error_scaled,
  input  logic [3:0]                    kp,
  input  logic [3:0]                    ki,
  output logic                          writeback,
  output logic [POSITION_WIDTH-1:0]     pos,
  output logic signed [RATE_WIDTH-1:0]  rate,
  output logic signed [RATE_WIDTH-1:0]  integ,
  output complex_t                      z_prev,
  output complex_t                      y_mid,
  output logic [COUNT_WIDTH-1:0]        count,
  output logic                          first
);

  logic signed [15:0] error_proportional;
  logic signed [15:0] error_integral;
  logic signed [16:0] integ_sum;
  logic signed [16:0] rate_sum;
  logic signed [RATE_WIDTH-1:0] integ_next;
  logic signed [RATE_WIDTH-1:0] rate_next;

  assign writeback = job.valid && (job.burst == current.burst);

  // integrator and rate
  assign error_proportional = error_scaled >>> kp;
  assign error_integral = error_scaled >>> ki;
  assign integ_sum = 17'(current.integ) + 17'(error_integral);

  str_saturate #(.IN_WIDTH(17), .OUT_WIDTH(RATE_WIDTH)) u_integ (
    .value  (integ_sum),
    .result (integ_next)
  );

  assign rate_sum = 17'(integ_next) + 17'(error_proportional);

  str_saturate #(.IN_WIDTH(17), .OUT_WIDTH(RATE_WIDTH)) u_rate (
    .value  (rate_sum),
    .result (rate_next)
  );

  // new context values
  always_comb begin
    integ = current.integ;
    rate = current.rate;
    z_prev = current.z_prev;
    y_mid = current.y_mid;
    count = current.count;
    first = current.first;
    if (job.ontime) begin
      integ = integ_next;
      rate = rate_next;
      z_prev = cancelled;
      count = current.count + 7'd1;
      first = 1'b0;
    end else begin
      y_mid = cancelled;
    end
  end

  assign pos = current.pos + 32'h0001_0000 + POSITION_WIDTH'(rate);

endmodule
