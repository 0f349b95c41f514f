// Binary64 adder, five stages

module rau_fp64_add #(
  parameter TAG_BITS = 8
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                scan_en,
  input  wire                in_valid,
  input  wire [63:0]         in_x,
  input  wire [63:0]         in_y,
  input  wire [TAG_BITS-1:0] in_tag,
  output wire                next_valid,
  output wire [TAG_BITS-1:0] next_tag,
  output wire                out_valid,
  output wire [TAG_BITS-1:0] out_tag,
  output wire [63:0]         out_sum
);

  // Shift the stage valids
  reg valid1;
  reg valid2;
  reg valid3;
  reg valid4;
  reg valid5;

  always @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  // Clock the datapath only while a sum is in flight
  wire busy;
  wire stage_clk;

  assign busy = in_valid | valid1 | valid2 | valid3 | valid4;

  rau_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Order operands by magnitude
  wire [10:0] x_exponent;
  wire [10:0] y_exponent;
  wire [10:0] x_scale;
  wire [10:0] y_scale;
  wire        x_larger;
  wire [10:0] x_ahead;
  wire [10:0] y_ahead;
  wire [10:0] distance;

  assign x_exponent = in_x[62:52];
  assign y_exponent = in_y[62:52];
  assign x_scale = {x_exponent[10:1], x_exponent[0] | ~|x_exponent};
  assign y_scale = {y_exponent[10:1], y_exponent[0] | ~|y_exponent};

  rau_lane_adder #(
    .WIDTH (63)
  ) u_order (
    .a         (in_x[62:0]),
    .b         (~in_y[62:0]),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (x_larger)
  );


  rau_lane_adder #(
    .WIDTH (11)
  ) u_x_ahead (
    .a         (x_scale),
    .b         (~y_scale),
    .carry_in  (1'b1),
    .sum       (x_ahead),
    .carry_out ()
  );

  rau_lane_adder #(
    .WIDTH (11)
  ) u_y_ahead (
    .a         (y_scale),
    .b         (~x_scale),
    .carry_in  (1'b1),
    .sum       (y_ahead),
    .carry_out ()
  );

  assign distance = x_larger ? x_ahead : y_ahead;

  // Register the operands unordered
  // The order is known late in the cycle, when the operand comes from a bank, so the swap waits
  // for stage 2.
  reg [63:0]         x1;
  reg [63:0]         y1;
  reg                x_larger1;
  reg [5:0]          shift1;
  reg [TAG_BITS-1:0] tag1;

  always @(posedge stage_clk) begin
    x1 <= in_x;
    y1 <= in_y;
    x_larger1 <= x_larger;
    shift1 <= (|distance[10:6]) ? 6'd63 : distance[5:0];
    tag1 <= in_tag;
  end

  // Order the operands
  wire [63:0] big_operand;
  wire [63:0] small_operand;

  assign big_operand = x_larger1 ? x1 : y1;
  assign small_operand = x_larger1 ? y1 : x1;

  // Classify and align the smaller operand
  wire [10:0] big_exponent;
  wire [10:0] small_exponent;
  wire        big_normal;
  wire        big_all_ones;
  wire        small_all_ones;
  wire        big_fraction_zero;
  wire        small_fraction_zero;
  wire        big_nan;
  wire        small_nan;
  wire        big_infinite;
  wire        small_infinite;
  wire [55:0] small_extended;
  wire [55:0] small_shifted;
  wire [55:0] lost_mask;
  wire        small_sticky;

  assign big_exponent = big_operand[62:52];
  assign small_exponent = small_operand[62:52];
  assign big_normal = |big_exponent;
  assign big_all_ones = &big_exponent;
  assign small_all_ones = &small_exponent;
  assign big_fraction_zero = ~|big_operand[51:0];
  assign small_fraction_zero = ~|small_operand[51:0];
  assign big_nan = big_all_ones & !big_fraction_zero;
  assign small_nan = small_all_ones & !small_fraction_zero;
  assign big_infinite = big_all_ones & big_fraction_zero;
  assign small_infinite = small_all_ones & small_fraction_zero;

  assign small_extended = {|small_exponent, small_operand[51:0], 3'b000};
  assign small_shifted = small_extended >> shift1;
  assign lost_mask = ~({56{1'b1}} << shift1);
  assign small_sticky = |(small_extended & lost_mask);

  reg [52:0]         big_mantissa2;
  reg [55:0]         small_aligned2;
  reg [10:0]         scale2;
  reg                sign2;
  reg                subtract2;
  reg                both_negative2;
  reg                nan2;
  reg                infinite2;
  reg [TAG_BITS-1:0] tag2;

  always @(posedge stage_clk) begin
    big_mantissa2 <= {big_normal, big_operand[51:0]};
    small_aligned2 <= {small_shifted[55:1], small_shifted[0] | small_sticky};
    scale2 <= {big_exponent[10:1], big_exponent[0] | !big_normal};
    sign2 <= big_operand[63];
    subtract2 <= big_operand[63] ^ small_operand[63];
    both_negative2 <= big_operand[63] & small_operand[63];
    nan2 <= big_nan | small_nan | (big_infinite & small_infinite & (big_operand[63] ^ small_operand[63]));
    infinite2 <= big_infinite;
    tag2 <= tag1;
  end

  // Add or subtract magnitudes
  wire [56:0] wide_big;
  wire [56:0] wide_small;
  wire [56:0] wide_sum;

  assign wide_big = {1'b0, big_mantissa2, 3'b000};
  assign wide_small = {1'b0, small_aligned2} ^ {57{subtract2}};

  rau_lane_adder #(
    .WIDTH (57)
  ) u_magnitude (
    .a         (wide_big),
    .b         (wide_small),
    .carry_in  (subtract2),
    .sum       (wide_sum),
    .carry_out ()
  );

  reg [56:0]         sum3;
  reg [10:0]         scale3;
  reg [5:0]          limit3;
  reg                sign3;
  reg                both_negative3;
  reg                nan3;
  reg                infinite3;
  reg [TAG_BITS-1:0] tag3;

  always @(posedge stage_clk) begin
    sum3 <= wide_sum;
    scale3 <= scale2;
    limit3 <= (|scale2[10:6]) ? 6'd63 : scale2[5:0];
    sign3 <= sign2;
    both_negative3 <= both_negative2;
    nan3 <= nan2;
    infinite3 <= infinite2;
    tag3 <= tag2;
  end

  // Normalize, stopping at the subnormal exponent
  wire [5:0]  leading_zeros;
  wire [5:0]  left_shift;
  wire [56:0] normalized;
  wire        sum_zero;

  rau_fp64_add_lzc u_lzc (
    .value (sum3),
    .count (leading_zeros)
  );

  assign left_shift = (leading_zeros < limit3) ? leading_zeros : limit3;
  assign normalized = sum3 << left_shift;
  assign sum_zero = ~|sum3;

  reg [52:0]         mantissa4;
  reg                guard4;
  reg                sticky4;
  reg [11:0]         exponent4;
  reg                sign4;
  reg                nan4;
  reg                infinite4;
  reg [TAG_BITS-1:0] tag4;

  always @(posedge stage_clk) begin
    mantissa4 <= normalized[56:4];
    guard4 <= normalized[3];
    sticky4 <= |normalized[2:0];
    exponent4 <= {1'b0, scale3} + 12'd1 - {6'd0, left_shift};
    sign4 <= sum_zero ? both_negative3 : sign3;
    nan4 <= nan3;
    infinite4 <= infinite3;
    tag4 <= tag3;
  end

  // Round to nearest even and pack
  wire        round_up;
  wire [52:0] rounded_mantissa;
  wire        carry;
  wire [52:0] final_mantissa;
  wire [11:0] final_exponent;
  wire        overflow;
  wire [10:0] exponent_field;
  wire [63:0] packed_sum;

  assign round_up = guard4 & (sticky4 | mantissa4[0]);

  rau_lane_adder #(
    .WIDTH (53)
  ) u_round (
    .a         (mantissa4),
    .b         (53'd0),
    .carry_in  (round_up),
    .sum       (rounded_mantissa),
    .carry_out (carry)
  );

  assign final_mantissa = carry ? {1'b1, 52'd0} : rounded_mantissa;
  assign final_exponent = exponent4 + {11'd0, carry};
  assign overflow = carry ? (exponent4 >= 12'd2046) : (exponent4 >= 12'd2047);
  assign exponent_field = final_mantissa[52] ? final_exponent[10:0] : 11'd0;
  assign packed_sum = nan4 ? 64'h7FF8000000000000
                    : (infinite4 | overflow) ? {sign4, 11'h7FF, 52'd0}
                    : {sign4, exponent_field, final_mantissa[51:0]};

  reg [63:0]         sum5;
  reg [TAG_BITS-1:0] tag5;

  always @(posedge stage_clk) begin
    sum5 <= packed_sum;
    tag5 <= tag4;
  end

  assign next_valid = valid4;
  assign next_tag = tag4;
  assign out_valid = valid5;
  assign out_tag = tag5;
  assign out_sum = sum5;

endmodule
