// Skirt canceller. An on-time job reads the word from its lower neighbor in
// J+7 and from its upper neighbor in J+8, sampling and clearing the valid
// bit of the position in the same cycle. In J+11 a word counts when its bit
// was set and its tag matches, and the counted words are subtracted.
module str_skirt_cancel
  import str_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  // job fields are used in part
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t                         job_lower_read,
  input  job_t                         job_upper_read,
  input  job_t                         job_lower_hold,
  input  job_t                         job_upper_hold,
  input  job_t                         job_subtract,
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

  input  complex_t                     interpolant,
  output complex_t                     cancelled
);

  logic                        lower_read;
  logic                        upper_read;
  logic                        valid_sample;
  logic [3:0]                  lower_valid;
  logic [2:0]                  upper_valid;
  logic [SKIRT_DATA_WIDTH-1:0] lower_word;
  logic [SKIRT_DATA_WIDTH-1:0] upper_word;
  skirt_word_t                 lower;
  skirt_word_t                 upper;
  logic [3:0]                  expected_tag;
  logic                        lower_counts;
  logic                        upper_counts;
  logic signed [VALUE_WIDTH+1:0] sum_i;
  logic signed [VALUE_WIDTH+1:0] sum_q;
  complex_t                    result;

  assign lower_read = job_lower_read.valid && job_lower_read.ontime;
  assign upper_read = job_upper_read.valid && job_upper_read.ontime;

  // one read per cycle, on-time jobs are 4 cycles apart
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
  assign valid_sample = read_enable && valid_bits[{read_carrier, read_side, read_slot}];

  // valid bits and data to J+11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_valid <= '0;
      upper_valid <= '0;
      lower_word <= '0;
      upper_word <= '0;
    end else begin
      lower_valid <= {lower_valid[2:0], lower_read && valid_sample};
      upper_valid <= {upper_valid[1:0], upper_read && valid_sample};
      if (job_lower_hold.valid && job_lower_hold.ontime) begin
        lower_word <= read_data;
      end
      if (job_upper_hold.valid && job_upper_hold.ontime) begin
        upper_word <= read_data;
      end
    end
  end

  // subtraction in J+11
  assign lower = lower_word;
  assign upper = upper_word;
  assign expected_tag = {job_subtract.burst, job_subtract.count[6:5]};
  assign lower_counts = job_subtract.ontime && lower_valid[3] && (lower.tag == expected_tag);
  assign upper_counts = job_subtract.ontime && upper_valid[2] && (upper.tag == expected_tag);

  always_comb begin
    sum_i = (VALUE_WIDTH+2)'(interpolant.i);
    sum_q = (VALUE_WIDTH+2)'(interpolant.q);
    if (lower_counts) begin
      sum_i = sum_i - (VALUE_WIDTH+2)'(lower.i);
      sum_q = sum_q - (VALUE_WIDTH+2)'(lower.q);
    end
    if (upper_counts) begin
      sum_i = sum_i - (VALUE_WIDTH+2)'(upper.i);
      sum_q = sum_q - (VALUE_WIDTH+2)'(upper.q);
    end
  end

  str_saturate #(.IN_WIDTH(VALUE_WIDTH+2), .OUT_WIDTH(VALUE_WIDTH)) u_saturate_i (
    .value  (sum_i),
    .result (result.i)
  );

  str_saturate #(.IN_WIDTH(VALUE_WIDTH+2), .OUT_WIDTH(VALUE_WIDTH)) u_saturate_q (
    .value  (sum_q),
    .result (result.q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancelled <= '0;
    end else begin
      cancelled <= result;
    end
  end

endmodule
