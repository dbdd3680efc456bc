// Skirt regenerator. For a tracking on-time job it takes each neighbor's
// state in J+2 and finds the neighbor's first on-time interpolant at least two
// symbols ahead and the relative timing phase to it, the low half of the sum
// in J+2 and the high half in J+3. The table is read at those phases in J+8
// and J+9 and the taps multiplied by both decision levels in J+10 and J+11,
// so the decision only picks, negates and adds them in J+12 and J+13. Words
// for local neighbors go to the write queue and edge words out on the links.
module str_regenerator
  import str_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          table_rst_n,
  input  logic                          skirts_enable,

  // job in J and the pipeline stages it passes; fields are used in part
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t                          job,
  input  logic [POSITION_WIDTH-1:0]     job_pos,
  input  job_t                          job_select,
  input  job_t                          job_sample,
  input  job_t                          job_aim,
  input  job_t                          job_target,
  input  job_t                          job_level,
  input  job_t                          job_lower_taps,
  input  job_t                          job_upper_taps,
  input  job_t                          job_decision,
  input  job_t                          job_words,
  /* verilator lint_on UNUSEDSIGNAL */

  // neighbor states
  input  context_t [CARRIERS-1:0]       contexts,
  input  edge_state_t                   lo_in_state,
  input  edge_state_t                   hi_in_state,

  // response table and the modulation of the carrier whose taps it holds
  output logic                          table_read,
  output logic [7:0]                    table_address,
  input  logic [63:0]                   table_data,
  input  logic                          level_psk8,

  // decision in J+12
  input  logic                          slice_negative_i,
  input  logic                          slice_negative_q,
  input  logic                          slice_major_i,

  // squelch of the J+11 sender
  input  logic                          send_drop,

  // local words, registered into the queue at the end of J+13
  output logic                          push_lower,
  output logic [LOCAL_WIDTH-1:0]        lower_carrier,
  output logic [SKIRT_POS_WIDTH-1:0]    lower_pos,
  output logic [SKIRT_DATA_WIDTH-1:0]   lower_data,
  output logic                          push_upper,
  output logic [LOCAL_WIDTH-1:0]        upper_carrier,
  output logic [SKIRT_POS_WIDTH-1:0]    upper_pos,
  output logic [SKIRT_DATA_WIDTH-1:0]   upper_data,

  // links
  output logic                          skirt_lo_out_valid,
  output logic [SKIRT_POS_WIDTH-1:0]    skirt_lo_out_pos,
  output logic [SKIRT_DATA_WIDTH-1:0]   skirt_lo_out_data,
  output logic                          skirt_hi_out_valid,
  output logic [SKIRT_POS_WIDTH-1:0]    skirt_hi_out_pos,
  output logic [SKIRT_DATA_WIDTH-1:0]   skirt_hi_out_data
);

  localparam int SIDES = 2;
  localparam int LAST = CARRIERS - 1;

  // Only tracking on-time jobs send words, and those start at least four
  // cycles apart, so each register below holds one sender until the next.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic sender(job_t stage);
    return stage.valid && stage.ontime && stage.tracking;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [POSITION_WIDTH-1:0]  position;
  logic [CARRIERS-1:0]        sample_select;
  logic [CARRIERS-1:0]        lower_next;
  logic [CARRIERS-1:0]        upper_next;
  logic [CARRIERS-1:0]        neighbor_select [SIDES];
  logic [SIDES-1:0]           edge_side;
  logic [SIDES-1:0]           send;
  logic [7:0]                 phase [SIDES];
  logic [COUNT_WIDTH-1:0]     target [SIDES];
  logic [BURST_WIDTH-1:0]     burst [SIDES];
  logic [SKIRT_DATA_WIDTH-1:0] word [SIDES];

  // position of the sender
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (sender(job)) begin
      position <= job_pos;
    end
  end

  // neighbors of the job in J+2, decoded in J+1; the edge carriers take the link states
  assign sample_select = carrier_select(job_select.carrier);

  always_comb begin
    lower_next = '0;
    upper_next = '0;
    for (int c = 0; c < CARRIERS - 1; c++) begin
      lower_next[c] = sample_select[c+1];
      upper_next[c+1] = sample_select[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbor_select[0] <= '0;
      neighbor_select[1] <= '0;
      edge_side <= '0;
    end else begin
      neighbor_select[0] <= lower_next;
      neighbor_select[1] <= upper_next;
      edge_side <= {sample_select[LAST], sample_select[0]};
    end
  end

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    // neighbor state and the low half of e = t + 4*65536 - pn - 1 in J+2
    logic                      usable;
    logic                      active;
    logic                      tracking;
    logic [BURST_WIDTH-1:0]    state_burst;
    logic [COUNT_WIDTH-1:0]    state_count;
    logic [POSITION_WIDTH-1:0] state_pos;
    logic signed [RATE_WIDTH-1:0] state_rate;
    logic                      mid;
    logic [15:0]               rate_term;
    // the bits below the phase only carry
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0]               low;
    /* verilator lint_on UNUSEDSIGNAL */

    // registered in J+2
    logic                      usable_3;
    logic [COUNT_WIDTH-1:0]    count_3;
    logic [BURST_WIDTH-1:0]    burst_3;
    logic [15:0]               pos_high_3;
    logic                      mid_3;
    logic                      rate_negative_3;
    logic [1:0]                carry_3;
    logic [6:0]                low_3;

    // J+3, high half of e and the aim
    logic [15:0]               high;
    logic                      aimed;

    // registered in J+3 and J+7
    logic                      send_4;
    logic [7:0]                phase_4;
    logic [2:0]                steps_4;
    logic [COUNT_WIDTH-1:0]    count_4;
    logic [BURST_WIDTH-1:0]    burst_4;
    logic                      send_8;
    logic [7:0]                phase_8;
    logic [COUNT_WIDTH-1:0]    target_8;
    logic [BURST_WIDTH-1:0]    burst_8;
    logic                      send_12;
    logic [COUNT_WIDTH-1:0]    target_12;
    logic [BURST_WIDTH-1:0]    burst_12;

    // The next on-time position pn of a neighbor in the partition is its
    // pos, or pos + 65536 + rate after a mid job; a link state carries pn.
    always_comb begin
      active = 1'b0;
      tracking = 1'b0;
      state_burst = '0;
      state_count = '0;
      state_pos = '0;
      state_rate = '0;
      mid = 1'b0;
      if (edge_side[side]) begin
        active = (side == 0) ? lo_in_state.active : hi_in_state.active;
        tracking = (side == 0) ? lo_in_state.tracking : hi_in_state.tracking;
        state_burst = (side == 0) ? lo_in_state.burst : hi_in_state.burst;
        state_count = (side == 0) ? lo_in_state.count : hi_in_state.count;
        state_pos = (side == 0) ? lo_in_state.next_ontime : hi_in_state.next_ontime;
      end else begin
        for (int c = 0; c < CARRIERS; c++) begin
          if (neighbor_select[side][c]) begin
            active = active | contexts[c].active;
            tracking = tracking | contexts[c].tracking;
            state_burst = state_burst | contexts[c].burst;
            state_count = state_count | contexts[c].count;
            state_pos = state_pos | contexts[c].pos;
            state_rate = state_rate | contexts[c].rate;
            mid = mid | !contexts[c].ontime;
          end
        end
      end
    end

    // e = t + ~pn + 0x40000, with ~pn = ~pos - 65536 - rate after a mid job
    assign usable = sender(job_sample) && skirts_enable && active && tracking;
    assign rate_term = mid ? ~16'(state_rate) : 16'd0;
    assign low = {2'd0, position[15:0]} + {2'd0, ~state_pos[15:0]} + {2'd0, rate_term} + {17'd0, mid};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        usable_3 <= 1'b0;
        count_3 <= '0;
        burst_3 <= '0;
        pos_high_3 <= '0;
        mid_3 <= 1'b0;
        rate_negative_3 <= 1'b0;
        carry_3 <= '0;
        low_3 <= '0;
      end else if (sender(job_sample)) begin
        usable_3 <= usable;
        count_3 <= state_count;
        burst_3 <= state_burst;
        pos_high_3 <= ~state_pos[31:16];
        mid_3 <= mid;
        rate_negative_3 <= state_rate[RATE_WIDTH-1];
        carry_3 <= low[17:16];
        low_3 <= low[15:9];
      end
    end

    // e is d - 1, so d > 0 is e >= 0, and k - 1 and the phase are bit fields
    assign high = position[31:16] + pos_high_3 + (mid_3 ? 16'd3 : 16'd4)
                + ((mid_3 && !rate_negative_3) ? 16'hffff : 16'd0) + 16'(carry_3);
    assign aimed = (high[15:4] == '0) && (high[3:1] != 3'b111);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        send_4 <= 1'b0;
        phase_4 <= '0;
        steps_4 <= '0;
        count_4 <= '0;
        burst_4 <= '0;
        send_8 <= 1'b0;
        target_8 <= '0;
        burst_8 <= '0;
        send_12 <= 1'b0;
        target_12 <= '0;
        burst_12 <= '0;
      end else begin
        if (sender(job_aim)) begin
          send_4 <= usable_3 && aimed;
          phase_4 <= ~{high[0], low_3};
          steps_4 <= high[3:1];
          count_4 <= count_3;
          burst_4 <= burst_3;
        end
        if (sender(job_target)) begin
          send_8 <= send_4;
          target_8 <= count_4 + {4'd0, steps_4} + 7'd1;
          burst_8 <= burst_4;
        end
        if (sender(job_upper_taps)) begin
          send_12 <= send_8 && !send_drop;
          target_12 <= target_8;
          burst_12 <= burst_8;
        end
      end
    end

    // the table address, cleared only at clock edges
    always_ff @(posedge clk) begin
      if (!table_rst_n) begin
        phase_8 <= '0;
      end else if (sender(job_target)) begin
        phase_8 <= phase_4;
      end
    end

    assign send[side] = send_12;
    assign phase[side] = phase_8;
    assign target[side] = target_12;
    assign burst[side] = burst_12;
  end

  // Table reads of every on-time job, lower neighbor in J+8 and upper in
  // J+9. The read enables are flops of their own, cleared at clock edges,
  // because rst_n clears the job pipeline at once and the table's pins must
  // not change inside a cycle.
  logic read_lower;
  logic read_upper;

  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      read_lower <= 1'b0;
      read_upper <= 1'b0;
    end else begin
      read_lower <= job_target.valid && job_target.ontime;
      read_upper <= read_lower;
    end
  end

  assign table_read = read_lower || read_upper;
  assign table_address = (read_upper && !read_lower) ? phase[1] : phase[0];

  // Taps times the major and minor level: lower taps in J+10, upper taps in
  // J+11, through one set of multipliers
  logic                            level_8psk;
  logic                            upper_half;
  logic signed [15:0]              tap_i;
  logic signed [15:0]              tap_q;
  logic [6:0]                      level_major;
  logic [6:0]                      level_minor;
  logic signed [PRODUCT_WIDTH-1:0] major_i;
  logic signed [PRODUCT_WIDTH-1:0] minor_i;
  logic signed [PRODUCT_WIDTH-1:0] major_q;
  logic signed [PRODUCT_WIDTH-1:0] minor_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_8psk <= 1'b0;
      upper_half <= 1'b0;
    end else begin
      if (sender(job_level)) begin
        level_8psk <= level_psk8;
      end
      upper_half <= sender(job_lower_taps);
    end
  end

  assign {tap_q, tap_i} = upper_half ? table_data[31:0] : table_data[63:32];
  assign level_major = level_8psk ? 7'd117 : 7'd91;
  assign level_minor = level_8psk ? 7'd49 : 7'd91;
  assign major_i = tap_i * $signed({1'b0, level_major});
  assign minor_i = tap_i * $signed({1'b0, level_minor});
  assign major_q = tap_q * $signed({1'b0, level_major});
  assign minor_q = tap_q * $signed({1'b0, level_minor});

  // products until J+12, then the sums they make for the decision until J+13
  for (genvar side = 0; side < SIDES; side++) begin : g_products
    logic [4*PRODUCT_WIDTH-1:0] products;
    logic [2*PAIR_WIDTH-1:0]    pairs;
    logic [2*VALUE_WIDTH-1:0]   data;

    str_skirt_scale u_scale (
      .products   (products),
      .negative_i (slice_negative_i),
      .negative_q (slice_negative_q),
      .major_i    (slice_major_i),
      .pairs      (pairs),
      .pairs_held (products[2*PAIR_WIDTH-1:0]),
      .data       (data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        products <= '0;
      end else if (sender(side == 0 ? job_lower_taps : job_upper_taps)) begin
        products <= {minor_q, major_q, minor_i, major_i};
      end else if (sender(job_decision)) begin
        products[2*PAIR_WIDTH-1:0] <= pairs;
      end
    end

    assign word[side] = {burst[side], target[side][6:5], data};
  end

  // words to the queue and the links in J+13
  assign push_lower = sender(job_words) && send[0] && (job_words.carrier != '0);
  assign lower_carrier = job_words.carrier - 3'd1;
  assign lower_pos = target[0][4:0];
  assign lower_data = word[0];
  assign push_upper = sender(job_words) && send[1] && (job_words.carrier != LOCAL_WIDTH'(LAST));
  assign upper_carrier = job_words.carrier + 3'd1;
  assign upper_pos = target[1][4:0];
  assign upper_data = word[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skirt_lo_out_valid <= 1'b0;
      skirt_lo_out_pos <= '0;
      skirt_lo_out_data <= '0;
      skirt_hi_out_valid <= 1'b0;
      skirt_hi_out_pos <= '0;
      skirt_hi_out_data <= '0;
    end else begin
      skirt_lo_out_valid <= sender(job_words) && send[0] && (job_words.carrier == '0);
      skirt_lo_out_pos <= target[0][4:0];
      skirt_lo_out_data <= word[0];
      skirt_hi_out_valid <= sender(job_words) && send[1] && (job_words.carrier == LOCAL_WIDTH'(LAST));
      skirt_hi_out_pos <= target[1][4:0];
      skirt_hi_out_data <= word[1];
    end
  end

endmodule
