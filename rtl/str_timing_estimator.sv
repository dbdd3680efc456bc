// Square-law coarse-timing estimator shared by all carriers in input order.
// Each carrier accumulates the alternating sums P of |x|^2 and Q of the
// products of adjacent samples over a window from its burst start, in flops.
// A closed window goes through the CORDIC, and its phase reaches the
// carrier's partition 24 cycles after the window's last sample was accepted.
module str_timing_estimator
  import str_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [6:0]                     window,

  // written samples from the sample writer
  input  logic                           sample_valid,
  input  logic [GLOBAL_WIDTH-1:0]        sample_carrier,
  input  logic [1:0]                     sample_partition,
  input  logic [LOCAL_WIDTH-1:0]         sample_local,
  input  logic [INDEX_WIDTH-1:0]         sample_index,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_i,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_q,
  input  logic                           sample_start,
  input  logic                           sample_last,

  // coarse-timing load, valid per partition
  output logic [PARTITIONS-1:0]          ct_valid,
  output logic [LOCAL_WIDTH-1:0]         ct_carrier,
  output logic [PHASE_WIDTH-1:0]         ct_phase,
  output logic [INDEX_WIDTH-1:0]         ct_index
);

  localparam int TAG_WIDTH = 2 + LOCAL_WIDTH + INDEX_WIDTH;

  // CORDIC result in t+14, load at the port in t+24
  localparam int DELAY = 9;

  typedef logic signed [SAMPLE_WIDTH-1:0] sample_t;

  // previous sample of each carrier
  sample_t previous_i [TOTAL_CARRIERS];
  sample_t previous_q [TOTAL_CARRIERS];

  logic                    a_valid;
  logic [GLOBAL_WIDTH-1:0] a_carrier;
  logic [TAG_WIDTH-1:0]    a_tag;
  logic                    a_start;
  logic                    a_last;
  sample_t                 a_i;
  sample_t                 a_q;
  sample_t                 a_previous_i;
  sample_t                 a_previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < TOTAL_CARRIERS; carrier++) begin
        previous_i[carrier] <= '0;
        previous_q[carrier] <= '0;
      end
    end else if (sample_valid) begin
      previous_i[sample_carrier] <= sample_i;
      previous_q[sample_carrier] <= sample_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_carrier <= '0;
      a_tag <= '0;
      a_start <= 1'b0;
      a_last <= 1'b0;
      a_i <= '0;
      a_q <= '0;
      a_previous_i <= '0;
      a_previous_q <= '0;
    end else begin
      a_valid <= sample_valid;
      if (sample_valid) begin
        a_carrier <= sample_carrier;
        a_tag <= {sample_partition, sample_local, sample_index};
        a_start <= sample_start;
        a_last <= sample_last;
        a_i <= sample_i;
        a_q <= sample_q;
        a_previous_i <= previous_i[sample_carrier];
        a_previous_q <= previous_q[sample_carrier];
      end
    end
  end

  // products
  logic                    b_valid;
  logic [GLOBAL_WIDTH-1:0] b_carrier;
  logic [TAG_WIDTH-1:0]    b_tag;
  logic                    b_start;
  logic                    b_last;
  logic signed [23:0]      b_ii;
  logic signed [23:0]      b_qq;
  logic signed [23:0]      b_i_previous;
  logic signed [23:0]      b_q_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_carrier <= '0;
      b_tag <= '0;
      b_start <= 1'b0;
      b_last <= 1'b0;
      b_ii <= '0;
      b_qq <= '0;
      b_i_previous <= '0;
      b_q_previous <= '0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_carrier <= a_carrier;
        b_tag <= a_tag;
        b_start <= a_start;
        b_last <= a_last;
        b_ii <= a_i * a_i;
        b_qq <= a_q * a_q;
        b_i_previous <= a_i * a_previous_i;
        b_q_previous <= a_q * a_previous_q;
      end
    end
  end

  // scaled sums, power within 0 to 2^15 and cross within -2^15 to 2^15
  logic signed [24:0]      power_sum;
  logic signed [24:0]      cross_sum;
  logic                    c_valid;
  logic [GLOBAL_WIDTH-1:0] c_carrier;
  logic [TAG_WIDTH-1:0]    c_tag;
  logic                    c_start;
  logic                    c_last;
  logic signed [16:0]      c_power;
  logic signed [16:0]      c_cross;

  assign power_sum = 25'(b_ii) + 25'(b_qq);
  assign cross_sum = 25'(b_i_previous) + 25'(b_q_previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_carrier <= '0;
      c_tag <= '0;
      c_start <= 1'b0;
      c_last <= 1'b0;
      c_power <= '0;
      c_cross <= '0;
    end else begin
      c_valid <= b_valid;
      if (b_valid) begin
        c_carrier <= b_carrier;
        c_tag <= b_tag;
        c_start <= b_start;
        c_last <= b_last;
        c_power <= 17'(power_sum >>> 8);
        c_cross <= 17'(cross_sum >>> 8);
      end
    end
  end

  // window state of each carrier
  logic                     open [TOTAL_CARRIERS];
  logic [5:0]               count [TOTAL_CARRIERS];
  logic signed [23:0]       sum_p [TOTAL_CARRIERS];
  logic signed [23:0]       sum_q [TOTAL_CARRIERS];
  logic [INDEX_WIDTH-1:0]   start_index [TOTAL_CARRIERS];

  logic [6:0]               length;
  logic                     active;
  logic [5:0]               next_count;
  logic signed [23:0]       next_p;
  logic signed [23:0]       next_q;
  logic [INDEX_WIDTH-1:0]   next_start_index;
  logic                     close;

  // W = min(64, max(2, window))
  always_comb begin
    if (window < 7'd2) begin
      length = 7'd2;
    end else if (window > 7'd64) begin
      length = 7'd64;
    end else begin
      length = window;
    end
  end

  always_comb begin
    active = c_start || open[c_carrier];
    next_count = count[c_carrier] + 1'b1;
    next_p = sum_p[c_carrier];
    next_q = sum_q[c_carrier];
    next_start_index = start_index[c_carrier];
    if (c_start) begin
      next_count = '0;
      next_p = 24'(c_power);
      next_q = '0;
      next_start_index = c_tag[INDEX_WIDTH-1:0];
    end else if (next_count[0]) begin
      next_p = sum_p[c_carrier] - 24'(c_power);
      next_q = sum_q[c_carrier] - 24'(c_cross);
    end else begin
      next_p = sum_p[c_carrier] + 24'(c_power);
      next_q = sum_q[c_carrier] + 24'(c_cross);
    end
    close = active && ((7'(next_count) + 7'd1 == length) || c_last);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < TOTAL_CARRIERS; carrier++) begin
        open[carrier] <= 1'b0;
        count[carrier] <= '0;
        sum_p[carrier] <= '0;
        sum_q[carrier] <= '0;
        start_index[carrier] <= '0;
      end
    end else if (c_valid && active) begin
      open[c_carrier] <= !close;
      count[c_carrier] <= next_count;
      sum_p[c_carrier] <= next_p;
      sum_q[c_carrier] <= next_q;
      start_index[c_carrier] <= next_start_index;
    end
  end

  // closed window
  logic                 window_valid;
  logic signed [23:0]   window_p;
  logic signed [23:0]   window_q;
  logic [TAG_WIDTH-1:0] window_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_p <= '0;
      window_q <= '0;
      window_tag <= '0;
    end else begin
      window_valid <= c_valid && close;
      if (c_valid && close) begin
        window_p <= next_p;
        window_q <= next_q;
        window_tag <= {c_tag[TAG_WIDTH-1:INDEX_WIDTH], next_start_index};
      end
    end
  end

  logic                 cordic_valid;
  logic [15:0]          cordic_phase;
  logic [TAG_WIDTH-1:0] cordic_tag;

  str_cordic #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (window_valid),
    .in_x      (window_p),
    .in_y      (window_q),
    .in_tag    (window_tag),
    .out_valid (cordic_valid),
    .out_phase (cordic_phase),
    .out_tag   (cordic_tag)
  );

  // The partitions' schedule counts on the load arriving exactly 24 cycles
  // after the window's last sample, so the result waits here.
  logic                 delay_valid [DELAY];
  logic [15:0]          delay_phase [DELAY];
  logic [TAG_WIDTH-1:0] delay_tag [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        delay_valid[stage] <= 1'b0;
        delay_phase[stage] <= '0;
        delay_tag[stage] <= '0;
      end
    end else begin
      delay_valid[0] <= cordic_valid;
      if (cordic_valid) begin
        delay_phase[0] <= cordic_phase;
        delay_tag[0] <= cordic_tag;
      end
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
        if (delay_valid[stage-1]) begin
          delay_phase[stage] <= delay_phase[stage-1];
          delay_tag[stage] <= delay_tag[stage-1];
        end
      end
    end
  end

  // port registers
  logic [1:0]           last_partition;
  assign last_partition = delay_tag[DELAY-1][TAG_WIDTH-1:TAG_WIDTH-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_valid <= '0;
      ct_carrier <= '0;
      ct_phase <= '0;
      ct_index <= '0;
    end else begin
      for (int part = 0; part < PARTITIONS; part++) begin
        ct_valid[part] <= delay_valid[DELAY-1] && (2'(part) == last_partition);
      end
      if (delay_valid[DELAY-1]) begin
        ct_carrier <= delay_tag[DELAY-1][INDEX_WIDTH +: LOCAL_WIDTH];
        ct_phase <= delay_phase[DELAY-1];
        ct_index <= delay_tag[DELAY-1][INDEX_WIDTH-1:0];
      end
    end
  end

endmodule
