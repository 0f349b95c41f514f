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
  output wire [DEPTH-1:0]      entry_valid,
  output wire [DEPTH*9-1:0]    entry_word,
  output wire [DEPTH-1:0]      entry_blocked,
  output wire [DEPTH-1:0]      entry_release,
  output wire [DEPTH-1:0]      free_entry,
  output wire                  free_any,
  input  wire [DEPTH-1:0]      read_entry,
  input  wire                  fill_valid,
  input  wire [8:0]            fill_word,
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
  wire [DEPTH-1:0]    even_words;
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
      assign allocate = issue_valid & !issue_hit & free_entry[e];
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

      // Take the word from the lookup register a cycle after the allocation, when it is a
      // register of its own and no longer a branch of the issue select. The issue logic does
      // not match an entry by its word in that cycle.
      always @(posedge clk) begin
        if (fill_valid & read_entry[e]) begin
          word <= fill_word;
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
      assign even_words[e] = !word[0];
      assign entry_value[e*64 +: 64] = value;
    end
  endgenerate

  // Register the lowest free entry for the next cycle
  // The entry that an allocation takes now is skipped. Entries released now count as free,
  // unless an operation on the word issues in the same cycle and keeps one valid. That is only
  // known late, so a second register holds the choice without this cycle's releases, and the
  // next cycle takes it when the first choice turns out valid.
  wire             allocating;
  wire [DEPTH-1:0] vacant;
  wire [DEPTH-1:0] vacant_or_released;
  reg  [DEPTH-1:0] free_released;
  reg  [DEPTH-1:0] free_vacant;
  reg              room_released;
  reg              room_vacant;
  wire             release_kept;

  assign allocating = issue_valid & !issue_hit;
  assign vacant = ~entry_valid;
  assign vacant_or_released = vacant | entry_release;

  always @(posedge clk) begin
    if (reset) begin
      free_released <= {{(DEPTH-1){1'b0}}, 1'b1};
      free_vacant <= {{(DEPTH-1){1'b0}}, 1'b1};
      room_released <= 1'b1;
      room_vacant <= 1'b1;
    end else if (allocating) begin
      free_released <= lowest(vacant_or_released & ~free_entry);
      free_vacant <= lowest(vacant & ~free_entry);
      room_released <= |(vacant_or_released & ~free_entry);
      room_vacant <= |(vacant & ~free_entry);
    end else begin
      free_released <= lowest(vacant_or_released);
      free_vacant <= lowest(vacant);
      room_released <= |vacant_or_released;
      room_vacant <= |vacant;
    end
  end

  assign release_kept = |(free_released & entry_valid);
  assign free_entry = release_kept ? free_vacant : free_released;
  assign free_any = release_kept ? room_vacant : room_released;

  // Choose the write-back candidate for the next cycle. An idle entry keeps its value for at
  // least three more cycles, so the write never carries a stale word. The candidate drives the
  // write-back select straight from flops, and it writes only while the lookup leaves its bank
  // free.
  wire [DEPTH-1:0] eligible;
  wire [DEPTH-1:0] first_eligible;
  reg  [DEPTH-1:0] candidate;
  reg              waiting;
  reg              odd_word;
  integer k;

  assign eligible = entry_valid & entry_dirty & entry_idle & ~writeback_entry;
  assign first_eligible = lowest(eligible);

  always @(posedge clk) begin
    if (reset) begin
      candidate <= {DEPTH{1'b0}};
      waiting <= 1'b0;
      odd_word <= 1'b0;
    end else begin
      candidate <= first_eligible;
      waiting <= |eligible;
      odd_word <= |(first_eligible & ~even_words);
    end
  end

  // Write back on a bank that the lookup does not read
  wire write0;
  wire write1;

  assign write0 = waiting & !odd_word & !bank_busy[0];
  assign write1 = waiting & odd_word & !bank_busy[1];
  assign writeback_entry = {DEPTH{write0 | write1}} & candidate;

  // Read the lookup entry and the write-back entry
  reg [63:0] read_mux;
  reg [63:0] writeback_mux;
  reg [7:0]  address_mux;

  always @* begin
    read_mux = 64'd0;
    writeback_mux = 64'd0;
    address_mux = 8'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      read_mux = read_mux | ({64{read_entry[k]}} & entry_value[k*64 +: 64]);
      writeback_mux = writeback_mux | ({64{candidate[k]}} & entry_value[k*64 +: 64]);
      address_mux = address_mux | ({8{candidate[k]}} & entry_word[k*9+1 +: 8]);
    end
  end

  assign read_value = read_mux;
  assign writeback_bank = {write1, write0};
  assign writeback_address = address_mux;
  assign writeback_data = writeback_mux;
  assign entry_release = writeback_entry & entry_idle;

endmodule
