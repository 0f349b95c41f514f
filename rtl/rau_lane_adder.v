// Parallel-prefix adder

module rau_lane_adder #(
  parameter WIDTH = 64
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum,
  output wire             carry_out
);

  // Bit generate and propagate, carry in folded into bit 0
  wire [WIDTH-1:0]   half_sum;
  wire [7*WIDTH-1:0] generate_level;
  wire [7*WIDTH-1:0] propagate_level;

  assign half_sum = a ^ b;
  assign generate_level[WIDTH-1:0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_level[WIDTH-1:0] = half_sum;

  // Combine groups at distances 1, 2, 4, 8, 16 and 32
  genvar level;
  genvar i;
  generate
    for (level = 0; level < 6; level = level + 1) begin : prefix
      for (i = 0; i < WIDTH; i = i + 1) begin : node
        if (i >= (1 << level)) begin : merge
          assign generate_level[(level+1)*WIDTH+i] = generate_level[level*WIDTH+i]
                                                   | (propagate_level[level*WIDTH+i] & generate_level[level*WIDTH+i-(1<<level)]);
          assign propagate_level[(level+1)*WIDTH+i] = propagate_level[level*WIDTH+i] & propagate_level[level*WIDTH+i-(1<<level)];
        end else begin : keep
          assign generate_level[(level+1)*WIDTH+i] = generate_level[level*WIDTH+i];
          assign propagate_level[(level+1)*WIDTH+i] = propagate_level[level*WIDTH+i];
        end
      end
    end
  endgenerate

  // Carries into each bit
  wire [WIDTH-1:0] carry;

  assign carry = {generate_level[6*WIDTH +: WIDTH-1], carry_in};
  assign sum = half_sum ^ carry;
  assign carry_out = generate_level[7*WIDTH-1];

endmodule
