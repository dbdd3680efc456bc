// Skirt regenerator. From the job's position and each neighbor's state
// sampled in J+2 it finds the neighbor's first on-time interpolant at least
// two symbols ahead and the relative timing phase to it (J+3 to J+6). The
// table is read at those phases in J+8 and J+9, before the decision exists,
// so that in J+13 the registered decision only scales the taps. Words for
// local neighbors go to the write queue and edge words out on the links.
module str_regenerator
  import str_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          skirts_enable,

  // job in J, and the pipeline stages it passes
  input  logic [POSITION_WIDTH-1:0]     job_pos,
  // job fields are used in part
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t                          job_sample,
  input  job_t                          job_lower_read,
  input  job_t                          job_upper_read,
  input  job_t                          job_lower_taps,
  input  job_t                          job_upper_taps,
  input  job_t                          job_words,
  /* verilator lint_on UNUSEDSIGNAL */

  // neighbor states
  input  context_t [CARRIERS-1:0]       contexts,
  input  edge_state_t                   lo_in_state,
  input  edge_state_t                   hi_in_state,

  // response table
  output logic                          table_read,
  output logic [7:0]                    table_address,
  input  logic [63:0]                   table_data,

  // decision in J+13
  input  logic signed [7:0]             decision_i,
  input  logic signed [7:0]             decision_q,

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

  // neighbor 0 is the lower one, neighbor 1 the upper one
  edge_state_t                   neighbor [SIDES];
  logic [POSITION_WIDTH-1:0]     position_pipe [2];
  logic [7:0]                    phase_pipe [SIDES][2];
  logic [SIDES-1:0]              send_pipe [6];
  logic [COUNT_WIDTH-1:0]        target_pipe [SIDES][6];
  logic [BURST_WIDTH-1:0]        burst_pipe [SIDES][6];
  logic [SIDES-1:0]              send_first;
  logic [7:0]                    phase_first [SIDES];
  logic [COUNT_WIDTH-1:0]        target_first [SIDES];
  logic [BURST_WIDTH-1:0]        burst_first [SIDES];
  logic [SIDES-1:0]              send;
  logic [COUNT_WIDTH-1:0]        target [SIDES];
  logic [BURST_WIDTH-1:0]        burst [SIDES];
  logic [31:0]                   taps_lower;
  logic [31:0]                   taps_upper;
  logic [SKIRT_DATA_WIDTH-1:0]   word [SIDES];
  logic                          job_tracking_ontime;
  logic [LOCAL_WIDTH-1:0]        carrier_sample;

  assign carrier_sample = job_sample.carrier;

  // job position to J+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_pipe[0] <= '0;
      position_pipe[1] <= '0;
    end else begin
      position_pipe[0] <= job_pos;
      position_pipe[1] <= position_pipe[0];
    end
  end

  // neighbor states sampled in J+2
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    context_t lower_context;
    context_t upper_context;
    /* verilator lint_on UNUSEDSIGNAL */
    lower_context = contexts[(carrier_sample == '0) ? '0 : carrier_sample - 3'd1];
    upper_context = contexts[(int'(carrier_sample) >= LAST) ? LOCAL_WIDTH'(LAST) : carrier_sample + 3'd1];
    if (carrier_sample == '0) begin
      neighbor[0] = lo_in_state;
    end else begin
      neighbor[0].active = lower_context.active;
      neighbor[0].tracking = lower_context.tracking;
      neighbor[0].burst = lower_context.burst;
      neighbor[0].count = lower_context.count;
      neighbor[0].next_ontime = lower_context.ontime ? lower_context.pos
                              : lower_context.pos + 32'h0001_0000 + POSITION_WIDTH'(lower_context.rate);
    end
    if (int'(carrier_sample) >= LAST) begin
      neighbor[1] = hi_in_state;
    end else begin
      neighbor[1].active = upper_context.active;
      neighbor[1].tracking = upper_context.tracking;
      neighbor[1].burst = upper_context.burst;
      neighbor[1].count = upper_context.count;
      neighbor[1].next_ontime = upper_context.ontime ? upper_context.pos
                              : upper_context.pos + 32'h0001_0000 + POSITION_WIDTH'(upper_context.rate);
    end
  end

  assign job_tracking_ontime = job_sample.valid && job_sample.ontime && job_sample.tracking && skirts_enable;

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    logic                      usable_2;
    logic [POSITION_WIDTH-1:0] next_ontime_2;
    logic [COUNT_WIDTH-1:0]    count_2;
    logic [BURST_WIDTH-1:0]    burst_2;
    logic [POSITION_WIDTH-1:0] position_2;
    logic signed [32:0]        distance;
    logic signed [33:0]        rounded;
    logic [15:0]               steps;
    logic                      near;
    logic [2:0]                symbols;
    logic [31:0]               remainder;
    logic signed [32:0]        distance_3;
    logic                      usable_3;
    logic [COUNT_WIDTH-1:0]    count_3;
    logic [BURST_WIDTH-1:0]    burst_3;
    logic [31:0]               distance_4;
    logic [2:0]                symbols_4;
    logic                      usable_4;
    logic [COUNT_WIDTH-1:0]    count_4;
    logic [BURST_WIDTH-1:0]    burst_4;
    logic [31:0]               remainder_5;
    logic                      usable_5;
    logic [COUNT_WIDTH-1:0]    target_5;
    logic [BURST_WIDTH-1:0]    burst_5;
    logic [7:0]                phase_6;
    logic                      send_6;
    logic [COUNT_WIDTH-1:0]    target_6;
    logic [BURST_WIDTH-1:0]    burst_6;

    // J+3, distance to four samples past this job
    assign distance = 33'($signed(position_2 + 32'h0004_0000 - next_ontime_2));

    // J+4, symbols to the target
    assign rounded = 34'(distance_3) + 34'sd131071;
    assign steps = 16'(rounded >>> 17);
    always_comb begin
      if (distance_3 <= 0) begin
        near = 1'b1;
        symbols = 3'd1;
      end else begin
        near = steps < 16'd8;
        symbols = steps[2:0];
      end
    end

    // J+5, offset of the target past the point four samples ahead
    assign remainder = {12'd0, symbols_4, 17'd0} - distance_4;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        usable_2 <= 1'b0;
        next_ontime_2 <= '0;
        count_2 <= '0;
        burst_2 <= '0;
        position_2 <= '0;
        distance_3 <= '0;
        usable_3 <= 1'b0;
        count_3 <= '0;
        burst_3 <= '0;
        distance_4 <= '0;
        symbols_4 <= '0;
        usable_4 <= 1'b0;
        count_4 <= '0;
        burst_4 <= '0;
        remainder_5 <= '0;
        usable_5 <= 1'b0;
        target_5 <= '0;
        burst_5 <= '0;
        phase_6 <= '0;
        send_6 <= 1'b0;
        target_6 <= '0;
        burst_6 <= '0;
      end else begin
        usable_2 <= job_tracking_ontime && neighbor[side].active && neighbor[side].tracking;
        next_ontime_2 <= neighbor[side].next_ontime;
        count_2 <= neighbor[side].count;
        burst_2 <= neighbor[side].burst;
        position_2 <= position_pipe[1];

        distance_3 <= distance;
        usable_3 <= usable_2;
        count_3 <= count_2;
        burst_3 <= burst_2;

        distance_4 <= distance_3[31:0];
        symbols_4 <= symbols;
        usable_4 <= usable_3 && near;
        count_4 <= count_3;
        burst_4 <= burst_3;

        remainder_5 <= remainder;
        usable_5 <= usable_4;
        target_5 <= count_4 + {4'd0, symbols_4};
        burst_5 <= burst_4;

        // J+6, phase and the send decision
        phase_6 <= remainder_5[16:9];
        send_6 <= usable_5 && ($signed(remainder_5) < 32'sd131072);
        target_6 <= target_5;
        burst_6 <= burst_5;
      end
    end
  end

  // results of J+6 from both sides
  assign send_first = {g_side[1].send_6, g_side[0].send_6};
  assign phase_first[0] = g_side[0].phase_6;
  assign phase_first[1] = g_side[1].phase_6;
  assign target_first[0] = g_side[0].target_6;
  assign target_first[1] = g_side[1].target_6;
  assign burst_first[0] = g_side[0].burst_6;
  assign burst_first[1] = g_side[1].burst_6;

  // table reads, lower neighbor in J+8 and upper neighbor in J+9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int side = 0; side < SIDES; side++) begin
        for (int i = 0; i < 2; i++) begin
          phase_pipe[side][i] <= '0;
        end
      end
    end else begin
      for (int side = 0; side < SIDES; side++) begin
        phase_pipe[side][0] <= phase_first[side];
        phase_pipe[side][1] <= phase_pipe[side][0];
      end
    end
  end

  always_comb begin
    table_read = 1'b0;
    table_address = phase_pipe[0][0];
    if (job_lower_read.valid && job_lower_read.ontime) begin
      table_read = 1'b1;
      table_address = phase_pipe[0][0];
    end else if (job_upper_read.valid && job_upper_read.ontime) begin
      table_read = 1'b1;
      table_address = phase_pipe[1][1];
    end
  end

  // send decisions to J+13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        send_pipe[i] <= '0;
        for (int side = 0; side < SIDES; side++) begin
          target_pipe[side][i] <= '0;
          burst_pipe[side][i] <= '0;
        end
      end
    end else begin
      send_pipe[0] <= send_first;
      for (int side = 0; side < SIDES; side++) begin
        target_pipe[side][0] <= target_first[side];
        burst_pipe[side][0] <= burst_first[side];
      end
      for (int i = 1; i < 6; i++) begin
        send_pipe[i] <= send_pipe[i-1];
        for (int side = 0; side < SIDES; side++) begin
          target_pipe[side][i] <= target_pipe[side][i-1];
          burst_pipe[side][i] <= burst_pipe[side][i-1];
        end
      end
    end
  end

  assign send = send_pipe[5];
  assign target[0] = target_pipe[0][5];
  assign target[1] = target_pipe[1][5];
  assign burst[0] = burst_pipe[0][5];
  assign burst[1] = burst_pipe[1][5];

  // taps, held from the table's read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_lower <= '0;
      taps_upper <= '0;
    end else begin
      if (job_lower_taps.valid && job_lower_taps.ontime) begin
        taps_lower <= table_data[63:32];
      end
      if (job_upper_taps.valid && job_upper_taps.ontime) begin
        taps_upper <= table_data[31:0];
      end
    end
  end

  // scaling by the decision
  str_skirt_scale u_scale_lower (
    .decision_i (decision_i),
    .decision_q (decision_q),
    .taps       (taps_lower),
    .tag        ({burst[0], target[0][6:5]}),
    .word       (word[0])
  );

  str_skirt_scale u_scale_upper (
    .decision_i (decision_i),
    .decision_q (decision_q),
    .taps       (taps_upper),
    .tag        ({burst[1], target[1][6:5]}),
    .word       (word[1])
  );

  // words to the queue and the links in J+13
  assign push_lower = send[0] && (job_words.carrier != '0);
  assign lower_carrier = job_words.carrier - 3'd1;
  assign lower_pos = target[0][4:0];
  assign lower_data = word[0];
  assign push_upper = send[1] && (int'(job_words.carrier) != LAST);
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
      skirt_lo_out_valid <= send[0] && (job_words.carrier == '0);
      skirt_lo_out_pos <= target[0][4:0];
      skirt_lo_out_data <= word[0];
      skirt_hi_out_valid <= send[1] && (int'(job_words.carrier) == LAST);
      skirt_hi_out_pos <= target[1][4:0];
      skirt_hi_out_data <= word[1];
    end
  end

endmodule
