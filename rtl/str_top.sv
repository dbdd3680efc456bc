// Whitethroat-STR top: spine logic, eight sample banks and four partitions.
// The sample writer fills the banks and notifies the partitions, the shared
// estimator loads each new burst's coarse timing, and the merge puts the
// partitions' symbols onto one link. Register accesses cross from clk_reg and
// are decoded here or relayed to the partitions.
module str_top
  import str_pkg::*;
(
  input  logic                               clk,
  // the register port also samples both resets, in synchronizers that
  // assert its copies at clock edges
  /* verilator lint_off SYNCASYNCNET */
  input  logic                               rst_n,
  input  logic                               clk_reg,
  input  logic                               rst_reg_n,
  /* verilator lint_on SYNCASYNCNET */

  // sample input
  input  logic                               smp_valid,
  output logic                               smp_ready,
  input  logic [SAMPLE_WIDTH-1:0]            smp_i,
  input  logic [SAMPLE_WIDTH-1:0]            smp_q,
  input  logic                               smp_first,
  input  logic                               smp_start,
  input  logic                               smp_last,

  // symbol output
  output logic                               sym_valid,
  input  logic                               sym_ready,
  output logic [GLOBAL_WIDTH-1:0]            sym_carrier,
  output logic [SOFT_WIDTH-1:0]              sym_soft,
  output logic                               sym_first,

  // register port
  input  logic                               reg_req,
  output logic                               reg_ack,
  input  logic                               reg_write,
  input  logic [REG_ADDR_WIDTH-1:0]          reg_addr,
  input  logic [REG_DATA_WIDTH-1:0]          reg_wdata,
  output logic [REG_DATA_WIDTH-1:0]          reg_rdata,

  // test
  input  logic                               test_mode,
  input  logic                               scan_en,
  input  logic [19:0]                        scan_in,
  output logic [19:0]                        scan_out
);

  // sample domain reset
  logic rst_sync_n;

  str_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // The top's own chains are stitched after placement.
  logic [TOP_SCAN_CHAINS-1:0] scan_in_unused;

  assign scan_in_unused = scan_in[PARTITIONS*SCAN_CHAINS +: TOP_SCAN_CHAINS];
  assign scan_out[PARTITIONS*SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // sample writer
  logic [2*PARTITIONS-1:0]      bank_write_enable;
  logic [BANK_ADDR_WIDTH-1:0]   bank_write_address;
  logic [BANK_DATA_WIDTH-1:0]   bank_write_data;
  logic [PARTITIONS-1:0]        sn_valid;
  logic                         sample_valid;
  logic [GLOBAL_WIDTH-1:0]      sample_carrier;
  logic [1:0]                   sample_partition;
  logic [LOCAL_WIDTH-1:0]       sample_local;
  logic [INDEX_WIDTH-1:0]       sample_index;
  logic [SAMPLE_WIDTH-1:0]      sample_i;
  logic [SAMPLE_WIDTH-1:0]      sample_q;
  logic                         sample_start;
  logic                         sample_last;
  logic [15:0]                  order_errors;

  str_sample_writer u_sample_writer (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .smp_valid          (smp_valid),
    .smp_ready          (smp_ready),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_first          (smp_first),
    .smp_start          (smp_start),
    .smp_last           (smp_last),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .sn_valid           (sn_valid),
    .sample_valid       (sample_valid),
    .sample_carrier     (sample_carrier),
    .sample_partition   (sample_partition),
    .sample_local       (sample_local),
    .sample_index       (sample_index),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_start       (sample_start),
    .sample_last        (sample_last),
    .order_errors       (order_errors)
  );

  // coarse-timing estimator
  logic [6:0]                   window;
  logic [PARTITIONS-1:0]        ct_valid;
  logic [LOCAL_WIDTH-1:0]       ct_carrier;
  logic [PHASE_WIDTH-1:0]       ct_phase;
  logic [INDEX_WIDTH-1:0]       ct_index;

  str_timing_estimator u_timing_estimator (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .window           (window),
    .sample_valid     (sample_valid),
    .sample_carrier   (sample_carrier),
    .sample_partition (sample_partition),
    .sample_local     (sample_local),
    .sample_index     (sample_index),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_start     (sample_start),
    .sample_last      (sample_last),
    .ct_valid         (ct_valid),
    .ct_carrier       (ct_carrier),
    .ct_phase         (ct_phase),
    .ct_index         (ct_index)
  );

  // register port and block
  logic                                      access_valid;
  logic                                      access_write;
  logic [REG_ADDR_WIDTH-1:0]                 access_addr;
  logic [REG_DATA_WIDTH-1:0]                 access_wdata;
  logic                                      access_done;
  logic [REG_DATA_WIDTH-1:0]                 access_rdata;
  logic [PARTITIONS-1:0]                     rr_valid;
  logic                                      rr_write;
  logic [REG_ADDR_WIDTH-1:0]                 rr_addr;
  logic [REG_DATA_WIDTH-1:0]                 rr_wdata;
  logic [PARTITIONS-1:0]                     rr_rvalid;
  logic [PARTITIONS-1:0][REG_DATA_WIDTH-1:0] rr_rdata;
  logic [31:0]                               symbols;

  str_reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .clk_rst_n    (rst_sync_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  str_reg_block u_reg_block (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .rr_valid     (rr_valid),
    .rr_write     (rr_write),
    .rr_addr      (rr_addr),
    .rr_wdata     (rr_wdata),
    .rr_rvalid    (rr_rvalid),
    .rr_rdata     (rr_rdata),
    .window       (window),
    .order_errors (order_errors),
    .symbols      (symbols)
  );

  // symbol merge
  logic [PARTITIONS-1:0]                   part_sym_valid;
  logic [PARTITIONS-1:0]                   part_sym_ready;
  logic [PARTITIONS-1:0][LOCAL_WIDTH-1:0]  part_sym_carrier;
  logic [PARTITIONS-1:0][SOFT_WIDTH-1:0]   part_sym_soft;
  logic [PARTITIONS-1:0]                   part_sym_first;

  str_symbol_merge u_symbol_merge (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .part_valid   (part_sym_valid),
    .part_ready   (part_sym_ready),
    .part_carrier (part_sym_carrier),
    .part_soft    (part_sym_soft),
    .part_first   (part_sym_first),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_carrier  (sym_carrier),
    .sym_soft     (sym_soft),
    .sym_first    (sym_first),
    .symbols      (symbols)
  );

  // sample banks, 2p+0 and 2p+1 for partition p
  logic [PARTITIONS-1:0]                       bk0_rd_en;
  logic [PARTITIONS-1:0][BANK_ADDR_WIDTH-1:0]  bk0_rd_addr;
  logic [PARTITIONS-1:0]                       bk1_rd_en;
  logic [PARTITIONS-1:0][BANK_ADDR_WIDTH-1:0]  bk1_rd_addr;
  logic [2*PARTITIONS-1:0][BANK_DATA_WIDTH-1:0] bank_read_data;

  str_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bk0_rd_en[0]),
    .read_address  (bk0_rd_addr[0]),
    .read_data     (bank_read_data[0])
  );

  str_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bk1_rd_en[0]),
    .read_address  (bk1_rd_addr[0]),
    .read_data     (bank_read_data[1])
  );

  str_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bk0_rd_en[1]),
    .read_address  (bk0_rd_addr[1]),
    .read_data     (bank_read_data[2])
  );

  str_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bk1_rd_en[1]),
    .read_address  (bk1_rd_addr[1]),
    .read_data     (bank_read_data[3])
  );

  str_bank u_bank4 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bk0_rd_en[2]),
    .read_address  (bk0_rd_addr[2]),
    .read_data     (bank_read_data[4])
  );

  str_bank u_bank5 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bk1_rd_en[2]),
    .read_address  (bk1_rd_addr[2]),
    .read_data     (bank_read_data[5])
  );

  str_bank u_bank6 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bk0_rd_en[3]),
    .read_address  (bk0_rd_addr[3]),
    .read_data     (bank_read_data[6])
  );

  str_bank u_bank7 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bk1_rd_en[3]),
    .read_address  (bk1_rd_addr[3]),
    .read_data     (bank_read_data[7])
  );

  // skirt links
  logic [PARTITIONS-1:0]                        skirt_lo_in_valid;
  logic [PARTITIONS-1:0][SKIRT_POS_WIDTH-1:0]   skirt_lo_in_pos;
  logic [PARTITIONS-1:0][SKIRT_DATA_WIDTH-1:0]  skirt_lo_in_data;
  logic [PARTITIONS-1:0][EDGE_STATE_WIDTH-1:0]  skirt_lo_in_state;
  logic [PARTITIONS-1:1]                        skirt_lo_out_valid;
  logic [PARTITIONS-1:1][SKIRT_POS_WIDTH-1:0]   skirt_lo_out_pos;
  logic [PARTITIONS-1:1][SKIRT_DATA_WIDTH-1:0]  skirt_lo_out_data;
  logic [PARTITIONS-1:1][EDGE_STATE_WIDTH-1:0]  skirt_lo_out_state;
  logic [PARTITIONS-1:0]                        skirt_hi_in_valid;
  logic [PARTITIONS-1:0][SKIRT_POS_WIDTH-1:0]   skirt_hi_in_pos;
  logic [PARTITIONS-1:0][SKIRT_DATA_WIDTH-1:0]  skirt_hi_in_data;
  logic [PARTITIONS-1:0][EDGE_STATE_WIDTH-1:0]  skirt_hi_in_state;
  logic [PARTITIONS-2:0]                        skirt_hi_out_valid;
  logic [PARTITIONS-2:0][SKIRT_POS_WIDTH-1:0]   skirt_hi_out_pos;
  logic [PARTITIONS-2:0][SKIRT_DATA_WIDTH-1:0]  skirt_hi_out_data;
  logic [PARTITIONS-2:0][EDGE_STATE_WIDTH-1:0]  skirt_hi_out_state;

  // no neighbor below partition 0 or above partition 3
  logic                        edge_lo_valid_unused;
  logic [SKIRT_POS_WIDTH-1:0]  edge_lo_pos_unused;
  logic [SKIRT_DATA_WIDTH-1:0] edge_lo_data_unused;
  logic [EDGE_STATE_WIDTH-1:0] edge_lo_state_unused;
  logic                        edge_hi_valid_unused;
  logic [SKIRT_POS_WIDTH-1:0]  edge_hi_pos_unused;
  logic [SKIRT_DATA_WIDTH-1:0] edge_hi_data_unused;
  logic [EDGE_STATE_WIDTH-1:0] edge_hi_state_unused;

  assign skirt_lo_in_valid[0] = 1'b0;
  assign skirt_lo_in_pos[0] = '0;
  assign skirt_lo_in_data[0] = '0;
  assign skirt_lo_in_state[0] = '0;
  assign skirt_hi_in_valid[PARTITIONS-1] = 1'b0;
  assign skirt_hi_in_pos[PARTITIONS-1] = '0;
  assign skirt_hi_in_data[PARTITIONS-1] = '0;
  assign skirt_hi_in_state[PARTITIONS-1] = '0;

  str_skirt_relay u_skirt_relay0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .lower_out_valid (skirt_hi_out_valid[0]),
    .lower_out_pos   (skirt_hi_out_pos[0]),
    .lower_out_data  (skirt_hi_out_data[0]),
    .lower_out_state (skirt_hi_out_state[0]),
    .lower_in_valid  (skirt_hi_in_valid[0]),
    .lower_in_pos    (skirt_hi_in_pos[0]),
    .lower_in_data   (skirt_hi_in_data[0]),
    .lower_in_state  (skirt_hi_in_state[0]),
    .upper_out_valid (skirt_lo_out_valid[1]),
    .upper_out_pos   (skirt_lo_out_pos[1]),
    .upper_out_data  (skirt_lo_out_data[1]),
    .upper_out_state (skirt_lo_out_state[1]),
    .upper_in_valid  (skirt_lo_in_valid[1]),
    .upper_in_pos    (skirt_lo_in_pos[1]),
    .upper_in_data   (skirt_lo_in_data[1]),
    .upper_in_state  (skirt_lo_in_state[1])
  );

  str_skirt_relay u_skirt_relay1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .lower_out_valid (skirt_hi_out_valid[1]),
    .lower_out_pos   (skirt_hi_out_pos[1]),
    .lower_out_data  (skirt_hi_out_data[1]),
    .lower_out_state (skirt_hi_out_state[1]),
    .lower_in_valid  (skirt_hi_in_valid[1]),
    .lower_in_pos    (skirt_hi_in_pos[1]),
    .lower_in_data   (skirt_hi_in_data[1]),
    .lower_in_state  (skirt_hi_in_state[1]),
    .upper_out_valid (skirt_lo_out_valid[2]),
    .upper_out_pos   (skirt_lo_out_pos[2]),
    .upper_out_data  (skirt_lo_out_data[2]),
    .upper_out_state (skirt_lo_out_state[2]),
    .upper_in_valid  (skirt_lo_in_valid[2]),
    .upper_in_pos    (skirt_lo_in_pos[2]),
    .upper_in_data   (skirt_lo_in_data[2]),
    .upper_in_state  (skirt_lo_in_state[2])
  );

  str_skirt_relay u_skirt_relay2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .lower_out_valid (skirt_hi_out_valid[2]),
    .lower_out_pos   (skirt_hi_out_pos[2]),
    .lower_out_data  (skirt_hi_out_data[2]),
    .lower_out_state (skirt_hi_out_state[2]),
    .lower_in_valid  (skirt_hi_in_valid[2]),
    .lower_in_pos    (skirt_hi_in_pos[2]),
    .lower_in_data   (skirt_hi_in_data[2]),
    .lower_in_state  (skirt_hi_in_state[2]),
    .upper_out_valid (skirt_lo_out_valid[3]),
    .upper_out_pos   (skirt_lo_out_pos[3]),
    .upper_out_data  (skirt_lo_out_data[3]),
    .upper_out_state (skirt_lo_out_state[3]),
    .upper_in_valid  (skirt_lo_in_valid[3]),
    .upper_in_pos    (skirt_lo_in_pos[3]),
    .upper_in_data   (skirt_lo_in_data[3]),
    .upper_in_state  (skirt_lo_in_state[3])
  );

  // partitions
  str_partition u_part0 (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .bk0_rd_en          (bk0_rd_en[0]),
    .bk0_rd_addr        (bk0_rd_addr[0]),
    .bk0_rd_data        (bank_read_data[0]),
    .bk1_rd_en          (bk1_rd_en[0]),
    .bk1_rd_addr        (bk1_rd_addr[0]),
    .bk1_rd_data        (bank_read_data[1]),
    .sn_valid           (sn_valid[0]),
    .sn_carrier         (sample_local),
    .sn_index           (sample_index),
    .sn_start           (sample_start),
    .sn_last            (sample_last),
    .ct_valid           (ct_valid[0]),
    .ct_carrier         (ct_carrier),
    .ct_phase           (ct_phase),
    .ct_index           (ct_index),
    .rr_valid           (rr_valid[0]),
    .rr_write           (rr_write),
    .rr_addr            (rr_addr),
    .rr_wdata           (rr_wdata),
    .rr_rvalid          (rr_rvalid[0]),
    .rr_rdata           (rr_rdata[0]),
    .sym_valid          (part_sym_valid[0]),
    .sym_ready          (part_sym_ready[0]),
    .sym_carrier        (part_sym_carrier[0]),
    .sym_soft           (part_sym_soft[0]),
    .sym_first          (part_sym_first[0]),
    .skirt_lo_in_valid  (skirt_lo_in_valid[0]),
    .skirt_lo_in_pos    (skirt_lo_in_pos[0]),
    .skirt_lo_in_data   (skirt_lo_in_data[0]),
    .skirt_lo_in_state  (skirt_lo_in_state[0]),
    .skirt_lo_out_valid (edge_lo_valid_unused),
    .skirt_lo_out_pos   (edge_lo_pos_unused),
    .skirt_lo_out_data  (edge_lo_data_unused),
    .skirt_lo_out_state (edge_lo_state_unused),
    .skirt_hi_in_valid  (skirt_hi_in_valid[0]),
    .skirt_hi_in_pos    (skirt_hi_in_pos[0]),
    .skirt_hi_in_data   (skirt_hi_in_data[0]),
    .skirt_hi_in_state  (skirt_hi_in_state[0]),
    .skirt_hi_out_valid (skirt_hi_out_valid[0]),
    .skirt_hi_out_pos   (skirt_hi_out_pos[0]),
    .skirt_hi_out_data  (skirt_hi_out_data[0]),
    .skirt_hi_out_state (skirt_hi_out_state[0])
  );

  str_partition u_part1 (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .bk0_rd_en          (bk0_rd_en[1]),
    .bk0_rd_addr        (bk0_rd_addr[1]),
    .bk0_rd_data        (bank_read_data[2]),
    .bk1_rd_en          (bk1_rd_en[1]),
    .bk1_rd_addr        (bk1_rd_addr[1]),
    .bk1_rd_data        (bank_read_data[3]),
    .sn_valid           (sn_valid[1]),
    .sn_carrier         (sample_local),
    .sn_index           (sample_index),
    .sn_start           (sample_start),
    .sn_last            (sample_last),
    .ct_valid           (ct_valid[1]),
    .ct_carrier         (ct_carrier),
    .ct_phase           (ct_phase),
    .ct_index           (ct_index),
    .rr_valid           (rr_valid[1]),
    .rr_write           (rr_write),
    .rr_addr            (rr_addr),
    .rr_wdata           (rr_wdata),
    .rr_rvalid          (rr_rvalid[1]),
    .rr_rdata           (rr_rdata[1]),
    .sym_valid          (part_sym_valid[1]),
    .sym_ready          (part_sym_ready[1]),
    .sym_carrier        (part_sym_carrier[1]),
    .sym_soft           (part_sym_soft[1]),
    .sym_first          (part_sym_first[1]),
    .skirt_lo_in_valid  (skirt_lo_in_valid[1]),
    .skirt_lo_in_pos    (skirt_lo_in_pos[1]),
    .skirt_lo_in_data   (skirt_lo_in_data[1]),
    .skirt_lo_in_state  (skirt_lo_in_state[1]),
    .skirt_lo_out_valid (skirt_lo_out_valid[1]),
    .skirt_lo_out_pos   (skirt_lo_out_pos[1]),
    .skirt_lo_out_data  (skirt_lo_out_data[1]),
    .skirt_lo_out_state (skirt_lo_out_state[1]),
    .skirt_hi_in_valid  (skirt_hi_in_valid[1]),
    .skirt_hi_in_pos    (skirt_hi_in_pos[1]),
    .skirt_hi_in_data   (skirt_hi_in_data[1]),
    .skirt_hi_in_state  (skirt_hi_in_state[1]),
    .skirt_hi_out_valid (skirt_hi_out_valid[1]),
    .skirt_hi_out_pos   (skirt_hi_out_pos[1]),
    .skirt_hi_out_data  (skirt_hi_out_data[1]),
    .skirt_hi_out_state (skirt_hi_out_state[1])
  );

  str_partition u_part2 (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .bk0_rd_en          (bk0_rd_en[2]),
    .bk0_rd_addr        (bk0_rd_addr[2]),
    .bk0_rd_data        (bank_read_data[4]),
    .bk1_rd_en          (bk1_rd_en[2]),
    .bk1_rd_addr        (bk1_rd_addr[2]),
    .bk1_rd_data        (bank_read_data[5]),
    .sn_valid           (sn_valid[2]),
    .sn_carrier         (sample_local),
    .sn_index           (sample_index),
    .sn_start           (sample_start),
    .sn_last            (sample_last),
    .ct_valid           (ct_valid[2]),
    .ct_carrier         (ct_carrier),
    .ct_phase           (ct_phase),
    .ct_index           (ct_index),
    .rr_valid           (rr_valid[2]),
    .rr_write           (rr_write),
    .rr_addr            (rr_addr),
    .rr_wdata           (rr_wdata),
    .rr_rvalid          (rr_rvalid[2]),
    .rr_rdata           (rr_rdata[2]),
    .sym_valid          (part_sym_valid[2]),
    .sym_ready          (part_sym_ready[2]),
    .sym_carrier        (part_sym_carrier[2]),
    .sym_soft           (part_sym_soft[2]),
    .sym_first          (part_sym_first[2]),
    .skirt_lo_in_valid  (skirt_lo_in_valid[2]),
    .skirt_lo_in_pos    (skirt_lo_in_pos[2]),
    .skirt_lo_in_data   (skirt_lo_in_data[2]),
    .skirt_lo_in_state  (skirt_lo_in_state[2]),
    .skirt_lo_out_valid (skirt_lo_out_valid[2]),
    .skirt_lo_out_pos   (skirt_lo_out_pos[2]),
    .skirt_lo_out_data  (skirt_lo_out_data[2]),
    .skirt_lo_out_state (skirt_lo_out_state[2]),
    .skirt_hi_in_valid  (skirt_hi_in_valid[2]),
    .skirt_hi_in_pos    (skirt_hi_in_pos[2]),
    .skirt_hi_in_data   (skirt_hi_in_data[2]),
    .skirt_hi_in_state  (skirt_hi_in_state[2]),
    .skirt_hi_out_valid (skirt_hi_out_valid[2]),
    .skirt_hi_out_pos   (skirt_hi_out_pos[2]),
    .skirt_hi_out_data  (skirt_hi_out_data[2]),
    .skirt_hi_out_state (skirt_hi_out_state[2])
  );

  str_partition u_part3 (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .bk0_rd_en          (bk0_rd_en[3]),
    .bk0_rd_addr        (bk0_rd_addr[3]),
    .bk0_rd_data        (bank_read_data[6]),
    .bk1_rd_en          (bk1_rd_en[3]),
    .bk1_rd_addr        (bk1_rd_addr[3]),
    .bk1_rd_data        (bank_read_data[7]),
    .sn_valid           (sn_valid[3]),
    .sn_carrier         (sample_local),
    .sn_index           (sample_index),
    .sn_start           (sample_start),
    .sn_last            (sample_last),
    .ct_valid           (ct_valid[3]),
    .ct_carrier         (ct_carrier),
    .ct_phase           (ct_phase),
    .ct_index           (ct_index),
    .rr_valid           (rr_valid[3]),
    .rr_write           (rr_write),
    .rr_addr            (rr_addr),
    .rr_wdata           (rr_wdata),
    .rr_rvalid          (rr_rvalid[3]),
    .rr_rdata           (rr_rdata[3]),
    .sym_valid          (part_sym_valid[3]),
    .sym_ready          (part_sym_ready[3]),
    .sym_carrier        (part_sym_carrier[3]),
    .sym_soft           (part_sym_soft[3]),
    .sym_first          (part_sym_first[3]),
    .skirt_lo_in_valid  (skirt_lo_in_valid[3]),
    .skirt_lo_in_pos    (skirt_lo_in_pos[3]),
    .skirt_lo_in_data   (skirt_lo_in_data[3]),
    .skirt_lo_in_state  (skirt_lo_in_state[3]),
    .skirt_lo_out_valid (skirt_lo_out_valid[3]),
    .skirt_lo_out_pos   (skirt_lo_out_pos[3]),
    .skirt_lo_out_data  (skirt_lo_out_data[3]),
    .skirt_lo_out_state (skirt_lo_out_state[3]),
    .skirt_hi_in_valid  (skirt_hi_in_valid[3]),
    .skirt_hi_in_pos    (skirt_hi_in_pos[3]),
    .skirt_hi_in_data   (skirt_hi_in_data[3]),
    .skirt_hi_in_state  (skirt_hi_in_state[3]),
    .skirt_hi_out_valid (edge_hi_valid_unused),
    .skirt_hi_out_pos   (edge_hi_pos_unused),
    .skirt_hi_out_data  (edge_hi_data_unused),
    .skirt_hi_out_state (edge_hi_state_unused)
  );

endmodule
