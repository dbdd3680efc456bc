// Bank reader. A job's base index b gives two reads on each bank: samples
// b-1 and b leave in J+1, b+1 and b+2 in J+2. The top registers address and
// data at the bank, so the words reach the partition port in J+4 and J+5 and
// are registered there. The first pair is held in index order from J+6, when
// the second pair joins it, and the fraction mu travels alongside.
module str_bank_reader
  import str_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // job in J
  input  logic                          job_valid,
  input  logic [LOCAL_WIDTH-1:0]        job_carrier,
  input  logic [6:0]                    job_base,
  input  logic [9:0]                    job_mu,

  // bank ports, the top byte of a bank word is always zero
  output logic                          bk0_rd_en,
  output logic [BANK_ADDR_WIDTH-1:0]    bk0_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_DATA_WIDTH-1:0]    bk0_rd_data,
  output logic                          bk1_rd_en,
  output logic [BANK_ADDR_WIDTH-1:0]    bk1_rd_addr,
  input  logic [BANK_DATA_WIDTH-1:0]    bk1_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // samples in J+6, x_m1 in the low bits
  output logic [4*2*SAMPLE_WIDTH-1:0]   samples,
  output logic [9:0]                    mu
);

  logic [5:0]                 half;
  logic [BANK_ADDR_WIDTH-1:0] even_first;
  logic [BANK_ADDR_WIDTH-1:0] odd_first;
  logic                       second_valid;
  logic [4:0]                 valid_pipe;
  logic [5:0]                 parity_pipe;
  logic [9:0]                 mu_pipe [6];
  logic [2*SAMPLE_WIDTH-1:0]  bk0_data;
  logic [2*SAMPLE_WIDTH-1:0]  bk1_data;
  logic [2*SAMPLE_WIDTH-1:0]  x_m1;
  logic [2*SAMPLE_WIDTH-1:0]  x_0;
  logic [2*SAMPLE_WIDTH-1:0]  x_1;
  logic [2*SAMPLE_WIDTH-1:0]  x_2;

  // addresses, sample s at {carrier, s[6:1]} of bank s[0]
  assign half = job_base[6:1];
  assign even_first = {job_carrier, half};
  assign odd_first = {job_carrier, job_base[0] ? half : half - 6'd1};

  // port registers; the second pair lies one word above the first on both banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bk0_rd_en <= 1'b0;
      bk0_rd_addr <= '0;
      bk1_rd_en <= 1'b0;
      bk1_rd_addr <= '0;
      second_valid <= 1'b0;
    end else begin
      second_valid <= job_valid;
      bk0_rd_en <= job_valid || second_valid;
      bk1_rd_en <= job_valid || second_valid;
      if (second_valid) begin
        bk0_rd_addr <= {bk0_rd_addr[8:6], bk0_rd_addr[5:0] + 6'd1};
        bk1_rd_addr <= {bk1_rd_addr[8:6], bk1_rd_addr[5:0] + 6'd1};
      end else begin
        bk0_rd_addr <= even_first;
        bk1_rd_addr <= odd_first;
      end
    end
  end

  // job fields to J+6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      parity_pipe <= '0;
      for (int i = 0; i < 6; i++) begin
        mu_pipe[i] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[3:0], job_valid};
      parity_pipe <= {parity_pipe[4:0], job_base[0]};
      mu_pipe[0] <= job_mu;
      for (int i = 1; i < 6; i++) begin
        mu_pipe[i] <= mu_pipe[i-1];
      end
    end
  end

  // read data, registered at the port; the first pair is put in index order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bk0_data <= '0;
      bk1_data <= '0;
      x_m1 <= '0;
      x_0 <= '0;
    end else begin
      bk0_data <= bk0_rd_data[23:0];
      bk1_data <= bk1_rd_data[23:0];
      if (valid_pipe[4]) begin
        x_m1 <= parity_pipe[4] ? bk0_data : bk1_data;
        x_0 <= parity_pipe[4] ? bk1_data : bk0_data;
      end
    end
  end

  // second pair in index order
  assign x_1 = parity_pipe[5] ? bk0_data : bk1_data;
  assign x_2 = parity_pipe[5] ? bk1_data : bk0_data;

  assign samples = {x_2, x_1, x_0, x_m1};
  assign mu = mu_pipe[5];

endmodule
