// Symbol queue of eight entries, the output register included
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
  logic [2:0]             read_pointer;
  logic [2:0]             write_pointer;
  logic [2:0]             fill;
  logic                   output_free;
  logic                   from_fifo;
  logic                   bypass;
  logic                   fifo_write;
  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] head;

  assign leave = sym_valid && sym_ready;
  assign output_free = !sym_valid || sym_ready;
  assign from_fifo = output_free && (fill != 3'd0);
  assign bypass = output_free && (fill == 3'd0) && push;
  assign fifo_write = push && !bypass;
  assign incoming = {push_carrier, push_soft, push_first};

  // head of the entries, the pointer never reaches 7
  always_comb begin
    head = entries[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (int'(read_pointer) == i) begin
        head = entries[i];
      end
    end
  end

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
        {sym_carrier, sym_soft, sym_first} <= head;
      end else if (bypass) begin
        {sym_carrier, sym_soft, sym_first} <= incoming;
      end
    end
  end

  // entries behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else begin
      if (fifo_write) begin
        entries[write_pointer] <= incoming;
        write_pointer <= (int'(write_pointer) == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (from_fifo) begin
        read_pointer <= (int'(read_pointer) == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      fill <= fill + {2'd0, fifo_write} - {2'd0, from_fifo};
    end
  end

  assert_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    fifo_write |-> (fill < 3'(DEPTH)) || from_fifo);

endmodule
