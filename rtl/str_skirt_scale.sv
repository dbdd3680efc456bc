// One skirt word in J+13: the decision times the complex taps, scaled and saturated
module str_skirt_scale
  import str_pkg::*;
(
  input  logic signed [7:0]            decision_i,
  input  logic signed [7:0]            decision_q,
  input  logic [31:0]                  taps,
  input  logic [3:0]                   tag,
  output logic [SKIRT_DATA_WIDTH-1:0]  word
);

  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [23:0] ii;
  logic signed [23:0] qq;
  logic signed [23:0] iq;
  logic signed [23:0] qi;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [VALUE_WIDTH-1:0] word_i;
  logic signed [VALUE_WIDTH-1:0] word_q;

  assign tap_i = taps[15:0];
  assign tap_q = taps[31:16];

  // products
  assign ii = 24'(decision_i) * 24'(tap_i);
  assign qq = 24'(decision_q) * 24'(tap_q);
  assign iq = 24'(decision_i) * 24'(tap_q);
  assign qi = 24'(decision_q) * 24'(tap_i);

  // complex sum, scaled by 2^-10
  assign sum_i = 25'(ii) - 25'(qq);
  assign sum_q = 25'(iq) + 25'(qi);

  str_saturate #(.IN_WIDTH(15), .OUT_WIDTH(VALUE_WIDTH)) u_saturate_i (
    .value  (15'(sum_i >>> 10)),
    .result (word_i)
  );

  str_saturate #(.IN_WIDTH(15), .OUT_WIDTH(VALUE_WIDTH)) u_saturate_q (
    .value  (15'(sum_q >>> 10)),
    .result (word_q)
  );

  assign word = {tag, word_q, word_i};

endmodule
