// Release at half the threshold, as the difference to the squelch ECO's
// netlist. The frozen gates form the next squelched state as
// (length_nonzero && above) && (update_squelched || run_count >= length).
// The first term becomes squelch_hold, which also holds a squelched carrier
// whose rate is above half its threshold, and that keeps it squelched where
// the frozen gates would release it. The inputs are nets of the squelch's
// gates as they stand, some in parts and some inverted, so they are named by
// what they carry; the metal-only ECO finds each one in the routed netlist.
module str_squelch_release_patch (
  // length_nonzero && above, the frozen hold term
  input  logic        length_and_above,

  // update_length == 0, as bits {3,4,5,6} and bits {0,1,2,7} all zero
  input  logic [1:0]  length_zero_part,

  // no selected carrier squelched, by carrier pairs {0,1}, {2,3}, {4,5}
  input  logic [2:0]  squelched_pair_clear,

  // no selected carrier with threshold bit 11 set, by the same pairs
  input  logic [2:0]  threshold_top_pair_clear,

  // clamped rate, its sign and bits 10:1 of the folded rate and of the
  // selected threshold, each bit as it stands
  input  logic        rate_low,
  input  logic        sign,
  input  logic [10:1] folded_net,
  input  logic [10:1] threshold_net,

  output logic        squelch_hold
);

  // bits that the nets carry inverted
  localparam logic [10:1] FOLDED_INVERTED = 10'b11_1111_0011;
  localparam logic [10:1] THRESHOLD_INVERTED = 10'b00_0000_1100;

  logic [10:0] folded;
  logic [11:1] threshold;
  logic [10:0] differs;
  logic        length_nonzero;
  logic        update_squelched;

  assign folded = {folded_net ^ FOLDED_INVERTED, rate_low ^ sign};
  assign threshold = {~&threshold_top_pair_clear, threshold_net ^ THRESHOLD_INVERTED};
  assign differs = folded ^ threshold;
  assign length_nonzero = ~&length_zero_part;
  assign update_squelched = ~&squelched_pair_clear;

  // |rate| > threshold >> 1 is {folded, sign} > {threshold[11:1], 0}. The
  // spare groups hold multiplexers and XOR gates but few others, so the
  // compare is written as picks by the highest differing bit, in blocks
  // that are then picked by whether the blocks above are equal. A block
  // from bit LOW up picks folded[i] at the highest differing bit i, and
  // folded[LOW] if none differs above it; block 0 starts from the sign as
  // carry in. The picks carry a bit as its net stands, inverted where the
  // folded net is, so no inverter is needed beside them.
  localparam int BLOCKS = 4;
  localparam int BLOCK_LOW [BLOCKS + 1] = '{0, 3, 5, 8, 11};
  localparam logic [10:0] CHAIN_INVERTED = {FOLDED_INVERTED, 1'b1};

  // Picks whose select is "equal" rather than "differs", so that the XOR
  // and XNOR gates in front of them come in about the groups' 2 to 1 ratio.
  localparam logic [10:0] SELECT_EQUAL = 11'b010_1100_0000;

  logic [10:0]       folded_as_net;
  logic [10:0]       chain;
  logic [BLOCKS-1:0] block_greater;
  logic [BLOCKS-1:0] block_equal;

  assign folded_as_net = folded ^ CHAIN_INVERTED;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    localparam int LOW = BLOCK_LOW[b];
    localparam int HIGH = BLOCK_LOW[b + 1] - 1;

    if (b == 0) begin : g_carry
      assign chain[LOW] = ({folded[LOW], sign} > {threshold[LOW + 1], 1'b0}) ^ CHAIN_INVERTED[LOW];
    end else begin : g_start
      assign chain[LOW] = folded_as_net[LOW];
    end

    for (genvar i = LOW + 1; i <= HIGH; i++) begin : g_bit
      logic lower;

      assign lower = chain[i - 1] ^ (CHAIN_INVERTED[i - 1] ^ CHAIN_INVERTED[i]);

      if (SELECT_EQUAL[i]) begin : g_equal
        str_release_pick u_pick (
          .select (~differs[i]),
          .low    (folded_as_net[i]),
          .high   (lower),
          .picked (chain[i])
        );
      end else begin : g_differs
        str_release_pick u_pick (
          .select (differs[i]),
          .low    (lower),
          .high   (folded_as_net[i]),
          .picked (chain[i])
        );
      end
    end

    assign block_greater[b] = chain[HIGH] ^ CHAIN_INVERTED[HIGH];
    assign block_equal[b] = ~|differs[HIGH:LOW];
  end

  // blocks picked in pairs, then the pairs
  logic greater_low;
  logic greater_high;
  logic above_half;

  str_release_pick u_pick_low (
    .select (block_equal[1]),
    .low    (block_greater[1]),
    .high   (block_greater[0]),
    .picked (greater_low)
  );

  str_release_pick u_pick_high (
    .select (block_equal[3]),
    .low    (block_greater[3]),
    .high   (block_greater[2]),
    .picked (greater_high)
  );

  str_release_pick u_pick_all (
    .select (block_equal[3] && block_equal[2]),
    .low    (greater_high),
    .high   (greater_low),
    .picked (above_half)
  );

  assign squelch_hold = length_and_above || (length_nonzero && update_squelched && above_half);

endmodule
