// Skirt canceller. An on-time job reads the word from its lower neighbor in
// J+7 and from its upper neighbor in J+8, sampling and clearing the valid
// bit of the position in the same cycle. A word counts when its bit was set
// and its tag matches. In J+10 the last Horner sum is divided by 6 and the
// counted words are subtracted in one sum, so z is registered for J+11 and
// held for two cycles.
module str_skirt_cancel
  import str_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  // job fields are used in part
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t                         job_lower_read,
  input  job_t                         job_upper_read,
  input  job_t                         job_lower_word,
  input  job_t                         job_upper_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CARRIERS*16-1:0]       valid_bits,

  // memory port B
  output logic                         read_enable,
  output logic [8:0]                   read_address,
  input  logic [SKIRT_DATA_WIDTH-1:0]  read_data,

  // valid bit clear
  output logic                         read_clear,
  output logic [LOCAL_WIDTH-1:0]       read_carrier,
  output logic                         read_side,
  output logic [2:0]                   read_slot,

  input  logic [2*T3_WIDTH-1:0]        sums,
  output complex_t                     cancelled_next,
  output complex_t                     cancelled
);

  localparam logic signed [14:0] ONE_SIXTH = 15'sd10923;

  logic                        lower_read;
  logic                        upper_read;
  logic                        valid_sample;
  logic [1:0]                  lower_valid;
  logic [1:0]                  upper_valid;
  skirt_word_t                 word;
  logic                        lower_counts;
  logic                        upper_counts;
  complex_t                    lower_counted;
  complex_t                    upper_counted;
  logic signed [31:0]          total_i;
  logic signed [31:0]          total_q;

  assign lower_read = job_lower_read.valid && job_lower_read.ontime;
  assign upper_read = job_upper_read.valid && job_upper_read.ontime;

  // one read per cycle, on-time jobs are at least 2 cycles apart
  always_comb begin
    read_enable = lower_read || upper_read;
    read_side = !lower_read;
    if (lower_read) begin
      read_carrier = job_lower_read.carrier;
      read_slot = job_lower_read.count[2:0];
      read_address = {job_lower_read.carrier, 1'b0, job_lower_read.count[4:0]};
    end else begin
      read_carrier = job_upper_read.carrier;
      read_slot = job_upper_read.count[2:0];
      read_address = {job_upper_read.carrier, 1'b1, job_upper_read.count[4:0]};
    end
  end

  assign read_clear = read_enable;

  always_comb begin
    logic [15:0] carrier_bits;
    carrier_bits = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (read_carrier == LOCAL_WIDTH'(c)) begin
        carrier_bits = valid_bits[c*16 +: 16];
      end
    end
    valid_sample = carrier_bits[{read_side, read_slot}];
  end

  // valid bits until the words arrive, lower in J+9 and upper in J+10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_valid <= '0;
      upper_valid <= '0;
    end else begin
      lower_valid <= {lower_valid[0], lower_read && valid_sample};
      upper_valid <= {upper_valid[0], upper_read && valid_sample};
    end
  end

  // tags
  assign word = read_data;
  assign lower_counts = job_lower_word.ontime && lower_valid[1]
                     && (word.tag == {job_lower_word.burst, job_lower_word.count[6:5]});
  assign upper_counts = job_upper_word.ontime && upper_valid[1]
                     && (word.tag == {job_upper_word.burst, job_upper_word.count[6:5]});
  assign upper_counted = upper_counts ? {word.q, word.i} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_counted <= '0;
    end else if (job_lower_word.valid) begin
      lower_counted <= lower_counts ? {word.q, word.i} : '0;
    end
  end

  // division by 6 and subtraction in J+10
  assign total_i = $signed(sums[0 +: T3_WIDTH]) * ONE_SIXTH
                 - 32'($signed({lower_counted.i, 16'd0})) - 32'($signed({upper_counted.i, 16'd0}));
  assign total_q = $signed(sums[T3_WIDTH +: T3_WIDTH]) * ONE_SIXTH
                 - 32'($signed({lower_counted.q, 16'd0})) - 32'($signed({upper_counted.q, 16'd0}));

  str_saturate #(.IN_WIDTH(16), .OUT_WIDTH(VALUE_WIDTH)) u_saturate_i (
    .value  (16'(total_i >>> 16)),
    .result (cancelled_next.i)
  );

  str_saturate #(.IN_WIDTH(16), .OUT_WIDTH(VALUE_WIDTH)) u_saturate_q (
    .value  (16'(total_q >>> 16)),
    .result (cancelled_next.q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancelled <= '0;
    end else if (job_upper_word.valid) begin
      cancelled <= cancelled_next;
    end
  end

endmodule
