// Gardner timing error of an on-time job, e = (z_prev - z) . y_mid, shifted
// right by 12; the loop filter saturates it to 16 bits. One multiply-add
// serves both halves of the sum, and its operands always come straight from
// registers: in J+10 it forms z_prev . y_mid, and in J+11 it adds z . (-y_mid)
// to that. The operands are loaded at the end of J+9 and J+10; jobs start
// only in even cycles, so the loads never meet.
module str_gardner
  import str_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_context,
  input  logic               load_cancelled,
  input  logic               finish,
  input  complex_t           z_prev,
  input  complex_t           y_mid,
  input  complex_t           cancelled,
  output logic signed [17:0] error_shifted
);

  localparam int SUM_WIDTH = 30;

  logic signed [VALUE_WIDTH-1:0] left_i;
  logic signed [VALUE_WIDTH-1:0] left_q;
  logic signed [VALUE_WIDTH:0]   right_i;
  logic signed [VALUE_WIDTH:0]   right_q;
  logic signed [SUM_WIDTH-1:0]   addend;
  logic signed [SUM_WIDTH-1:0]   sum;

  assign sum = addend + left_i * right_i + left_q * right_q;

  // operands of the next half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_i <= '0;
      left_q <= '0;
      right_i <= '0;
      right_q <= '0;
      addend <= '0;
    end else if (load_context) begin
      left_i <= z_prev.i;
      left_q <= z_prev.q;
      right_i <= (VALUE_WIDTH+1)'(y_mid.i);
      right_q <= (VALUE_WIDTH+1)'(y_mid.q);
      addend <= '0;
    end else if (load_cancelled) begin
      left_i <= cancelled.i;
      left_q <= cancelled.q;
      right_i <= -right_i;
      right_q <= -right_q;
      addend <= sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_shifted <= '0;
    end else if (finish) begin
      error_shifted <= 18'(sum >>> 12);
    end
  end

endmodule
