// Shared sizes and types of Whitethroat-STR
package str_pkg;

  // carriers per partition, 6 to 8
  parameter int CARRIERS = 6;
  parameter int PARTITIONS = 4;
  parameter int TOTAL_CARRIERS = PARTITIONS * CARRIERS;

  // widths
  parameter int LOCAL_WIDTH = 3;
  parameter int GLOBAL_WIDTH = 5;
  parameter int INDEX_WIDTH = 16;
  parameter int SAMPLE_WIDTH = 12;
  parameter int BANK_ADDR_WIDTH = 9;
  parameter int BANK_DATA_WIDTH = 32;
  parameter int PHASE_WIDTH = 16;
  parameter int POSITION_WIDTH = 32;
  parameter int RATE_WIDTH = 12;
  parameter int VALUE_WIDTH = 14;
  parameter int T3_WIDTH = 15;
  parameter int PRODUCT_WIDTH = 23;
  parameter int PAIR_WIDTH = 2 * (PRODUCT_WIDTH - 10) + 2;
  parameter int COUNT_WIDTH = 7;
  parameter int BURST_WIDTH = 2;
  parameter int SOFT_WIDTH = 24;
  parameter int REG_ADDR_WIDTH = 10;
  parameter int REG_DATA_WIDTH = 32;
  parameter int SKIRT_POS_WIDTH = 5;
  parameter int SKIRT_DATA_WIDTH = 32;
  parameter int EDGE_STATE_WIDTH = 43;
  parameter int SCAN_CHAINS = 4;
  parameter int TOP_SCAN_CHAINS = 4;

  // carrier state carried with each skirt link
  typedef struct packed {
    logic active;
    logic tracking;
    logic [BURST_WIDTH-1:0] burst;
    logic [COUNT_WIDTH-1:0] count;
    logic [POSITION_WIDTH-1:0] next_ontime;
  } edge_state_t;

  // skirt word
  typedef struct packed {
    logic [3:0] tag;
    logic signed [VALUE_WIDTH-1:0] q;
    logic signed [VALUE_WIDTH-1:0] i;
  } skirt_word_t;

  // complex interpolant
  typedef struct packed {
    logic signed [VALUE_WIDTH-1:0] q;
    logic signed [VALUE_WIDTH-1:0] i;
  } complex_t;

  // carrier context
  typedef struct packed {
    logic active;
    logic [POSITION_WIDTH-1:0] pos;
    logic ontime;
    logic signed [RATE_WIDTH-1:0] rate;
    logic signed [RATE_WIDTH-1:0] integ;
    complex_t z_prev;
    complex_t y_mid;
    logic [COUNT_WIDTH-1:0] count;
    logic first;
    logic [BURST_WIDTH-1:0] burst;
    logic tracking;
    logic [INDEX_WIDTH-1:0] end_index;
    logic end_valid;
    logic pending;
    logic [INDEX_WIDTH-1:0] pending_end;
    logic pending_end_valid;
    logic [INDEX_WIDTH-1:0] newest;
  } context_t;

  // job fields carried down the pipeline
  typedef struct packed {
    logic valid;
    logic [LOCAL_WIDTH-1:0] carrier;
    logic ontime;
    logic tracking;
    logic [COUNT_WIDTH-1:0] count;
    logic first;
    logic [BURST_WIDTH-1:0] burst;
  } job_t;

  // one-hot select of a local carrier, empty for a number past the last carrier
  function automatic logic [CARRIERS-1:0] carrier_select(logic [LOCAL_WIDTH-1:0] carrier);
    logic [CARRIERS-1:0] select;
    for (int c = 0; c < CARRIERS; c++) begin
      select[c] = (carrier == LOCAL_WIDTH'(c));
    end
    return select;
  endfunction

  // pos + 65536 + rate, the high half chosen by the carry of the low half
  function automatic logic [POSITION_WIDTH-1:0] advance(logic [POSITION_WIDTH-1:0] pos,
                                                         logic signed [RATE_WIDTH-1:0] rate);
    logic [16:0] low;
    logic [15:0] high;
    low = {1'b0, pos[15:0]} + {1'b0, 16'(rate)};
    case ({low[16], rate[RATE_WIDTH-1]})
      2'b01: high = pos[31:16];
      2'b10: high = pos[31:16] + 16'd2;
      default: high = pos[31:16] + 16'd1;
    endcase
    return {high, low[15:0]};
  endfunction

endpackage
