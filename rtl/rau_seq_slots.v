// History slot marks and expected low bytes

module rau_seq_slots (
  input  wire        clk,
  input  wire        update_valid,
  input  wire        update_pair,
  input  wire [7:0]  update_source,
  input  wire [7:0]  update_marks,
  input  wire [7:0]  update_expected,
  input  wire        apply_valid,
  input  wire [7:0]  apply_marks,
  input  wire [7:0]  classify_source,
  output reg  [7:0]  classify_marks,
  input  wire [7:0]  check_source,
  output reg  [15:0] check_word
);

  // Each source keeps four slot marks (slot k at bits 2k+1:2k) and the low
  // byte of its expected number. Both write ports write all of one source,
  // the applied history write with the expected byte that it has just read.
  // When both hit the same source, the update already carries the applied
  // write and is taken. These flops are not reset, because the clearing walk
  // writes every source before the first arrival.
  wire [2047:0] mark;
  wire [2047:0] expected_low;

  genvar s;
  generate
    for (s = 0; s < 256; s = s + 1) begin : g_source
      localparam [7:0] SOURCE = s;
      wire       update_hit = update_valid & (update_source[7:1] == SOURCE[7:1]) & (update_pair | (update_source[0] == SOURCE[0]));
      wire       apply_hit  = apply_valid & (check_source == SOURCE) & ~update_hit;
      wire       hold       = ~update_hit & ~apply_hit;
      reg  [7:0] marks;
      reg  [7:0] expected;

      always @(posedge clk) begin
        marks    <= (update_marks & {8{update_hit}}) | (apply_marks & {8{apply_hit}}) | (marks & {8{hold}});
        expected <= (update_expected & {8{update_hit}}) | (check_word[15:8] & {8{apply_hit}}) | (expected & {8{hold}});
      end

      assign mark[8*s+7:8*s]         = marks;
      assign expected_low[8*s+7:8*s] = expected;
    end
  endgenerate

  // Read one source per port
  integer i;

  always @(*) begin
    check_word     = 16'd0;
    classify_marks = 8'd0;
    for (i = 0; i < 256; i = i + 1) begin
      check_word     = check_word | ({expected_low[8*i +: 8], mark[8*i +: 8]} & {16{check_source == i[7:0]}});
      classify_marks = classify_marks | (mark[8*i +: 8] & {8{classify_source == i[7:0]}});
    end
  end

endmodule
