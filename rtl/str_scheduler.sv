// Job scheduler. A slot counter gives local carrier s the cycle in which the
// counter reads 2s, and the carrier's own context alone decides whether it
// ends, drops or starts a job there. On-time jobs also need a free symbol
// reservation and no on-time job in the previous slot.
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
  logic [2:0]             slot;
  logic                   slot_used;
  // context and job fields are used in part
  /* verilator lint_off UNUSEDSIGNAL */
  context_t               current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INDEX_WIDTH-1:0] base;
  logic [INDEX_WIDTH-1:0] end_margin;
  logic [INDEX_WIDTH-1:0] lag;
  logic [INDEX_WIDTH-1:0] ready_margin;
  logic [INDEX_WIDTH-1:0] lead;
  logic                   burst_over;
  logic                   burst_dropped;
  logic                   samples_ready;
  logic                   symbol_free;
  logic                   start;
  logic [3:0]             reserved;
  logic                   ontime_started;

  // slot of this cycle
  assign slot = slot_counter[3:1];
  assign slot_used = !slot_counter[0] && (int'(slot) < CARRIERS);
  assign current = contexts[slot];
  assign base = current.pos[31:16];

  // index tests, modulo 2^16
  assign end_margin = base + 16'd1 - current.end_index;
  assign burst_over = current.end_valid && (end_margin < 16'h8000);
  assign lag = current.newest - base + 16'd1;
  assign burst_dropped = $signed(lag) > 16'sd120;
  assign ready_margin = current.newest - base - 16'd2;
  assign samples_ready = ready_margin < 16'h8000;
  assign lead = current.newest - base;
  assign symbol_free = (reserved < 4'(RESERVE_LIMIT)) && !ontime_started;

  // decision
  assign start = slot_used && current.active && !burst_over && !burst_dropped && samples_ready
              && (!current.ontime || symbol_free);

  always_comb begin
    finish = '0;
    overrun = '0;
    if (slot_used && current.active && (burst_over || burst_dropped)) begin
      finish[slot] = 1'b1;
      overrun[slot] = !burst_over;
    end
  end

  assign job.valid = start;
  assign job.carrier = slot;
  assign job.ontime = current.ontime;
  assign job.tracking = lead <= 16'd3;
  assign job.count = current.count;
  assign job.first = current.first;
  assign job.burst = current.burst;
  assign job_pos = current.pos;

  // slot counter, reads 0 in the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_counter <= 4'd15;
    end else begin
      slot_counter <= slot_counter + 4'd1;
    end
  end

  // symbol reservations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      ontime_started <= 1'b0;
    end else begin
      reserved <= reserved + {3'd0, start && current.ontime} - {3'd0, symbol_leave};
      if (!slot_counter[0]) begin
        ontime_started <= start && current.ontime;
      end
    end
  end

  // a carrier that meets its own conditions always starts
  property own_conditions_start;
    @(posedge clk) disable iff (!rst_n)
      (!slot_counter[0] && int'(slot) < CARRIERS && current.active
       && !(current.end_valid && !end_margin[15])
       && !($signed(current.newest - base + 16'd1) > 16'sd120)
       && ((current.newest - base - 16'd2) < 16'h8000)
       && (!current.ontime || (reserved < 4'd8 && !ontime_started)))
      |-> job.valid;
  endproperty
  assert_no_wait: assert property (own_conditions_start);

  assert_reserve_range: assert property (@(posedge clk) disable iff (!rst_n) reserved <= 4'd8);

endmodule
