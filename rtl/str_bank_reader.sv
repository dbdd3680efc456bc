// Bank reader. A job's base index b gives two reads on each bank: samples
// b-1 and b leave in J+1, b+1 and b+2 in J+2. The top registers address and
// data at the bank, so the words reach the partition port in J+4 and J+5 and
// are registered there, and the four samples leave in J+6 in index order,
// with the fraction mu that travels alongside.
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

  // samples in J+6
  output logic [4*2*SAMPLE_WIDTH-1:0]   samples,
  output logic [9:0]                    mu
);

  logic [5:0]                 half;
  logic [BANK_ADDR_WIDTH-1:0] even_first;
  logic [BANK_ADDR_WIDTH-1:0] odd_first;
  logic [BANK_ADDR_WIDTH-1:0] even_second;
  logic [BANK_ADDR_WIDTH-1:0] odd_second;
  logic                       second_valid;
  logic [BANK_ADDR_WIDTH-1:0] even_pending;
  logic [BANK_ADDR_WIDTH-1:0] odd_pending;
  logic [4:0]                 valid_pipe;
  logic [5:0]                 parity_pipe;
  logic [9:0]                 mu_pipe [6];
  logic [2*SAMPLE_WIDTH-1:0]  bk0_data;
  logic [2*SAMPLE_WIDTH-1:0]  bk1_data;
  logic [2*SAMPLE_WIDTH-1:0]  bk0_first;
  logic [2*SAMPLE_WIDTH-1:0]  bk1_first;
  logic [2*SAMPLE_WIDTH-1:0]  x_m1;
  logic [2*SAMPLE_WIDTH-1:0]  x_0;
  logic [2*SAMPLE_WIDTH-1:0]  x_1;
  logic [2*SAMPLE_WIDTH-1:0]  x_2;

  // addresses, sample s at {carrier, s[6:1]} of bank s[0]
  assign half = job_base[6:1];
  assign even_first = {job_carrier, half};
  assign odd_first = {job_carrier, job_base[0] ? half : half - 6'd1};
  assign even_second = {job_carrier, half + 6'd1};
  assign odd_second = {job_carrier, job_base[0] ? half + 6'd1 : half};

  // port registers, first pair in J+1 and second pair in J+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bk0_rd_en <= 1'b0;
      bk0_rd_addr <= '0;
      bk1_rd_en <= 1'b0;
      bk1_rd_addr <= '0;
      second_valid <= 1'b0;
      even_pending <= '0;
      odd_pending <= '0;
    end else begin
      second_valid <= job_valid;
      if (job_valid) begin
        even_pending <= even_second;
        odd_pending <= odd_second;
      end
      bk0_rd_en <= job_valid || second_valid;
      bk1_rd_en <= job_valid || second_valid;
      if (job_valid) begin
        bk0_rd_addr <= even_first;
        bk1_rd_addr <= odd_first;
      end else if (second_valid) begin
        bk0_rd_addr <= even_pending;
        bk1_rd_addr <= odd_pending;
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

  // read data, registered at the port and the first pair held one more cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bk0_data <= '0;
      bk1_data <= '0;
      bk0_first <= '0;
      bk1_first <= '0;
    end else begin
      bk0_data <= bk0_rd_data[23:0];
      bk1_data <= bk1_rd_data[23:0];
      if (valid_pipe[4]) begin
        bk0_first <= bk0_data;
        bk1_first <= bk1_data;
      end
    end
  end

  // samples in index order
  assign x_m1 = parity_pipe[5] ? bk0_first : bk1_first;
  assign x_0 = parity_pipe[5] ? bk1_first : bk0_first;
  assign x_1 = parity_pipe[5] ? bk0_data : bk1_data;
  assign x_2 = parity_pipe[5] ? bk1_data : bk0_data;

  assign samples = {x_2, x_1, x_0, x_m1};
  assign mu = mu_pipe[5];

endmodule
