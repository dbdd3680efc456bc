// Register block: decodes each access from the register port. Global words
// 768 to 1023 are answered here; table and per-carrier words are relayed to
// the partitions one request at a time, and the access completes when every
// addressed partition has answered. CONTROL writes are also relayed to all
// partitions, which keep their own copy of the skirts bit.
module str_reg_block
  import str_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // access from the register port
  input  logic                                        access_valid,
  input  logic                                        access_write,
  input  logic [REG_ADDR_WIDTH-1:0]                   access_addr,
  input  logic [REG_DATA_WIDTH-1:0]                   access_wdata,
  output logic                                        access_done,
  output logic [REG_DATA_WIDTH-1:0]                   access_rdata,

  // register relay
  output logic [PARTITIONS-1:0]                       rr_valid,
  output logic                                        rr_write,
  output logic [REG_ADDR_WIDTH-1:0]                   rr_addr,
  output logic [REG_DATA_WIDTH-1:0]                   rr_wdata,
  input  logic [PARTITIONS-1:0]                       rr_rvalid,
  input  logic [PARTITIONS-1:0][REG_DATA_WIDTH-1:0]   rr_rdata,

  // global registers and status
  output logic [6:0]                                  window,
  input  logic [15:0]                                 order_errors,
  input  logic [31:0]                                 symbols
);

  localparam logic [REG_DATA_WIDTH-1:0] ID_VALUE = 32'h5354_5201;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_ID = 10'd768;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_CONTROL = 10'd769;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_ORDER_ERRORS = 10'd770;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_SYMBOLS = 10'd771;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_CONFIG = 10'd772;

  // CONTROL fields
  logic [1:0] readback;
  logic       skirts;
  logic [REG_DATA_WIDTH-1:0] control;

  assign control = {19'b0, skirts, 2'b0, readback, 1'b0, window};

  // decode
  logic                      is_table;
  logic                      is_carrier;
  logic                      is_control;
  logic [GLOBAL_WIDTH-1:0]   carrier;
  logic                      carrier_exists;
  logic [1:0]                carrier_partition;
  logic [LOCAL_WIDTH-1:0]    carrier_local;
  logic [REG_DATA_WIDTH-1:0] global_rdata;

  assign is_table = !access_addr[9];
  assign is_carrier = access_addr[9:8] == 2'b10;
  assign is_control = access_addr == ADDRESS_CONTROL;
  assign carrier = access_addr[7:3];
  assign carrier_exists = 32'(carrier) < 32'(TOTAL_CARRIERS);

  // partition p holds carriers pC to pC+C-1
  always_comb begin
    carrier_partition = '0;
    carrier_local = LOCAL_WIDTH'(carrier);
    for (int part = 1; part < PARTITIONS; part++) begin
      if (32'(carrier) >= 32'(part * CARRIERS)) begin
        carrier_partition = 2'(part);
        carrier_local = LOCAL_WIDTH'(32'(carrier) - 32'(part * CARRIERS));
      end
    end
  end

  always_comb begin
    case (access_addr)
      ADDRESS_ID:           global_rdata = ID_VALUE;
      ADDRESS_CONTROL:      global_rdata = control;
      ADDRESS_ORDER_ERRORS: global_rdata = {16'b0, order_errors};
      ADDRESS_SYMBOLS:      global_rdata = symbols;
      ADDRESS_CONFIG:       global_rdata = REG_DATA_WIDTH'(CARRIERS);
      default:              global_rdata = '0;
    endcase
  end

  // global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 7'd32;
      readback <= 2'd0;
      skirts <= 1'b1;
    end else if (access_valid && access_write && is_control) begin
      window <= access_wdata[6:0];
      readback <= access_wdata[9:8];
      skirts <= access_wdata[12];
    end
  end

  // relay
  logic [PARTITIONS-1:0]                     pending;
  logic                                      relay_busy;
  logic [PARTITIONS-1:0]                     answer_valid;
  logic [PARTITIONS-1:0][REG_DATA_WIDTH-1:0] answer_data;
  logic [REG_DATA_WIDTH-1:0]                 answer_selected;

  // answers captured at the partition ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= '0;
      answer_data <= '0;
    end else begin
      answer_valid <= rr_rvalid;
      for (int part = 0; part < PARTITIONS; part++) begin
        if (rr_rvalid[part]) begin
          answer_data[part] <= rr_rdata[part];
        end
      end
    end
  end

  always_comb begin
    answer_selected = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      if (answer_valid[part] && pending[part]) begin
        answer_selected = answer_selected | answer_data[part];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_valid <= '0;
      rr_write <= 1'b0;
      rr_addr <= '0;
      rr_wdata <= '0;
      pending <= '0;
      relay_busy <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      rr_valid <= '0;
      access_done <= 1'b0;
      if (relay_busy) begin
        pending <= pending & ~answer_valid;
        if (!access_write && ((pending & answer_valid) != '0)) begin
          access_rdata <= answer_selected;
        end
        if ((pending & ~answer_valid) == '0) begin
          relay_busy <= 1'b0;
          access_done <= 1'b1;
        end
      end else if (access_valid) begin
        rr_write <= access_write;
        rr_wdata <= access_wdata;
        access_rdata <= '0;
        if (is_table) begin
          rr_addr <= access_addr;
          if (access_write) begin
            rr_valid <= '1;
            pending <= '1;
          end else begin
            rr_valid <= PARTITIONS'(1) << readback;
            pending <= PARTITIONS'(1) << readback;
          end
          relay_busy <= 1'b1;
        end else if (is_carrier && carrier_exists) begin
          rr_addr <= {2'b10, 5'(carrier_local), access_addr[2:0]};
          rr_valid <= PARTITIONS'(1) << carrier_partition;
          pending <= PARTITIONS'(1) << carrier_partition;
          relay_busy <= 1'b1;
        end else if (is_control && access_write) begin
          rr_addr <= access_addr;
          rr_valid <= '1;
          pending <= '1;
          relay_busy <= 1'b1;
        end else begin
          if (!access_write) begin
            access_rdata <= global_rdata;
          end
          access_done <= 1'b1;
        end
      end
    end
  end

endmodule
