// Register relay of the partition: per-carrier registers, counters and response-table access
module str_partition_regs
  import str_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          table_rst_n,

  // relay ports
  input  logic                          rr_valid,
  input  logic                          rr_write,
  input  logic [REG_ADDR_WIDTH-1:0]     rr_addr,
  input  logic [REG_DATA_WIDTH-1:0]     rr_wdata,
  output logic                          rr_rvalid,
  output logic [REG_DATA_WIDTH-1:0]     rr_rdata,

  // carrier state and events
  input  context_t [CARRIERS-1:0]       contexts,
  input  logic [CARRIERS-1:0]           overrun,
  input  logic [CARRIERS-1:0]           cut,

  // settings
  output logic [CARRIERS-1:0]           psk8,
  output logic [CARRIERS*4-1:0]         kp,
  output logic [CARRIERS*4-1:0]         ki,
  output logic                          skirts_enable,

  // response table
  output logic                          access_request,
  output logic                          access_write,
  output logic [8:0]                    access_word,
  output logic [31:0]                   access_data,
  input  logic                          access_grant,
  input  logic [63:0]                   table_data,

  // held request and the squelch words' read data
  output logic                          request,
  output logic                          request_write,
  output logic [REG_ADDR_WIDTH-1:0]     request_address,
  output logic [REG_DATA_WIDTH-1:0]     request_data,
  input  logic [REG_DATA_WIDTH-1:0]     squelch_data
);

  localparam logic [REG_ADDR_WIDTH-1:0] CONTROL_ADDRESS = 10'd769;

  logic                      table_request;
  logic                      carrier_request;
  logic [LOCAL_WIDTH-1:0]    carrier;
  logic [2:0]                word;
  logic [REG_DATA_WIDTH-1:0] carrier_data;
  logic [1:0]                read_wait;
  logic                      read_half;
  logic [CARRIERS-1:0]       overrun_event;
  logic [CARRIERS-1:0]       cut_event;
  logic [15:0]               overrun_count [CARRIERS];
  logic [15:0]               cut_count [CARRIERS];
  logic [15:0]               overrun_selected;
  logic [15:0]               cut_selected;
  logic [15:0]               overrun_next;
  logic [15:0]               cut_next;

  // Relay capture. A request is held until it is answered, because the top
  // sends the next one only after every addressed partition has answered;
  // a table access therefore uses the held request. Its fields drive the
  // response table's pins, so they have no reset: rst_n must not change them
  // inside a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rr_valid) begin
      request_write <= rr_write;
      request_address <= rr_addr;
      request_data <= rr_wdata;
    end
  end

  // decode
  assign table_request = request && !request_address[9];
  assign carrier_request = request && (request_address[9:8] == 2'b10);
  assign carrier = request_address[5:3];
  assign word = request_address[2:0];

  always_comb begin
    carrier_data = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (carrier == LOCAL_WIDTH'(c)) begin
        case (word)
          3'd0: carrier_data = {20'd0, ki[c*4 +: 4], kp[c*4 +: 4], 3'd0, psk8[c]};
          3'd1: carrier_data = {17'd0, contexts[c].count, 4'd0, contexts[c].burst, contexts[c].tracking,
                                contexts[c].active};
          3'd2: carrier_data = 32'(contexts[c].rate);
          3'd3: carrier_data = {cut_count[c], overrun_count[c]};
          default: carrier_data = '0;
        endcase
      end
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psk8 <= '0;
      kp <= {CARRIERS{4'd0}};
      ki <= {CARRIERS{4'd5}};
      skirts_enable <= 1'b1;
    end else if (request && request_write) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (carrier_request && carrier == LOCAL_WIDTH'(c) && word == 3'd0) begin
          psk8[c] <= request_data[0];
          kp[c*4 +: 4] <= request_data[7:4];
          ki[c*4 +: 4] <= request_data[11:8];
        end
      end
      if (request_address == CONTROL_ADDRESS) begin
        skirts_enable <= request_data[12];
      end
    end
  end

  // Counters, saturating, one cycle behind their events. At most one carrier
  // drops a burst and at most one is loaded in a cycle, so each counter kind
  // has one incrementer.
  always_comb begin
    overrun_selected = '0;
    cut_selected = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (overrun_event[c]) begin
        overrun_selected = overrun_selected | overrun_count[c];
      end
      if (cut_event[c]) begin
        cut_selected = cut_selected | cut_count[c];
      end
    end
  end

  assign overrun_next = (overrun_selected == 16'hffff) ? overrun_selected : overrun_selected + 16'd1;
  assign cut_next = (cut_selected == 16'hffff) ? cut_selected : cut_selected + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= '0;
      cut_event <= '0;
      for (int c = 0; c < CARRIERS; c++) begin
        overrun_count[c] <= '0;
        cut_count[c] <= '0;
      end
    end else begin
      overrun_event <= overrun;
      cut_event <= cut;
      for (int c = 0; c < CARRIERS; c++) begin
        if (overrun_event[c]) begin
          overrun_count[c] <= overrun_next;
        end
        if (cut_event[c]) begin
          cut_count[c] <= cut_next;
        end
      end
    end
  end

  // Table access, waits for a cycle without a regenerator read. It is
  // cleared at a clock edge in reset, and the top launches it again after.
  always_ff @(posedge clk) begin
    if (table_request) begin
      access_request <= 1'b1;
    end else if (!table_rst_n || access_grant) begin
      access_request <= 1'b0;
    end
  end

  assign access_write = request_write;
  assign access_word = request_address[8:0];
  assign access_data = request_data;

  // answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
      read_half <= 1'b0;
      rr_rvalid <= 1'b0;
      rr_rdata <= '0;
    end else begin
      read_wait <= {read_wait[0], access_grant && !access_write};
      if (access_grant) begin
        read_half <= access_word[0];
      end
      rr_rvalid <= 1'b0;
      rr_rdata <= '0;
      if (request && !table_request) begin
        rr_rvalid <= 1'b1;
        rr_rdata <= ((carrier_request && !request_write) ? carrier_data : '0) | squelch_data;
      end else if (access_grant && access_write) begin
        rr_rvalid <= 1'b1;
      end else if (read_wait[1]) begin
        rr_rvalid <= 1'b1;
        rr_rdata <= read_half ? table_data[63:32] : table_data[31:0];
      end
    end
  end

endmodule
