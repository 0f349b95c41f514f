// Lane in-flight table

module rau_lane_table #(
  parameter DEPTH = 16,
  parameter INDEX_BITS = 4
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  issue_valid,
  input  wire                  issue_hit,
  input  wire                  issue_fadd,
  input  wire [DEPTH-1:0]      issue_entry,
  input  wire [8:0]            issue_word,
  output wire [DEPTH-1:0]      entry_valid,
  output wire [DEPTH*9-1:0]    entry_word,
  output wire [DEPTH-1:0]      entry_blocked,
  output wire [DEPTH-1:0]      entry_release,
  output wire [DEPTH-1:0]      free_entry,
  input  wire [DEPTH-1:0]      read_entry,
  output wire [63:0]           read_value,
  input  wire                  int_valid,
  input  wire [INDEX_BITS-1:0] int_entry,
  input  wire [63:0]           int_value,
  input  wire                  float_valid,
  input  wire [INDEX_BITS-1:0] float_entry,
  input  wire [63:0]           float_value,
  input  wire [1:0]            bank_busy,
  output wire [1:0]            writeback_bank,
  output wire [7:0]            writeback_address,
  output wire [63:0]           writeback_data
);

  wire [DEPTH-1:0]    entry_dirty;
  wire [DEPTH-1:0]    entry_idle;
  wire [DEPTH*64-1:0] entry_value;
  wire [DEPTH-1:0]    writeback_entry;

  // Pick the lowest set bit
  function [DEPTH-1:0] lowest;
    input [DEPTH-1:0] vector;
    integer j;
    reg seen;
    begin
      seen = 1'b0;
      for (j = 0; j < DEPTH; j = j + 1) begin
        lowest[j] = vector[j] & !seen;
        seen = seen | vector[j];
      end
    end
  endfunction

  // Table entries
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
      reg        valid;
      reg        dirty;
      reg [2:0]  timer;
      reg [8:0]  word;
      reg [63:0] value;
      wire       issued;
      wire       allocate;
      wire       int_commit;
      wire       float_commit;
      wire       value_clk;

      assign issued = issue_valid & issue_entry[e];
      assign allocate = issued & !issue_hit;
      assign int_commit = int_valid & (int_entry == e);
      assign float_commit = float_valid & (float_entry == e);

      // Count down to the cycle in which the newest value sits in the entry. An operation may
      // issue on the word at 3 or less, in time to take the value from a forward path.
      always @(posedge clk) begin
        if (reset) begin
          valid <= 1'b0;
          dirty <= 1'b0;
          timer <= 3'd0;
        end else begin
          if (allocate) begin
            valid <= 1'b1;
          end else if (entry_release[e] & !issued) begin
            valid <= 1'b0;
          end
          if (int_commit | float_commit) begin
            dirty <= 1'b1;
          end else if (writeback_entry[e]) begin
            dirty <= 1'b0;
          end
          if (issued) begin
            timer <= issue_fadd ? 3'd7 : 3'd3;
          end else if (timer != 3'd0) begin
            timer <= timer - 3'd1;
          end
        end
      end

      always @(posedge clk) begin
        if (allocate) begin
          word <= issue_word;
        end
      end

      rau_clock_gate u_value_gate (
        .clk       (clk),
        .enable    (int_commit | float_commit),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
      );

      always @(posedge value_clk) begin
        value <= float_commit ? float_value : int_value;
      end

      assign entry_valid[e] = valid;
      assign entry_dirty[e] = dirty;
      assign entry_idle[e] = timer == 3'd0;
      assign entry_blocked[e] = timer[2];
      assign entry_word[e*9 +: 9] = word;
      assign entry_value[e*64 +: 64] = value;
    end
  endgenerate

  assign free_entry = lowest(~entry_valid);

  // Read the lookup entry and the write-back entry
  reg [63:0] read_mux;
  reg [63:0] writeback_mux;
  reg [7:0]  address_mux;
  reg [DEPTH-1:0] even_words;
  integer k;

  always @* begin
    read_mux = 64'd0;
    writeback_mux = 64'd0;
    address_mux = 8'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      read_mux = read_mux | ({64{read_entry[k]}} & entry_value[k*64 +: 64]);
      writeback_mux = writeback_mux | ({64{writeback_entry[k]}} & entry_value[k*64 +: 64]);
      address_mux = address_mux | ({8{writeback_entry[k]}} & entry_word[k*9+1 +: 8]);
      even_words[k] = !entry_word[k*9];
    end
  end

  assign read_value = read_mux;

  // Choose a write-back candidate per bank for the next cycle. An idle entry keeps its value
  // for at least three more cycles, so the write never carries a stale word.
  wire [DEPTH-1:0] eligible;
  reg  [DEPTH-1:0] candidate0;
  reg  [DEPTH-1:0] candidate1;

  assign eligible = entry_valid & entry_dirty & entry_idle & ~writeback_entry;

  always @(posedge clk) begin
    if (reset) begin
      candidate0 <= {DEPTH{1'b0}};
      candidate1 <= {DEPTH{1'b0}};
    end else begin
      candidate0 <= lowest(eligible & even_words);
      candidate1 <= lowest(eligible & ~even_words);
    end
  end

  // Write back on a bank that the lookup does not read
  wire write0;
  wire write1;

  assign write0 = (|candidate0) & !bank_busy[0];
  assign write1 = (|candidate1) & !bank_busy[1] & !write0;
  assign writeback_entry = ({DEPTH{write0}} & candidate0) | ({DEPTH{write1}} & candidate1);
  assign writeback_bank = {write1, write0};
  assign writeback_address = address_mux;
  assign writeback_data = writeback_mux;
  assign entry_release = writeback_entry & entry_idle;

endmodule
