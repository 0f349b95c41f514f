// History slot marks and expected low bytes

module rau_seq_slots (
  input  wire        clk,
  input  wire        scan_en,
  input  wire [15:0] update_high,
  input  wire [15:0] update_high_n,
  input  wire [15:0] update_low,
  input  wire [15:0] update_low_n,
  input  wire [3:0]  update_mask_n,
  input  wire        update_awaiting_n,
  input  wire [7:0]  update_base_n,
  input  wire [7:0]  update_expected_n,
  input  wire [15:0] apply_high,
  input  wire [15:0] apply_high_n,
  input  wire [15:0] apply_low,
  input  wire [15:0] apply_low_n,
  input  wire [7:0]  apply_marks_n,
  input  wire [15:0] lookup_high,
  input  wire [15:0] lookup_low,
  output reg  [7:0]  lookup_marks,
  input  wire [15:0] check_high,
  input  wire [15:0] check_low,
  output reg  [15:0] check_word
);

  // Each source keeps four slot marks (slot k at bits 2k+1:2k) and the low
  // byte of its expected number. The update port writes both, the applied
  // history write only the marks. Each port writes all marks of one source.
  // When both hit the same source, the update is taken, and the slots that
  // it leaves keep the applied marks. Each source merges the two itself, so
  // that the shared nets come straight from registers. These flops are not
  // reset, because the clearing walk writes every source before the first
  // arrival.
  //
  // The sources of one value of the upper select half form a row, which
  // stores them and reads them with the lower half. The rows stay separate
  // modules through synthesis, so that each row's read gates can be placed
  // with its flops.
  wire [15:0] row_check [0:15];
  wire [7:0]  row_lookup [0:15];

  genvar row;
  generate
    for (row = 0; row < 16; row = row + 1) begin : g_row
      rau_seq_slot_row #(
        .ROW (row)
      ) u_row (
        .clk               (clk),
        .scan_en           (scan_en),
        .update_high       (update_high[row]),
        .update_high_n     (update_high_n[row]),
        .update_low        (update_low),
        .update_low_n      (update_low_n),
        .update_mask_n     (update_mask_n),
        .update_awaiting_n (update_awaiting_n),
        .update_base_n     (update_base_n),
        .update_expected_n (update_expected_n),
        .apply_high        (apply_high[row]),
        .apply_high_n      (apply_high_n[row]),
        .apply_low         (apply_low),
        .apply_low_n       (apply_low_n),
        .apply_marks_n     (apply_marks_n),
        .lookup_high       (lookup_high[row]),
        .lookup_low        (lookup_low),
        .lookup_marks      (row_lookup[row]),
        .check_high        (check_high[row]),
        .check_low         (check_low),
        .check_word        (row_check[row])
      );
    end
  endgenerate

  // Join the rows
  integer i;

  always @(*) begin
    check_word   = 16'd0;
    lookup_marks = 8'd0;
    for (i = 0; i < 16; i = i + 1) begin
      check_word   = check_word | row_check[i];
      lookup_marks = lookup_marks | row_lookup[i];
    end
  end

endmodule
