// Leading zero count of the adder sum

module rau_fp64_add_lzc (
  input  wire [56:0] value,
  output wire [5:0]  count
);

  // Pad to 64 bits with a one below the sum, so a zero sum counts 57
  wire [63:0] padded;

  assign padded = {value, 1'b1, 6'd0};

  // Count within each pair
  wire [31:0] zero1;
  wire [31:0] count1;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : pair
      assign zero1[i] = ~(padded[2*i+1] | padded[2*i]);
      assign count1[i] = ~padded[2*i+1];
    end
  endgenerate

  // Merge neighbours, upper half first
  wire [15:0] zero2;
  wire [31:0] count2;
  wire [7:0]  zero3;
  wire [23:0] count3;
  wire [3:0]  zero4;
  wire [15:0] count4;
  wire [1:0]  zero5;
  wire [9:0]  count5;

  generate
    for (i = 0; i < 16; i = i + 1) begin : merge2
      assign zero2[i] = zero1[2*i+1] & zero1[2*i];
      assign count2[2*i+1:2*i] = zero1[2*i+1] ? {1'b1, count1[2*i]} : {1'b0, count1[2*i+1]};
    end
    for (i = 0; i < 8; i = i + 1) begin : merge3
      assign zero3[i] = zero2[2*i+1] & zero2[2*i];
      assign count3[3*i+2:3*i] = zero2[2*i+1] ? {1'b1, count2[4*i+1:4*i]} : {1'b0, count2[4*i+3:4*i+2]};
    end
    for (i = 0; i < 4; i = i + 1) begin : merge4
      assign zero4[i] = zero3[2*i+1] & zero3[2*i];
      assign count4[4*i+3:4*i] = zero3[2*i+1] ? {1'b1, count3[6*i+2:6*i]} : {1'b0, count3[6*i+5:6*i+3]};
    end
    for (i = 0; i < 2; i = i + 1) begin : merge5
      assign zero5[i] = zero4[2*i+1] & zero4[2*i];
      assign count5[5*i+4:5*i] = zero4[2*i+1] ? {1'b1, count4[8*i+3:8*i]} : {1'b0, count4[8*i+7:8*i+4]};
    end
  endgenerate

  assign count = zero5[1] ? {1'b1, count5[4:0]} : {1'b0, count5[9:5]};

endmodule
