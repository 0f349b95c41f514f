// Lane integer unit

module rau_lane_alu (
  input  wire [63:0] old_value,
  input  wire [63:0] operand_a,
  input  wire [63:0] operand_b,
  input  wire        fetch_add,
  input  wire        swap,
  input  wire        compare_swap,
  input  wire        bit_and,
  input  wire        bit_or,
  input  wire        bit_xor,
  input  wire        minimum,
  input  wire        maximum,
  input  wire        signed_compare,
  output wire [63:0] new_value
);

  // Add and compare
  wire [63:0] sum;
  wire        not_below;
  wire        equal;
  wire        below_unsigned;
  wire        below_signed;
  wire        below;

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
    .a         (old_value),
    .b         (~operand_a),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (not_below)
  );

  assign equal = old_value == operand_a;
  assign below_unsigned = !not_below;
  assign below_signed = (old_value[63] ^ operand_a[63]) ? old_value[63] : below_unsigned;
  assign below = signed_compare ? below_signed : below_unsigned;

  // Select the new word
  wire take_a;
  wire take_b;
  wire keep_old;

  assign take_a = swap | (minimum & !below) | (maximum & below);
  assign take_b = compare_swap & equal;
  assign keep_old = (compare_swap & !equal) | (minimum & below) | (maximum & !below);

  assign new_value = ({64{fetch_add}} & sum)
                   | ({64{take_a}} & operand_a)
                   | ({64{take_b}} & operand_b)
                   | ({64{keep_old}} & old_value)
                   | ({64{bit_and}} & (old_value & operand_a))
                   | ({64{bit_or}} & (old_value | operand_a))
                   | ({64{bit_xor}} & (old_value ^ operand_a));

endmodule
