// Lane integer unit

module rau_lane_alu (
  input  wire [63:0] old_value,
  input  wire [63:0] operand_a,
  input  wire        fetch_add,
  input  wire        swap,
  input  wire        compare_swap,
  input  wire        bit_and,
  input  wire        bit_or,
  input  wire        bit_xor,
  input  wire        minimum,
  input  wire        maximum,
  input  wire        signed_compare,
  output wire [63:0] new_value,
  output wire        take_operand
);

  // Add and compare
  // A signed compare flips both sign bits and compares unsigned, so that the sign does not
  // select after the carry.
  wire [63:0] sum;
  wire [63:0] compare_old;
  wire [63:0] compare_a;
  wire        not_below;
  wire        equal;
  wire        below;

  assign compare_old = {old_value[63] ^ signed_compare, old_value[62:0]};
  assign compare_a = {operand_a[63] ^ signed_compare, operand_a[62:0]};

  rau_lane_adder #(
    .WIDTH (64)
  ) u_sum (
    .a         (old_value),
    .b         (operand_a),
    .carry_in  (1'b0),
    .sum       (sum),
    .carry_out ()
  );

  rau_lane_adder #(
    .WIDTH (64)
  ) u_compare (
    .a         (compare_old),
    .b         (~compare_a),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (not_below)
  );

  assign equal = old_value == operand_a;
  assign below = !not_below;

  // Select the new word
  // Compare-and-swap, minimum and maximum keep the old word here and flag the operand that
  // replaces it. The flag comes last, from the compare, so the choice is made after the result
  // register.
  wire keep_old;

  assign keep_old = compare_swap | minimum | maximum;
  assign take_operand = (compare_swap & equal) | (minimum & !below) | (maximum & below);

  assign new_value = ({64{fetch_add}} & sum)
                   | ({64{swap}} & operand_a)
                   | ({64{keep_old}} & old_value)
                   | ({64{bit_and}} & (old_value & operand_a))
                   | ({64{bit_or}} & (old_value | operand_a))
                   | ({64{bit_xor}} & (old_value ^ operand_a));

endmodule
