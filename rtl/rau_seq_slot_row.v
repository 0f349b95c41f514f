// One row of history slots

(* keep_hierarchy *)
module rau_seq_slot_row #(
  parameter [3:0] ROW = 4'd0
) (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        update_high,
  input  wire        update_high_n,
  input  wire [15:0] update_low,
  input  wire [15:0] update_low_n,
  input  wire [3:0]  update_mask_n,
  input  wire        update_awaiting_n,
  input  wire [7:0]  update_base_n,
  input  wire [7:0]  update_expected_n,
  input  wire        apply_high,
  input  wire        apply_high_n,
  input  wire [15:0] apply_low,
  input  wire [15:0] apply_low_n,
  input  wire [7:0]  apply_marks_n,
  input  wire        lookup_high,
  input  wire [15:0] lookup_low,
  output wire [7:0]  lookup_marks,
  input  wire        check_high,
  input  wire [15:0] check_low,
  output wire [15:0] check_word
);

  // Hold each source under its own clock gates
  // The sources of the lower eight columns take the true row select, the
  // upper eight its inverted copy, and the lower eight rows take the true
  // column selects, the upper eight their inverted copies, so that no flop
  // drives more than eight sources.
  wire [255:0] stored;

  genvar column;
  genvar k;
  generate
    for (column = 0; column < 16; column = column + 1) begin : g_source
      localparam [3:0] COLUMN = column;
      wire       update_sel = ROW[3] ? ~update_low_n[column] : update_low[column];
      wire       apply_sel  = ROW[3] ? ~apply_low_n[column] : apply_low[column];
      wire       update_row = COLUMN[3] ? ~update_high_n : update_high;
      wire       apply_row  = COLUMN[3] ? ~apply_high_n : apply_high;
      wire       update_hit = update_row & update_sel;
      wire       apply_hit  = apply_row & apply_sel;
      wire       marks_clk;
      wire       expected_clk;
      reg  [7:0] marks_n;
      reg  [7:0] expected_n;

      rau_clock_gate u_marks_gate (
        .clk       (clk),
        .enable    (update_hit | apply_hit),
        .scan_en   (scan_en),
        .gated_clk (marks_clk)
      );

      rau_clock_gate u_expected_gate (
        .clk       (clk),
        .enable    (update_hit),
        .scan_en   (scan_en),
        .gated_clk (expected_clk)
      );

      wire [7:0] under_n = apply_hit ? apply_marks_n : update_base_n;
      wire [7:0] merged_n;

      for (k = 0; k < 4; k = k + 1) begin : g_slot
        assign merged_n[2*k+1:2*k] = ~update_mask_n[k] ? {1'b1, update_awaiting_n} : under_n[2*k+1:2*k];
      end

      always @(posedge marks_clk) begin
        marks_n <= update_hit ? merged_n : apply_marks_n;
      end

      always @(posedge expected_clk) begin
        expected_n <= update_expected_n;
      end

      assign stored[16*column+15:16*column] = ~{expected_n, marks_n};
    end
  endgenerate

  // Read the row's source for each port
  reg [15:0] check_any;
  reg [7:0]  lookup_any;
  integer    i;

  always @(*) begin
    check_any  = 16'd0;
    lookup_any = 8'd0;
    for (i = 0; i < 16; i = i + 1) begin
      check_any  = check_any | (stored[16*i +: 16] & {16{check_low[i]}});
      lookup_any = lookup_any | (stored[16*i +: 8] & {8{lookup_low[i]}});
    end
  end

  assign check_word   = check_any & {16{check_high}};
  assign lookup_marks = lookup_any & {8{lookup_high}};

endmodule
