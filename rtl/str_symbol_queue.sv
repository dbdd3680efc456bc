// Output queue of eight symbols, the output register included. The transfer
// is seen through the registered sym_ready one cycle late, so the queue pops
// and frees the reservation at the end of the cycle after the transfer. The
// seven entries behind the output register shift towards it on a pop.
module str_symbol_queue
  import str_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [LOCAL_WIDTH-1:0] push_carrier,
  input  logic [SOFT_WIDTH-1:0]  push_soft,
  input  logic                   push_first,
  output logic                   sym_valid,
  input  logic                   sym_ready,
  output logic [LOCAL_WIDTH-1:0] sym_carrier,
  output logic [SOFT_WIDTH-1:0]  sym_soft,
  output logic                   sym_first,
  output logic                   leave
);

  localparam int DEPTH = 7;
  localparam int ENTRY_WIDTH = LOCAL_WIDTH + SOFT_WIDTH + 1;

  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [2:0]             fill;
  logic [2:0]             fill_after_pop;
  logic                   taken;
  logic                   output_free;
  logic                   from_fifo;
  logic                   bypass;
  logic                   fifo_write;
  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] behind [DEPTH];

  // transfer of the last cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= sym_valid && sym_ready;
    end
  end

  assign leave = taken;
  assign output_free = !sym_valid || taken;
  assign from_fifo = output_free && (fill != 3'd0);
  assign bypass = output_free && (fill == 3'd0) && push;
  assign fifo_write = push && !bypass;
  assign incoming = {push_carrier, push_soft, push_first};
  assign fill_after_pop = fill - {2'd0, from_fifo};

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_carrier <= '0;
      sym_soft <= '0;
      sym_first <= 1'b0;
    end else if (output_free) begin
      sym_valid <= from_fifo || bypass;
      if (from_fifo) begin
        {sym_carrier, sym_soft, sym_first} <= entries[0];
      end else if (bypass) begin
        {sym_carrier, sym_soft, sym_first} <= incoming;
      end
    end
  end

  // entries behind it
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      behind[i] = entries[i+1];
    end
    behind[DEPTH-1] = entries[DEPTH-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (fifo_write && 3'(i) == fill_after_pop) begin
          entries[i] <= incoming;
        end else if (from_fifo) begin
          entries[i] <= behind[i];
        end
      end
      fill <= fill_after_pop + {2'd0, fifo_write};
    end
  end

  assert_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    fifo_write |-> fill_after_pop < 3'(DEPTH));

  // the top's input register has just filled, so it cannot take another symbol
  assert_no_second_transfer: assert property (@(posedge clk) disable iff (!rst_n)
    taken |-> !sym_ready);

endmodule
