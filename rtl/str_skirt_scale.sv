// Skirt word data from the taps times both decision levels. As the decision
// is registered in J+12 the products are picked by whether I takes the larger
// level and inverted where the decision is negative, and the carry out of the
// ten bits below the word is formed for both pickings; in J+13 only the
// upper bits are added. With levels up to 117 and 16-bit taps the scaled
// sums stay within 14 bits, so the saturation of the word never acts.
module str_skirt_scale
  import str_pkg::*;
(
  // J+12: taps times the major level a and the minor level b, and the decision
  input  logic [4*PRODUCT_WIDTH-1:0]   products,
  input  logic                         negative_i,
  input  logic                         negative_q,
  input  logic                         major_i,
  output logic [2*PAIR_WIDTH-1:0]      pairs,

  // J+13
  input  logic [2*PAIR_WIDTH-1:0]      pairs_held,
  output logic [2*VALUE_WIDTH-1:0]     data
);

  localparam int HIGH_WIDTH = PRODUCT_WIDTH - 10;

  typedef struct packed {
    logic [HIGH_WIDTH-1:0] first;
    logic [HIGH_WIDTH-1:0] second;
    logic [1:0]            carry;
  } pair_t;

  logic [PRODUCT_WIDTH-1:0] a_i;
  logic [PRODUCT_WIDTH-1:0] b_i;
  logic [PRODUCT_WIDTH-1:0] a_q;
  logic [PRODUCT_WIDTH-1:0] b_q;
  pair_t                    pair_i;
  pair_t                    pair_q;
  pair_t                    held_i;
  pair_t                    held_q;

  assign {b_q, a_q, b_i, a_i} = products;

  // two products of a sum, inverted where negative, with the carry out of
  // their ten low bits and the carries of both negations
  function automatic pair_t pair(logic [PRODUCT_WIDTH-1:0] first, logic first_negative,
                                 logic [PRODUCT_WIDTH-1:0] second, logic second_negative);
    pair_t                    result;
    logic [PRODUCT_WIDTH-1:0] first_signed;
    logic [PRODUCT_WIDTH-1:0] second_signed;
    logic [11:0]              low;
    first_signed = first ^ {PRODUCT_WIDTH{first_negative}};
    second_signed = second ^ {PRODUCT_WIDTH{second_negative}};
    low = {2'd0, first_signed[9:0]} + {2'd0, second_signed[9:0]} + {11'd0, first_negative}
        + {11'd0, second_negative};
    result.first = first_signed[PRODUCT_WIDTH-1:10];
    result.second = second_signed[PRODUCT_WIDTH-1:10];
    result.carry = 2'(low >> 10);
    return result;
  endfunction

  // dI*hI - dQ*hQ and dI*hQ + dQ*hI
  assign pair_i = major_i ? pair(a_i, negative_i, b_q, !negative_q) : pair(b_i, negative_i, a_q, !negative_q);
  assign pair_q = major_i ? pair(a_q, negative_i, b_i, negative_q) : pair(b_q, negative_i, a_i, negative_q);
  assign pairs = {pair_q, pair_i};

  // J+13: the upper bits
  assign {held_q, held_i} = pairs_held;
  assign data = {VALUE_WIDTH'($signed(held_q.first)) + VALUE_WIDTH'($signed(held_q.second)) + VALUE_WIDTH'(held_q.carry),
                 VALUE_WIDTH'($signed(held_i.first)) + VALUE_WIDTH'($signed(held_i.second)) + VALUE_WIDTH'(held_i.carry)};

endmodule
