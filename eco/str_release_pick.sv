// One of two bits, kept as one multiplexer cell
module str_release_pick (
  input  logic select,
  input  logic low,
  input  logic high,
  output logic picked
);

  assign picked = select ? high : low;

endmodule
