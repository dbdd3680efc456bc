// Timing-recovery partition for CARRIERS local carriers. One job pipeline,
// shared by the carriers in fixed slots, computes one interpolant per job
// from two bank reads, cancels the neighbors' skirts on on-time interpolants,
// runs the Gardner loop and slicer, and regenerates this carrier's own skirts
// for its neighbors. Every port is registered on both sides.
module str_partition
  import str_pkg::*;
(
  input  logic        clk,
  // the assertions also sample the reset, in their disable condition
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  // test mode and the scan inputs are only used once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // bank reads
  output logic        bk0_rd_en,
  output logic [8:0]  bk0_rd_addr,
  input  logic [31:0] bk0_rd_data,
  output logic        bk1_rd_en,
  output logic [8:0]  bk1_rd_addr,
  input  logic [31:0] bk1_rd_data,

  // sample notify
  input  logic        sn_valid,
  input  logic [2:0]  sn_carrier,
  input  logic [15:0] sn_index,
  input  logic        sn_start,
  input  logic        sn_last,

  // coarse-timing load
  input  logic        ct_valid,
  input  logic [2:0]  ct_carrier,
  input  logic [15:0] ct_phase,
  input  logic [15:0] ct_index,

  // register relay
  input  logic        rr_valid,
  input  logic        rr_write,
  input  logic [9:0]  rr_addr,
  input  logic [31:0] rr_wdata,
  output logic        rr_rvalid,
  output logic [31:0] rr_rdata,

  // symbols
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [2:0]  sym_carrier,
  output logic [23:0] sym_soft,
  output logic        sym_first,

  // skirts
  input  logic        skirt_lo_in_valid,
  input  logic [4:0]  skirt_lo_in_pos,
  input  logic [31:0] skirt_lo_in_data,
  input  logic [EDGE_STATE_WIDTH-1:0] skirt_lo_in_state,
  output logic        skirt_lo_out_valid,
  output logic [4:0]  skirt_lo_out_pos,
  output logic [31:0] skirt_lo_out_data,
  output logic [EDGE_STATE_WIDTH-1:0] skirt_lo_out_state,
  input  logic        skirt_hi_in_valid,
  input  logic [4:0]  skirt_hi_in_pos,
  input  logic [31:0] skirt_hi_in_data,
  input  logic [EDGE_STATE_WIDTH-1:0] skirt_hi_in_state,
  output logic        skirt_hi_out_valid,
  output logic [4:0]  skirt_hi_out_pos,
  output logic [31:0] skirt_hi_out_data,
  output logic [EDGE_STATE_WIDTH-1:0] skirt_hi_out_state
);

  localparam int STAGES = 13;
  localparam int LAST = CARRIERS - 1;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // Copy of rst_n asserted at a clock edge, for the flops that drive the
  // response table's pins. rst_n itself is asserted asynchronously and would
  // change them inside a cycle, which can write a word that nobody addressed.
  logic table_rst_n;

  str_sync u_table_reset (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (table_rst_n)
  );

  // port capture
  logic                   notify_valid;
  logic [LOCAL_WIDTH-1:0] notify_carrier;
  logic [INDEX_WIDTH-1:0] notify_index;
  logic                   notify_start;
  logic                   notify_last;
  logic                   load_valid;
  logic [LOCAL_WIDTH-1:0] load_carrier;
  logic [PHASE_WIDTH-1:0] load_phase;
  logic [INDEX_WIDTH-1:0] load_index;
  edge_state_t            lo_in_state;
  edge_state_t            hi_in_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notify_valid <= 1'b0;
      notify_carrier <= '0;
      notify_index <= '0;
      notify_start <= 1'b0;
      notify_last <= 1'b0;
      load_valid <= 1'b0;
      load_carrier <= '0;
      load_phase <= '0;
      load_index <= '0;
      lo_in_state <= '0;
      hi_in_state <= '0;
    end else begin
      notify_valid <= sn_valid;
      notify_carrier <= sn_carrier;
      notify_index <= sn_index;
      notify_start <= sn_start;
      notify_last <= sn_last;
      load_valid <= ct_valid;
      load_carrier <= ct_carrier;
      load_phase <= ct_phase;
      load_index <= ct_index;
      lo_in_state <= skirt_lo_in_state;
      hi_in_state <= skirt_hi_in_state;
    end
  end

  // carrier contexts
  context_t [CARRIERS-1:0]  contexts;
  logic [CARRIERS-1:0]      finish;
  logic [CARRIERS-1:0]      overrun;
  logic [CARRIERS-1:0]      load;
  logic [CARRIERS-1:0]      cut;
  logic [CARRIERS-1:0]      writeback_select;
  logic                     writeback;
  logic [POSITION_WIDTH-1:0] writeback_pos;
  logic signed [RATE_WIDTH-1:0] writeback_rate;
  logic signed [RATE_WIDTH-1:0] writeback_integ;
  complex_t                 writeback_z;
  logic [COUNT_WIDTH-1:0]   writeback_count;
  job_t                     job;
  job_t                     job_pipe [1:STAGES];

  // sample notify and load values shared by the contexts
  logic [INDEX_WIDTH-1:0]    notify_previous;
  logic [POSITION_WIDTH-1:0] load_pos;

  assign notify_previous = notify_index - 16'd1;
  assign load_pos = {load_index + {14'd0, 1'b1, load_phase[15]}, load_phase[14:0], 1'b0};

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    assign load[c] = load_valid && (load_carrier == LOCAL_WIDTH'(c));
    assign cut[c] = load[c] && contexts[c].active;

    str_context u_context (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .notify             (notify_valid && (notify_carrier == LOCAL_WIDTH'(c))),
      .notify_index       (notify_index),
      .notify_previous    (notify_previous),
      .notify_start       (notify_start),
      .notify_last        (notify_last),
      .load               (load[c]),
      .load_pos           (load_pos),
      .finish             (finish[c]),
      .writeback          (writeback && writeback_select[c]),
      .writeback_ontime   (job_pipe[13].ontime),
      .writeback_pos      (writeback_pos),
      .writeback_rate     (writeback_rate),
      .writeback_integ    (writeback_integ),
      .writeback_z        (writeback_z),
      .writeback_count    (writeback_count),
      .writeback_tracking (job_pipe[13].tracking),
      .state              (contexts[c])
    );
  end

  // scheduler
  logic [POSITION_WIDTH-1:0] job_pos;
  logic                      symbol_leave;

  str_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (rst_n),
    .contexts     (contexts),
    .symbol_leave (symbol_leave),
    .job          (job),
    .job_pos      (job_pos),
    .finish       (finish),
    .overrun      (overrun)
  );

  // job pipeline, stage k holds the job in J+k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= STAGES; k++) begin
        job_pipe[k] <= '0;
      end
    end else begin
      job_pipe[1] <= job;
      for (int k = 2; k <= STAGES; k++) begin
        job_pipe[k] <= job_pipe[k-1];
      end
    end
  end

  // context fields and settings read by the later stages
  logic [CARRIERS-1:0]          gardner_select;
  logic [CARRIERS-1:0]          loop_select;
  logic [CARRIERS-1:0]          slicer_select;
  complex_t                     read_z_prev;
  complex_t                     read_y_mid;
  logic signed [RATE_WIDTH-1:0] read_integ;
  logic signed [RATE_WIDTH-1:0] read_rate;
  logic [POSITION_WIDTH-1:0]    read_pos;
  logic [COUNT_WIDTH-1:0]       read_count;
  logic [BURST_WIDTH-1:0]       read_burst;
  logic [CARRIERS-1:0]          psk8;
  logic [CARRIERS*4-1:0]        kp;
  logic [CARRIERS*4-1:0]        ki;
  logic                         skirts_enable;
  logic                         slicer_psk8;
  logic                         level_psk8;
  logic [3:0]                   loop_kp;
  logic [3:0]                   loop_ki;

  assign gardner_select = carrier_select(job_pipe[9].carrier);
  assign loop_select = carrier_select(job_pipe[11].carrier);
  assign slicer_select = carrier_select(job_pipe[12].carrier);
  assign writeback_select = carrier_select(job_pipe[13].carrier);

  always_comb begin
    read_z_prev = '0;
    read_y_mid = '0;
    read_integ = '0;
    read_rate = '0;
    read_pos = '0;
    read_count = '0;
    read_burst = '0;
    level_psk8 = 1'b0;
    loop_kp = '0;
    loop_ki = '0;
    slicer_psk8 = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (gardner_select[c]) begin
        read_z_prev = read_z_prev | contexts[c].z_prev;
        read_y_mid = read_y_mid | contexts[c].y_mid;
        level_psk8 = level_psk8 | psk8[c];
      end
      if (loop_select[c]) begin
        read_integ = read_integ | contexts[c].integ;
        read_rate = read_rate | contexts[c].rate;
        loop_kp = loop_kp | kp[c*4 +: 4];
        loop_ki = loop_ki | ki[c*4 +: 4];
      end
      if (slicer_select[c]) begin
        slicer_psk8 = slicer_psk8 | psk8[c];
      end
      if (writeback_select[c]) begin
        read_pos = read_pos | contexts[c].pos;
        read_count = read_count | contexts[c].count;
        read_burst = read_burst | contexts[c].burst;
      end
    end
  end

  // bank reads and interpolation
  logic [4*2*SAMPLE_WIDTH-1:0] samples;
  logic [9:0]                  mu;
  logic [2*T3_WIDTH-1:0]       sums;

  str_bank_reader u_bank_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_valid     (job.valid),
    .job_carrier   (job.carrier),
    .job_base      (job_pos[22:16]),
    .job_mu        (job_pos[15:6]),
    .bk0_rd_en     (bk0_rd_en),
    .bk0_rd_addr   (bk0_rd_addr),
    .bk0_rd_data   (bk0_rd_data),
    .bk1_rd_en     (bk1_rd_en),
    .bk1_rd_addr   (bk1_rd_addr),
    .bk1_rd_data   (bk1_rd_data),
    .samples       (samples),
    .mu            (mu)
  );

  str_farrow u_farrow (
    .clk     (clk),
    .rst_n   (rst_n),
    .samples (samples),
    .mu      (mu),
    .sums    (sums)
  );

  // skirt cancellation
  logic                        skirt_read_enable;
  logic [8:0]                  skirt_read_address;
  logic [SKIRT_DATA_WIDTH-1:0] skirt_read_data;
  logic                        skirt_write_enable;
  logic [8:0]                  skirt_write_address;
  logic [SKIRT_DATA_WIDTH-1:0] skirt_write_data;
  logic                        read_clear;
  logic [LOCAL_WIDTH-1:0]      read_carrier;
  logic                        read_side;
  logic [2:0]                  read_slot;
  logic [CARRIERS*16-1:0]      valid_bits;
  complex_t                    cancelled_next;
  complex_t                    cancelled;

  str_skirt_cancel u_skirt_cancel (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_lower_read (job_pipe[7]),
    .job_upper_read (job_pipe[8]),
    .job_lower_word (job_pipe[9]),
    .job_upper_word (job_pipe[10]),
    .valid_bits     (valid_bits),
    .read_enable    (skirt_read_enable),
    .read_address   (skirt_read_address),
    .read_data      (skirt_read_data),
    .read_clear     (read_clear),
    .read_carrier   (read_carrier),
    .read_side      (read_side),
    .read_slot      (read_slot),
    .sums           (sums),
    .cancelled_next (cancelled_next),
    .cancelled      (cancelled)
  );

  // slicer and symbol queue
  logic                   symbol_valid;
  logic [LOCAL_WIDTH-1:0] symbol_carrier;
  logic [SOFT_WIDTH-1:0]  symbol_soft;
  logic                   symbol_first;
  logic                   slice_negative_i;
  logic                   slice_negative_q;
  logic                   slice_major_i;

  str_slicer u_slicer (
    .job                 (job_pipe[12]),
    .psk8                (slicer_psk8),
    .cancelled           (cancelled),
    .symbol_valid        (symbol_valid),
    .symbol_carrier      (symbol_carrier),
    .symbol_soft         (symbol_soft),
    .symbol_first        (symbol_first),
    .slice_negative_i    (slice_negative_i),
    .slice_negative_q    (slice_negative_q),
    .slice_major_i       (slice_major_i)
  );

  str_symbol_queue u_symbol_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (symbol_valid),
    .push_carrier (symbol_carrier),
    .push_soft    (symbol_soft),
    .push_first   (symbol_first),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_carrier  (sym_carrier),
    .sym_soft     (sym_soft),
    .sym_first    (sym_first),
    .leave        (symbol_leave)
  );

  // timing loop
  logic signed [17:0] error_shifted;
  logic signed [14:0] loop_rate_next;

  str_gardner u_gardner (
    .clk            (clk),
    .rst_n          (rst_n),
    .load_context   (job_pipe[9].valid && job_pipe[9].ontime),
    .load_cancelled (job_pipe[10].valid && job_pipe[10].ontime),
    .finish         (job_pipe[11].valid && job_pipe[11].ontime),
    .z_prev         (read_z_prev),
    .y_mid          (read_y_mid),
    .cancelled      (cancelled_next),
    .error_shifted  (error_shifted)
  );

  str_loop_filter u_loop_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_loop     (job_pipe[11].valid),
    .context_integ (read_integ),
    .context_rate  (read_rate),
    .context_kp    (loop_kp),
    .context_ki    (loop_ki),
    .update        (job_pipe[12].valid),
    .update_ontime (job_pipe[12].ontime),
    .error_shifted (error_shifted),
    .job_valid     (job_pipe[13].valid),
    .job_burst     (job_pipe[13].burst),
    .context_burst (read_burst),
    .context_pos   (read_pos),
    .context_count (read_count),
    .writeback     (writeback),
    .pos           (writeback_pos),
    .rate          (writeback_rate),
    .integ         (writeback_integ),
    .count         (writeback_count),
    .rate_next     (loop_rate_next)
  );

  // squelch
  logic                            relay_request;
  logic                            relay_write;
  logic [REG_ADDR_WIDTH-1:0]       relay_address;
  logic [REG_DATA_WIDTH-1:0]       relay_data;
  logic [CARRIERS*BURST_WIDTH-1:0] context_burst;
  logic                            send_drop;
  logic [REG_DATA_WIDTH-1:0]       squelch_data;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      context_burst[c*BURST_WIDTH +: BURST_WIDTH] = contexts[c].burst;
    end
  end

  str_squelch u_squelch (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (relay_request),
    .request_write   (relay_write),
    .request_address (relay_address),
    .request_data    (relay_data),
    .check_job       (job_pipe[11]),
    .update_job      (job_pipe[13]),
    .context_burst   (context_burst),
    .rate_open       (loop_rate_next),
    .load_valid      (load_valid),
    .load_carrier    (load_carrier),
    .send_drop       (send_drop),
    .read_data       (squelch_data)
  );

  // z of the job for its write-back in J+13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_z <= '0;
    end else if (job_pipe[12].valid) begin
      writeback_z <= cancelled;
    end
  end

  // skirt regeneration
  logic                        table_read;
  logic [7:0]                  table_address;
  logic [63:0]                 table_data;
  logic                        push_lower;
  logic [LOCAL_WIDTH-1:0]      lower_carrier;
  logic [SKIRT_POS_WIDTH-1:0]  lower_pos;
  logic [SKIRT_DATA_WIDTH-1:0] lower_data;
  logic                        push_upper;
  logic [LOCAL_WIDTH-1:0]      upper_carrier;
  logic [SKIRT_POS_WIDTH-1:0]  upper_pos;
  logic [SKIRT_DATA_WIDTH-1:0] upper_data;

  str_regenerator u_regenerator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .table_rst_n         (table_rst_n),
    .skirts_enable       (skirts_enable),
    .job                 (job),
    .job_pos             (job_pos),
    .job_select          (job_pipe[1]),
    .job_sample          (job_pipe[2]),
    .job_aim             (job_pipe[3]),
    .job_target          (job_pipe[7]),
    .job_level           (job_pipe[9]),
    .job_lower_taps      (job_pipe[10]),
    .job_upper_taps      (job_pipe[11]),
    .job_decision        (job_pipe[12]),
    .job_words           (job_pipe[13]),
    .contexts            (contexts),
    .lo_in_state         (lo_in_state),
    .hi_in_state         (hi_in_state),
    .table_read          (table_read),
    .table_address       (table_address),
    .table_data          (table_data),
    .level_psk8          (level_psk8),
    .slice_negative_i    (slice_negative_i),
    .slice_negative_q    (slice_negative_q),
    .slice_major_i       (slice_major_i),
    .send_drop           (send_drop),
    .push_lower          (push_lower),
    .lower_carrier       (lower_carrier),
    .lower_pos           (lower_pos),
    .lower_data          (lower_data),
    .push_upper          (push_upper),
    .upper_carrier       (upper_carrier),
    .upper_pos           (upper_pos),
    .upper_data          (upper_data),
    .skirt_lo_out_valid  (skirt_lo_out_valid),
    .skirt_lo_out_pos    (skirt_lo_out_pos),
    .skirt_lo_out_data   (skirt_lo_out_data),
    .skirt_hi_out_valid  (skirt_hi_out_valid),
    .skirt_hi_out_pos    (skirt_hi_out_pos),
    .skirt_hi_out_data   (skirt_hi_out_data)
  );

  // skirt buffer and its write port
  str_skirt_writer u_skirt_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .lo_in_valid   (skirt_lo_in_valid),
    .lo_in_pos     (skirt_lo_in_pos),
    .lo_in_data    (skirt_lo_in_data),
    .hi_in_valid   (skirt_hi_in_valid),
    .hi_in_pos     (skirt_hi_in_pos),
    .hi_in_data    (skirt_hi_in_data),
    .push_lower    (push_lower),
    .lower_carrier (lower_carrier),
    .lower_pos     (lower_pos),
    .lower_data    (lower_data),
    .push_upper    (push_upper),
    .upper_carrier (upper_carrier),
    .upper_pos     (upper_pos),
    .upper_data    (upper_data),
    .contexts      (contexts),
    .read_clear    (read_clear),
    .read_carrier  (read_carrier),
    .read_side     (read_side),
    .read_slot     (read_slot),
    .load_clear    (load),
    .valid_bits    (valid_bits),
    .write_enable  (skirt_write_enable),
    .write_address (skirt_write_address),
    .write_data    (skirt_write_data)
  );

  str_skirt_buffer u_skirt_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (skirt_write_enable),
    .write_address (skirt_write_address),
    .write_data    (skirt_write_data),
    .read_enable   (skirt_read_enable),
    .read_address  (skirt_read_address),
    .read_data     (skirt_read_data)
  );

  // response table and registers
  logic        access_request;
  logic        access_write;
  logic [8:0]  access_word;
  logic [31:0] access_data;
  logic        access_grant;

  str_response_table u_response_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .regen_read     (table_read),
    .regen_address  (table_address),
    .access_request (access_request),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_data    (access_data),
    .access_grant   (access_grant),
    .read_data      (table_data)
  );

  str_partition_regs u_partition_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .table_rst_n    (table_rst_n),
    .rr_valid       (rr_valid),
    .rr_write       (rr_write),
    .rr_addr        (rr_addr),
    .rr_wdata       (rr_wdata),
    .rr_rvalid      (rr_rvalid),
    .rr_rdata       (rr_rdata),
    .contexts       (contexts),
    .overrun        (overrun),
    .cut            (cut),
    .psk8           (psk8),
    .kp             (kp),
    .ki             (ki),
    .skirts_enable  (skirts_enable),
    .access_request (access_request),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_data    (access_data),
    .access_grant   (access_grant),
    .table_data     (table_data),
    .request        (relay_request),
    .request_write  (relay_write),
    .request_address (relay_address),
    .request_data   (relay_data),
    .squelch_data   (squelch_data)
  );

  // edge carrier states, loaded every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skirt_lo_out_state <= '0;
      skirt_hi_out_state <= '0;
    end else begin
      skirt_lo_out_state <= {contexts[0].active, contexts[0].tracking, contexts[0].burst, contexts[0].count,
                             contexts[0].ontime ? contexts[0].pos : advance(contexts[0].pos, contexts[0].rate)};
      skirt_hi_out_state <= {contexts[LAST].active, contexts[LAST].tracking, contexts[LAST].burst,
                             contexts[LAST].count,
                             contexts[LAST].ontime ? contexts[LAST].pos
                             : advance(contexts[LAST].pos, contexts[LAST].rate)};
    end
  end

endmodule
