// Skirt buffer write port and valid bits. Words from the links wait in their
// input registers and local words in a short queue; each cycle the first
// pending word of lower link, upper link and queue head takes the port. A
// word is written only if its target lies less than 8 symbols ahead of the
// receiving carrier's count, and its valid bit is set with the write.
module str_skirt_writer
  import str_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // links from the neighbor partitions
  input  logic                         lo_in_valid,
  input  logic [SKIRT_POS_WIDTH-1:0]   lo_in_pos,
  input  logic [SKIRT_DATA_WIDTH-1:0]  lo_in_data,
  input  logic                         hi_in_valid,
  input  logic [SKIRT_POS_WIDTH-1:0]   hi_in_pos,
  input  logic [SKIRT_DATA_WIDTH-1:0]  hi_in_data,

  // local words, lower neighbor's first
  input  logic                         push_lower,
  input  logic [LOCAL_WIDTH-1:0]       lower_carrier,
  input  logic [SKIRT_POS_WIDTH-1:0]   lower_pos,
  input  logic [SKIRT_DATA_WIDTH-1:0]  lower_data,
  input  logic                         push_upper,
  input  logic [LOCAL_WIDTH-1:0]       upper_carrier,
  input  logic [SKIRT_POS_WIDTH-1:0]   upper_pos,
  input  logic [SKIRT_DATA_WIDTH-1:0]  upper_data,

  // receiving counts
  input  context_t [CARRIERS-1:0]      contexts,

  // canceller reads and coarse-timing loads
  input  logic                         read_clear,
  input  logic [LOCAL_WIDTH-1:0]       read_carrier,
  input  logic                         read_side,
  input  logic [2:0]                   read_slot,
  input  logic [CARRIERS-1:0]          load_clear,
  output logic [CARRIERS*16-1:0]       valid_bits,

  // memory port A
  output logic                         write_enable,
  output logic [8:0]                   write_address,
  output logic [SKIRT_DATA_WIDTH-1:0]  write_data
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [LOCAL_WIDTH-1:0]      carrier;
    logic                        side;
    logic [SKIRT_POS_WIDTH-1:0]  pos;
    logic [SKIRT_DATA_WIDTH-1:0] data;
  } entry_t;

  logic                        lo_pending;
  logic [SKIRT_POS_WIDTH-1:0]  lo_pos;
  logic [SKIRT_DATA_WIDTH-1:0] lo_data;
  logic                        hi_pending;
  logic [SKIRT_POS_WIDTH-1:0]  hi_pos;
  logic [SKIRT_DATA_WIDTH-1:0] hi_data;
  logic [2:0]                  hi_age;

  entry_t                      queue [QUEUE_DEPTH];
  logic [2:0]                  queue_age [QUEUE_DEPTH];
  logic [2:0]                  queue_count;
  logic [2:0]                  count_after_pop;
  logic                        pop;
  logic [2:0]                  pushes;

  entry_t                      selected;
  logic                        selected_valid;
  logic [COUNT_WIDTH-1:0]      target;
  logic [COUNT_WIDTH-1:0]      receiver_count;
  logic [COUNT_WIDTH-1:0]      distance;
  logic                        accept;
  logic [CARRIERS*16-1:0]      valid_set;
  logic [CARRIERS*16-1:0]      valid_clear;

  // port A selection
  always_comb begin
    selected = '0;
    selected_valid = 1'b1;
    pop = 1'b0;
    if (lo_pending) begin
      selected.carrier = '0;
      selected.side = 1'b0;
      selected.pos = lo_pos;
      selected.data = lo_data;
    end else if (hi_pending) begin
      selected.carrier = LOCAL_WIDTH'(CARRIERS - 1);
      selected.side = 1'b1;
      selected.pos = hi_pos;
      selected.data = hi_data;
    end else if (queue_count != 3'd0) begin
      selected = queue[0];
      pop = 1'b1;
    end else begin
      selected_valid = 1'b0;
    end
  end

  // acceptance window
  assign target = {selected.data[29:28], selected.pos};
  always_comb begin
    receiver_count = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (selected.carrier == LOCAL_WIDTH'(c)) begin
        receiver_count = contexts[c].count;
      end
    end
  end
  assign distance = target - receiver_count;
  assign accept = selected_valid && (distance < 7'd8);

  assign write_enable = accept;
  assign write_address = {selected.carrier, selected.side, selected.pos};
  assign write_data = selected.data;

  // valid bits, a clear wins over a set
  always_comb begin
    valid_set = '0;
    valid_clear = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (accept && selected.carrier == LOCAL_WIDTH'(c)) begin
        valid_set[c*16 + int'({selected.side, target[2:0]})] = 1'b1;
      end
      if (read_clear && read_carrier == LOCAL_WIDTH'(c)) begin
        valid_clear[c*16 + int'({read_side, read_slot})] = 1'b1;
      end
      if (load_clear[c]) begin
        valid_clear[c*16 +: 16] = '1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else begin
      valid_bits <= (valid_bits | valid_set) & ~valid_clear;
    end
  end

  // link input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lo_pending <= 1'b0;
      lo_pos <= '0;
      lo_data <= '0;
      hi_pending <= 1'b0;
      hi_pos <= '0;
      hi_data <= '0;
      hi_age <= '0;
    end else begin
      if (lo_in_valid) begin
        lo_pending <= 1'b1;
        lo_pos <= lo_in_pos;
        lo_data <= lo_in_data;
      end else if (lo_pending) begin
        lo_pending <= 1'b0;
      end
      if (hi_in_valid) begin
        hi_pending <= 1'b1;
        hi_pos <= hi_in_pos;
        hi_data <= hi_in_data;
        hi_age <= '0;
      end else if (hi_pending && !lo_pending) begin
        hi_pending <= 1'b0;
      end else if (hi_pending) begin
        hi_age <= hi_age + 3'd1;
      end
    end
  end

  // local queue
  assign count_after_pop = queue_count - {2'd0, pop};
  assign pushes = {2'd0, push_lower} + {2'd0, push_upper};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
        queue_age[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (pop && i < QUEUE_DEPTH - 1) begin
          queue[i] <= queue[i+1];
          queue_age[i] <= queue_age[i+1] + 3'd1;
        end else begin
          queue_age[i] <= queue_age[i] + 3'd1;
        end
        if (push_lower && 3'(i) == count_after_pop) begin
          queue[i] <= '{carrier: lower_carrier, side: 1'b1, pos: lower_pos, data: lower_data};
          queue_age[i] <= '0;
        end
        if (push_upper && 3'(i) == count_after_pop + {2'd0, push_lower}) begin
          queue[i] <= '{carrier: upper_carrier, side: 1'b0, pos: upper_pos, data: upper_data};
          queue_age[i] <= '0;
        end
      end
      queue_count <= count_after_pop + pushes;
    end
  end

  // every word is written by the end of J+20, 8 cycles after its decision.
  // The lower link word always goes in its first cycle, so it needs no check.
  assert_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    count_after_pop + pushes <= 3'(QUEUE_DEPTH));
  assert_queue_deadline: assert property (@(posedge clk) disable iff (!rst_n)
    queue_count != 3'd0 |-> queue_age[0] <= 3'd6);
  assert_upper_link_deadline: assert property (@(posedge clk) disable iff (!rst_n)
    hi_pending |-> hi_age <= 3'd4);

  // Pushes come in odd cycles at least four apart and link words hold the
  // port only in even cycles, so legal traffic never fills entries 2 and 3.
  assert_queue_occupancy: assert property (@(posedge clk) disable iff (!rst_n)
    queue_count <= 3'd2);

endmodule
