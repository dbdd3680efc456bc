// Symbol merge: one input register per partition feeds a 16-entry output FIFO.
// Each cycle the first full input register in round-robin order from the
// pointer moves into the FIFO while it holds fewer than 16 symbols. The FIFO
// head sits in the output register, so the link is driven from flops.
module str_symbol_merge
  import str_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // partition symbol links
  input  logic [PARTITIONS-1:0]                     part_valid,
  output logic [PARTITIONS-1:0]                     part_ready,
  input  logic [PARTITIONS-1:0][LOCAL_WIDTH-1:0]    part_carrier,
  input  logic [PARTITIONS-1:0][SOFT_WIDTH-1:0]     part_soft,
  input  logic [PARTITIONS-1:0]                     part_first,

  // output link
  output logic                                      sym_valid,
  input  logic                                      sym_ready,
  output logic [GLOBAL_WIDTH-1:0]                   sym_carrier,
  output logic [SOFT_WIDTH-1:0]                     sym_soft,
  output logic                                      sym_first,

  output logic [31:0]                               symbols
);

  localparam int DEPTH = 16;
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int ENTRY_WIDTH = GLOBAL_WIDTH + SOFT_WIDTH + 1;

  // input registers, the carrier already numbered across partitions
  logic [PARTITIONS-1:0]                   full;
  logic [PARTITIONS-1:0][ENTRY_WIDTH-1:0]  held;

  // round-robin pick
  logic [1:0]                              pointer;
  logic                                    pick_found;
  logic [1:0]                              pick;
  logic                                    move;

  // FIFO, head in the output register and the rest in a circular store
  logic [ENTRY_WIDTH-1:0]                  store [STORE_DEPTH];
  logic [3:0]                              read_pointer;
  logic [3:0]                              write_pointer;
  logic [3:0]                              stored;
  logic                                    pop;
  logic [ENTRY_WIDTH-1:0]                  push_entry;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      part_ready <= '1;
      held <= '0;
    end else begin
      for (int part = 0; part < PARTITIONS; part++) begin
        if (part_ready[part] && part_valid[part]) begin
          full[part] <= 1'b1;
          part_ready[part] <= 1'b0;
          held[part] <= {GLOBAL_WIDTH'(part * CARRIERS) + GLOBAL_WIDTH'(part_carrier[part]),
                         part_soft[part], part_first[part]};
        end else if (move && (pick == 2'(part))) begin
          full[part] <= 1'b0;
          part_ready[part] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    pick_found = 1'b0;
    pick = pointer;
    for (int step = PARTITIONS - 1; step >= 0; step--) begin
      if (full[2'(pointer + 2'(step))]) begin
        pick_found = 1'b1;
        pick = 2'(pointer + 2'(step));
      end
    end
  end

  assign move = pick_found && !(sym_valid && (stored == 4'(STORE_DEPTH)));
  assign push_entry = held[pick];
  assign pop = sym_valid && sym_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (move) begin
      pointer <= pick + 1'b1;
    end
  end

  // FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_carrier <= '0;
      sym_soft <= '0;
      sym_first <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
      for (int entry = 0; entry < STORE_DEPTH; entry++) begin
        store[entry] <= '0;
      end
    end else begin
      if (!sym_valid || (pop && (stored == '0))) begin
        sym_valid <= move;
        if (move) begin
          {sym_carrier, sym_soft, sym_first} <= push_entry;
        end
      end else begin
        if (pop) begin
          {sym_carrier, sym_soft, sym_first} <= store[read_pointer];
          read_pointer <= (read_pointer == 4'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        if (move) begin
          store[write_pointer] <= push_entry;
          write_pointer <= (write_pointer == 4'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop && !move) begin
          stored <= stored - 1'b1;
        end else if (move && !pop) begin
          stored <= stored + 1'b1;
        end
      end
    end
  end

  // symbols sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
    end else if (pop) begin
      symbols <= symbols + 1'b1;
    end
  end

endmodule
