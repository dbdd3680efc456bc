// Job scheduler. A slot counter gives local carrier s the cycle in which the
// counter reads 2s, and the carrier's own context alone decides whether it
// ends, drops or starts a job there. On-time jobs also need a free symbol
// reservation, and a tracking on-time job no tracking on-time job in the
// previous slot.
module str_scheduler
  import str_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  context_t [CARRIERS-1:0]   contexts,
  input  logic                      symbol_leave,
  output job_t                      job,
  output logic [POSITION_WIDTH-1:0] job_pos,
  output logic [CARRIERS-1:0]       finish,
  output logic [CARRIERS-1:0]       overrun
);

  localparam int RESERVE_LIMIT = 8;

  logic [3:0]             slot_counter;
  logic [3:0]             next_counter;
  logic [CARRIERS-1:0]    slot_select;
  logic                   slot_used;
  logic [LOCAL_WIDTH-1:0] slot;
  // the slot reads part of the context
  /* verilator lint_off UNUSEDSIGNAL */
  context_t               current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INDEX_WIDTH-1:0] base;
  logic [INDEX_WIDTH-1:0] lead;
  logic [INDEX_WIDTH-1:0] past_end;
  logic                   burst_over;
  logic                   burst_dropped;
  logic                   samples_ready;
  logic                   tracking;
  logic                   symbol_free;
  logic                   start;
  logic [3:0]             reserved;
  logic                   ontime_started;
  logic                   odd_cycle;

  // slot counter, reads 0 in the first cycle after reset
  assign next_counter = slot_counter + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_counter <= 4'd15;
      slot_select <= '0;
    end else begin
      slot_counter <= next_counter;
      for (int c = 0; c < CARRIERS; c++) begin
        slot_select[c] <= (next_counter == 4'(2 * c));
      end
    end
  end

  assign odd_cycle = slot_counter[0];
  assign slot = slot_counter[3:1];
  assign slot_used = |slot_select;

  // context of the slot's carrier
  always_comb begin
    current = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (slot_select[c]) begin
        current = current | contexts[c];
      end
    end
  end

  assign base = current.pos[31:16];

  // index tests modulo 2^16: lead is newest - b and past_end is b - end
  assign lead = current.newest - base;
  assign past_end = base - current.end_index;
  assign burst_over = current.end_valid && ((past_end == 16'hffff) || (!past_end[15] && past_end != 16'h7fff));
  assign burst_dropped = (lead >= 16'd120) && (lead <= 16'h7ffe);
  assign samples_ready = (lead >= 16'd2) && (lead <= 16'h8001);
  assign tracking = (lead <= 16'd3) || lead[15];
  assign symbol_free = (reserved < 4'(RESERVE_LIMIT)) && !(tracking && ontime_started);

  // decision
  assign start = slot_used && current.active && !burst_over && !burst_dropped && samples_ready
              && (!current.ontime || symbol_free);

  always_comb begin
    finish = '0;
    overrun = '0;
    if (current.active && (burst_over || burst_dropped)) begin
      finish = slot_select;
      overrun = burst_over ? '0 : slot_select;
    end
  end

  assign job.valid = start;
  assign job.carrier = slot;
  assign job.ontime = current.ontime;
  assign job.tracking = tracking;
  assign job.count = current.count;
  assign job.first = current.first;
  assign job.burst = current.burst;
  assign job_pos = current.pos;

  // symbol reservations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      ontime_started <= 1'b0;
    end else begin
      reserved <= reserved + {3'd0, start && current.ontime} - {3'd0, symbol_leave};
      if (!odd_cycle) begin
        ontime_started <= start && current.ontime && tracking;
      end
    end
  end

  // a carrier that meets its own conditions always starts
  property own_conditions_start;
    @(posedge clk) disable iff (!rst_n)
      (!slot_counter[0] && int'(slot_counter[3:1]) < CARRIERS && current.active
       && !(current.end_valid && ((16'(base + 16'd1 - current.end_index)) < 16'h8000))
       && !($signed(16'(current.newest - base + 16'd1)) > 16'sd120)
       && (16'(current.newest - base - 16'd2) < 16'h8000)
       && (!current.ontime || (reserved < 4'd8 && !(tracking && ontime_started))))
      |-> job.valid;
  endproperty
  assert_no_wait: assert property (own_conditions_start);

  assert_reserve_range: assert property (@(posedge clk) disable iff (!rst_n) reserved <= 4'd8);

endmodule
