// PI loop filter and NCO. The loop state and gains of a job are taken into
// registers a cycle ahead of their use. In J+12 an on-time job saturates the
// Gardner error, updates the integrator and forms the rate before its final
// clamp; in J+13 the rate is
// clamped, every job advances its position by one interpolant, and the new
// values are written back at the end of the cycle. Both error terms are
// shifted with rounding to nearest and clamped to 13 bits first, which
// changes no result because the integrator and the rate clamp to 12 bits,
// and three rate candidates are added in parallel, one for each way the
// integrator can clamp. A coarse-timing load while the job was in flight
// changes the burst number, and the job then writes nothing back.
module str_loop_filter
  import str_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // J+11
  input  logic                          load_loop,
  input  logic signed [RATE_WIDTH-1:0]  context_integ,
  input  logic signed [RATE_WIDTH-1:0]  context_rate,
  input  logic [3:0]                    context_kp,
  input  logic [3:0]                    context_ki,

  // J+12
  input  logic                          update,
  input  logic                          update_ontime,
  input  logic signed [17:0]            error_shifted,

  // J+13
  input  logic                          job_valid,
  input  logic [BURST_WIDTH-1:0]        job_burst,
  input  logic [BURST_WIDTH-1:0]        context_burst,
  input  logic [POSITION_WIDTH-1:0]     context_pos,
  input  logic [COUNT_WIDTH-1:0]        context_count,
  output logic                          writeback,
  output logic [POSITION_WIDTH-1:0]     pos,
  output logic signed [RATE_WIDTH-1:0]  rate,
  output logic signed [RATE_WIDTH-1:0]  integ,
  output logic [COUNT_WIDTH-1:0]        count,
  output logic signed [14:0]            rate_next
);

  localparam logic signed [14:0] RATE_HIGH = 15'sd2047;
  localparam logic signed [14:0] RATE_LOW = -15'sd2048;
  localparam logic signed [12:0] TERM_HIGH = 13'sh0fff;
  localparam logic signed [12:0] TERM_LOW = 13'sh1000;

  logic signed [RATE_WIDTH-1:0] loop_integ;
  logic signed [RATE_WIDTH-1:0] loop_rate;
  logic [3:0]                   loop_kp;
  logic [3:0]                   loop_ki;
  logic signed [12:0]           term_integral;
  logic signed [12:0]           term_proportional;
  logic signed [14:0]           integ_sum;
  logic signed [14:0]           rate_sum;
  logic signed [14:0]           rate_sum_high;
  logic signed [14:0]           rate_sum_low;
  logic signed [14:0]           rate_open;
  logic signed [RATE_WIDTH-1:0] integ_next;

  // loop state and gains of the job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_integ <= '0;
      loop_rate <= '0;
      loop_kp <= '0;
      loop_ki <= '0;
    end else if (load_loop) begin
      loop_integ <= context_integ;
      loop_rate <= context_rate;
      loop_kp <= context_kp;
      loop_ki <= context_ki;
    end
  end

  // Error terms clamp13(sat16(e >>> 12) >>> k) plus a rounding bit, which
  // the sums below take as a carry so that no adder sits in front of them.
  // Whether and where a term clamps is seen from the error's top six bits
  // and the gain, beside the shift.
  function automatic logic term_clamps(logic [5:0] top, logic [3:0] gain);
    case (gain)
      4'd0: return top != {6{top[5]}};
      4'd1: return top[5:1] != {5{top[5]}};
      4'd2: return top[5:2] != {4{top[5]}};
      default: return top[5:3] != {3{top[5]}};
    endcase
  endfunction

  function automatic logic signed [12:0] error_term(logic signed [17:0] error, logic [3:0] gain);
    logic signed [12:0] limit;
    if (gain <= 4'd2) begin
      limit = error[17] ? TERM_LOW : TERM_HIGH;
    end else begin
      limit = (error[17] ? TERM_LOW : TERM_HIGH) >>> (gain - 4'd3);
    end
    return term_clamps(error[17:12], gain) ? limit : 13'(error >>> gain);
  endfunction

  // The bit below the shift rounds half up. A saturated error is 32767 or
  // -32768, whose bit below any shift is 1 or 0, which the sign gives.
  function automatic logic error_round(logic signed [17:0] error, logic [3:0] gain);
    if (gain == 4'd0) begin
      return 1'b0;
    end
    if (term_clamps(error[17:12], gain)) begin
      return !error[17];
    end
    return error[{1'b0, gain} - 5'd1];
  endfunction

  logic round_integral;
  logic round_proportional;

  assign term_integral = error_term(error_shifted, loop_ki);
  assign term_proportional = error_term(error_shifted, loop_kp);
  assign round_integral = error_round(error_shifted, loop_ki);
  assign round_proportional = error_round(error_shifted, loop_kp);

  // integrator and the rate candidates
  assign integ_sum = 15'(loop_integ) + 15'(term_integral) + 15'(round_integral);
  assign rate_sum = 15'(loop_integ) + 15'(term_integral) + 15'(term_proportional)
                    + 15'(round_integral) + 15'(round_proportional);
  assign rate_sum_high = RATE_HIGH + 15'(term_proportional) + 15'(round_proportional);
  assign rate_sum_low = RATE_LOW + 15'(term_proportional) + 15'(round_proportional);

  str_saturate #(.IN_WIDTH(15), .OUT_WIDTH(RATE_WIDTH)) u_integ (
    .value  (integ_sum),
    .result (integ_next)
  );

  always_comb begin
    if (!update_ontime) begin
      rate_open = 15'(loop_rate);
    end else if (integ_sum > RATE_HIGH) begin
      rate_open = rate_sum_high;
    end else if (integ_sum < RATE_LOW) begin
      rate_open = rate_sum_low;
    end else begin
      rate_open = rate_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ <= '0;
      rate_next <= '0;
    end else if (update) begin
      integ <= integ_next;
      rate_next <= rate_open;
    end
  end

  // J+13: final clamp and the position
  str_saturate #(.IN_WIDTH(15), .OUT_WIDTH(RATE_WIDTH)) u_rate (
    .value  (rate_next),
    .result (rate)
  );

  assign writeback = job_valid && (job_burst == context_burst);
  assign pos = advance(context_pos, rate);
  assign count = context_count + 7'd1;

endmodule
