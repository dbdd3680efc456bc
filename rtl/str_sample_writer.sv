// Sample writer: accepts the channelizer link and writes each sample to its bank.
// The carrier comes from an expected-carrier count that smp_first realigns, and
// the round index k counts rounds from reset. A sample taken in cycle t is
// written at the end of t+2 and announced to its partition in t+2.
module str_sample_writer
  import str_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // sample link
  input  logic                               smp_valid,
  output logic                               smp_ready,
  input  logic signed [SAMPLE_WIDTH-1:0]     smp_i,
  input  logic signed [SAMPLE_WIDTH-1:0]     smp_q,
  input  logic                               smp_first,
  input  logic                               smp_start,
  input  logic                               smp_last,

  // bank write ports, bank 2p+0 and 2p+1 of partition p
  output logic [2*PARTITIONS-1:0]            bank_write_enable,
  output logic [BANK_ADDR_WIDTH-1:0]         bank_write_address,
  output logic [BANK_DATA_WIDTH-1:0]         bank_write_data,

  // written sample, also the sample notify of every partition
  output logic [PARTITIONS-1:0]              sn_valid,
  output logic                               sample_valid,
  output logic [GLOBAL_WIDTH-1:0]            sample_carrier,
  output logic [1:0]                         sample_partition,
  output logic [LOCAL_WIDTH-1:0]             sample_local,
  output logic [INDEX_WIDTH-1:0]             sample_index,
  output logic signed [SAMPLE_WIDTH-1:0]     sample_i,
  output logic signed [SAMPLE_WIDTH-1:0]     sample_q,
  output logic                               sample_start,
  output logic                               sample_last,

  output logic [15:0]                        order_errors
);

  logic                           in_valid;
  logic signed [SAMPLE_WIDTH-1:0] in_i;
  logic signed [SAMPLE_WIDTH-1:0] in_q;
  logic                           in_first;
  logic                           in_start;
  logic                           in_last;

  logic [GLOBAL_WIDTH-1:0]        expect_carrier;
  logic [1:0]                     expect_partition;
  logic [LOCAL_WIDTH-1:0]         expect_local;
  logic                           started;
  logic [INDEX_WIDTH-1:0]         round;

  logic                           expect_zero;
  logic                           order_error;
  logic [GLOBAL_WIDTH-1:0]        carrier;
  logic [1:0]                     partition;
  logic [LOCAL_WIDTH-1:0]         local_carrier;
  logic [INDEX_WIDTH-1:0]         index;
  logic                           last_local;
  logic [GLOBAL_WIDTH-1:0]        next_carrier;
  logic [1:0]                     next_partition;
  logic [LOCAL_WIDTH-1:0]         next_local;

  // ready one cycle after the reset synchronizer releases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= 1'b1;
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_i <= '0;
      in_q <= '0;
      in_first <= 1'b0;
      in_start <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= smp_valid & smp_ready;
      if (smp_valid) begin
        in_i <= smp_i;
        in_q <= smp_q;
        in_first <= smp_first;
        in_start <= smp_start;
        in_last <= smp_last;
      end
    end
  end

  // carrier and round of the registered sample
  assign expect_zero = (expect_carrier == '0);
  assign order_error = in_first != expect_zero;
  assign carrier = in_first ? '0 : expect_carrier;
  assign partition = in_first ? '0 : expect_partition;
  assign local_carrier = in_first ? '0 : expect_local;
  assign index = (started && (in_first || expect_zero)) ? round + 1'b1 : round;

  // expected carrier after this one, modulo 4C
  assign last_local = (local_carrier == LOCAL_WIDTH'(CARRIERS - 1));
  always_comb begin
    next_carrier = carrier + 1'b1;
    next_partition = partition;
    next_local = local_carrier + 1'b1;
    if (last_local) begin
      next_partition = partition + 1'b1;
      next_local = '0;
      if (partition == 2'(PARTITIONS - 1)) begin
        next_carrier = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_carrier <= '0;
      expect_partition <= '0;
      expect_local <= '0;
      started <= 1'b0;
      round <= '0;
      order_errors <= '0;
    end else if (in_valid) begin
      expect_carrier <= next_carrier;
      expect_partition <= next_partition;
      expect_local <= next_local;
      started <= 1'b1;
      round <= index;
      if (order_error && (order_errors != 16'hffff)) begin
        order_errors <= order_errors + 1'b1;
      end
    end
  end

  // bank write, even rounds to bank 2p and odd rounds to bank 2p+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
      bank_write_address <= '0;
      bank_write_data <= '0;
    end else begin
      for (int bank = 0; bank < 2 * PARTITIONS; bank++) begin
        bank_write_enable[bank] <= in_valid && (3'(bank) == {partition, index[0]});
      end
      if (in_valid) begin
        bank_write_address <= {local_carrier, index[6:1]};
        bank_write_data <= {8'b0, in_q, in_i};
      end
    end
  end

  // sample notify and estimator input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sn_valid <= '0;
      sample_valid <= 1'b0;
      sample_carrier <= '0;
      sample_partition <= '0;
      sample_local <= '0;
      sample_index <= '0;
      sample_i <= '0;
      sample_q <= '0;
      sample_start <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      for (int part = 0; part < PARTITIONS; part++) begin
        sn_valid[part] <= in_valid && (2'(part) == partition);
      end
      sample_valid <= in_valid;
      if (in_valid) begin
        sample_carrier <= carrier;
        sample_partition <= partition;
        sample_local <= local_carrier;
        sample_index <= index;
        sample_i <= in_i;
        sample_q <= in_q;
        sample_start <= in_start;
        sample_last <= in_last;
      end
    end
  end

endmodule
