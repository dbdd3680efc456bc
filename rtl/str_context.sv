// Context of one carrier, in flops behind its own clock gate. Sample notify,
// coarse-timing load, the scheduler's end or drop and the job write-back all
// land here; the clock runs only in cycles where one of them does. They are
// applied as write-back, end, load, notify, so a load wins over a write-back
// or an end in the same cycle, and a notify acts on what the load left.
module str_context
  import str_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // sample notify
  input  logic                      notify,
  input  logic [INDEX_WIDTH-1:0]    notify_index,
  input  logic [INDEX_WIDTH-1:0]    notify_previous,
  input  logic                      notify_start,
  input  logic                      notify_last,

  // coarse-timing load
  input  logic                      load,
  input  logic [POSITION_WIDTH-1:0] load_pos,

  // end or drop from the scheduler
  input  logic                      finish,

  // job write-back; an on-time job updates the loop, a mid job only y_mid
  input  logic                      writeback,
  input  logic                      writeback_ontime,
  input  logic [POSITION_WIDTH-1:0] writeback_pos,
  input  logic signed [RATE_WIDTH-1:0] writeback_rate,
  input  logic signed [RATE_WIDTH-1:0] writeback_integ,
  input  complex_t                  writeback_z,
  input  logic [COUNT_WIDTH-1:0]    writeback_count,
  input  logic                      writeback_tracking,

  output context_t                  state
);

  logic     enable;
  logic     gated_clk;
  context_t next_state;

  assign enable = notify || load || finish || writeback;

  str_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_comb begin
    next_state = state;

    // job write-back
    if (writeback) begin
      next_state.pos = writeback_pos;
      next_state.ontime = !state.ontime;
      next_state.tracking = writeback_tracking;
      if (writeback_ontime) begin
        next_state.rate = writeback_rate;
        next_state.integ = writeback_integ;
        next_state.z_prev = writeback_z;
        next_state.count = writeback_count;
        next_state.first = 1'b0;
      end else begin
        next_state.y_mid = writeback_z;
      end
    end

    // end or drop
    if (finish) begin
      next_state.active = 1'b0;
    end

    // coarse-timing load
    if (load) begin
      next_state.active = 1'b1;
      next_state.pos = load_pos;
      next_state.ontime = 1'b1;
      next_state.rate = '0;
      next_state.integ = '0;
      next_state.z_prev = '0;
      next_state.y_mid = '0;
      next_state.count = '0;
      next_state.first = 1'b1;
      next_state.burst = state.burst + 2'd1;
      next_state.tracking = 1'b0;
      next_state.end_index = state.pending_end;
      next_state.end_valid = state.pending_end_valid;
      next_state.pending = 1'b0;
      next_state.pending_end_valid = 1'b0;
    end

    // sample notify, on top of the other updates of the cycle
    if (notify) begin
      next_state.newest = notify_index;
      if (notify_start) begin
        if (next_state.active && !next_state.end_valid) begin
          next_state.end_index = notify_previous;
          next_state.end_valid = 1'b1;
        end
        next_state.pending = 1'b1;
        next_state.pending_end_valid = 1'b0;
      end
      if (notify_last) begin
        if (next_state.pending) begin
          next_state.pending_end = notify_index;
          next_state.pending_end_valid = 1'b1;
        end else begin
          next_state.end_index = notify_index;
          next_state.end_valid = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      state.ontime <= 1'b1;
    end else begin
      state <= next_state;
    end
  end

endmodule
