// Per-carrier squelch of the regenerated skirts. In J+13 an on-time job that
// writes back compares the magnitude of its new rate with the carrier's
// threshold and counts the consecutive symbols above it. The carrier is
// squelched once the count reaches the programmed length, and released by the
// first symbol at or below the threshold. A squelched carrier's send
// decisions are dropped in J+11, and we decode the relay's held request here
// for the settings and state words.
module str_squelch
  import str_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // held relay request, decoded in part
  input  logic                            request,
  input  logic                            request_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_ADDR_WIDTH-1:0]       request_address,
  input  logic [REG_DATA_WIDTH-1:0]       request_data,

  // jobs in J+11 and J+13, fields used in part
  input  job_t                            check_job,
  input  job_t                            update_job,
  /* verilator lint_on UNUSEDSIGNAL */

  // carrier bursts and the J+13 rate before its final clamp
  input  logic [CARRIERS*BURST_WIDTH-1:0] context_burst,
  input  logic signed [14:0]              rate_open,

  // coarse-timing load
  input  logic                            load_valid,
  input  logic [LOCAL_WIDTH-1:0]          load_carrier,

  output logic                            send_drop,
  output logic [REG_DATA_WIDTH-1:0]       read_data
);

  localparam logic [1:0] CARRIER_WORDS = 2'b10;
  localparam logic [2:0] SETTINGS_WORD = 3'd4;
  localparam logic [2:0] STATE_WORD = 3'd5;

  logic [RATE_WIDTH-1:0] threshold [CARRIERS];
  logic [7:0]            length [CARRIERS];
  logic [7:0]            run [CARRIERS];
  logic [CARRIERS-1:0]   squelched;

  // request decode
  logic                  carrier_request;
  logic [CARRIERS-1:0]   request_select;
  logic                  settings_write;
  logic                  settings_read;
  logic                  state_read;

  assign carrier_request = request && (request_address[9:8] == CARRIER_WORDS);
  assign request_select = carrier_select(request_address[5:3]);
  assign settings_write = carrier_request && request_write && (request_address[2:0] == SETTINGS_WORD);
  assign settings_read = carrier_request && !request_write && (request_address[2:0] == SETTINGS_WORD);
  assign state_read = carrier_request && !request_write && (request_address[2:0] == STATE_WORD);

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        threshold[c] <= '0;
        length[c] <= '0;
      end
    end else if (settings_write) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (request_select[c]) begin
          threshold[c] <= request_data[11:0];
          length[c] <= request_data[23:16];
        end
      end
    end
  end

  // read data
  logic [RATE_WIDTH-1:0] threshold_read;
  logic [7:0]            length_read;
  logic [7:0]            run_read;
  logic                  squelched_read;

  always_comb begin
    threshold_read = '0;
    length_read = '0;
    run_read = '0;
    squelched_read = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (request_select[c]) begin
        threshold_read = threshold_read | threshold[c];
        length_read = length_read | length[c];
        run_read = run_read | run[c];
        squelched_read = squelched_read | squelched[c];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (settings_read) begin
      read_data[11:0] = threshold_read;
      read_data[23:16] = length_read;
    end
    if (state_read) begin
      read_data[0] = squelched_read;
      read_data[15:8] = run_read;
    end
  end

  // send check in J+11
  assign send_drop = check_job.valid && check_job.ontime && check_job.tracking
                     && ((squelched & carrier_select(check_job.carrier)) != '0);

  // settings, state and burst of the J+13 carrier
  logic [CARRIERS-1:0]    update_select;
  logic [RATE_WIDTH-1:0]  update_threshold;
  logic [7:0]             update_length;
  logic [7:0]             update_run;
  logic                   update_squelched;
  logic [BURST_WIDTH-1:0] update_burst;

  assign update_select = carrier_select(update_job.carrier);

  always_comb begin
    update_threshold = '0;
    update_length = '0;
    update_run = '0;
    update_squelched = 1'b0;
    update_burst = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (update_select[c]) begin
        update_threshold = update_threshold | threshold[c];
        update_length = update_length | length[c];
        update_run = update_run | run[c];
        update_squelched = update_squelched | squelched[c];
        update_burst = update_burst | context_burst[c*BURST_WIDTH +: BURST_WIDTH];
      end
    end
  end

  // The rate is clamped to 12 bits first, so that it is the written-back rate.
  logic signed [RATE_WIDTH-1:0] rate;
  logic [RATE_WIDTH-1:0]        folded;
  logic                         above;

  str_saturate #(.IN_WIDTH(15), .OUT_WIDTH(RATE_WIDTH)) u_rate (
    .value  (rate_open),
    .result (rate)
  );

  // |rate| > threshold without a negation: a negative rate inverted is
  // |rate| - 1, so its sign bit appended below decides a tie.
  assign folded = rate ^ {RATE_WIDTH{rate[RATE_WIDTH-1]}};
  assign above = {folded, rate[RATE_WIDTH-1]} > {update_threshold, 1'b0};

  // update rule
  logic       update;
  logic [7:0] run_count;
  logic [7:0] run_next;
  logic       squelched_next;

  assign update = update_job.valid && update_job.ontime && (update_job.burst == update_burst);
  assign run_count = (update_run == 8'hff) ? update_run : update_run + 8'd1;

  always_comb begin
    if (update_length == '0) begin
      run_next = '0;
      squelched_next = 1'b0;
    end else if (!above) begin
      run_next = '0;
      squelched_next = 1'b0;
    end else begin
      run_next = run_count;
      squelched_next = update_squelched || (run_count >= update_length);
    end
  end

  // state, cleared by a load of the carrier, which wins over an update
  logic [CARRIERS-1:0] load_select;

  assign load_select = load_valid ? carrier_select(load_carrier) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        run[c] <= '0;
        squelched[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (load_select[c]) begin
          run[c] <= '0;
          squelched[c] <= 1'b0;
        end else if (update && update_select[c]) begin
          run[c] <= run_next;
          squelched[c] <= squelched_next;
        end
      end
    end
  end

endmodule
