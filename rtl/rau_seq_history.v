// Response history

module rau_seq_history (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         accept,
  input  wire         hist_valid,
  input  wire         hist_not_executed,
  input  wire [79:0]  hist_data,
  input  wire         update_valid,
  input  wire [7:0]   update_source,
  input  wire [7:0]   update_marks,
  input  wire [7:0]   update_expected,
  input  wire         update_next,
  input  wire [7:0]   update_target,
  input  wire [15:0]  check_word,
  output reg          apply_valid,
  output reg  [7:0]   apply_source,
  output reg  [7:0]   apply_marks,
  output wire         apply_update,
  output reg  [15:0]  apply_high,
  output reg  [15:0]  apply_high_n,
  output reg  [15:0]  apply_low,
  output reg  [15:0]  apply_low_n,
  output reg  [7:0]   slot_marks_n,
  input  wire         read_valid,
  input  wire [7:0]   read_source,
  input  wire [1:0]   read_bank,
  input  wire [7:0]   probe_source,
  input  wire [1:0]   probe_bank,
  output wire         probe_pending,
  output wire [255:0] read_data,
  output wire         queue_busy
);

  // Read the slot of the write
  // The marks and expected byte of the source are read in the cycle of the
  // input register and tested in the next. Writes that land on the same
  // source in between are taken over into the register.
  reg         test_valid;
  reg         test_not_executed;
  reg  [79:0] test_data;
  reg  [15:0] test_word;
  reg  [3:0]  test_bank_bit;
  reg         update_test;
  reg         apply_test;
  reg         apply_on_update;
  wire        recorded;
  wire [7:0]  test_source = test_data[71:64];

  wire [7:0] check_source = hist_data[71:64];
  wire       update_check = update_valid & (update_source == check_source);
  wire       apply_check  = apply_valid & (apply_source == check_source);

  always @(posedge clk) begin
    if (reset) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= hist_valid;
    end
    test_not_executed <= hist_not_executed;
    test_data         <= hist_data;
    test_bank_bit     <= 4'd1 << hist_data[73:72];
    update_test       <= update_next & (update_target == check_source);
    apply_test        <= recorded & (test_source == check_source);
    if (update_check) begin
      test_word <= {update_expected, update_marks};
    end else if (apply_check) begin
      test_word <= {check_word[15:8], apply_marks};
    end else begin
      test_word <= check_word;
    end
  end

  // Test the write against the slot
  // A write that lands on the same source at the next edge is taken over.
  // Whether one does is registered with the write, from the sources that
  // the update and applied write registers load. The window and the marks
  // are tested against the register and against that write side by side,
  // and the result is picked last. The bank of the write is registered
  // one-hot to pick the mark.
  wire [63:0] value         = test_data[63:0];
  wire [7:0]  write_seq     = test_data[79:72];
  wire [1:0]  test_bank     = write_seq[1:0];
  wire [7:0]  stored_behind = test_word[15:8] - write_seq;
  wire [7:0]  update_behind = update_expected - write_seq;
  wire        stored_window = (stored_behind[7:3] == 5'd0) & (stored_behind[2:0] != 3'd0) & (stored_behind[2:0] <= 3'd4);
  wire        update_window = (update_behind[7:3] == 5'd0) & (update_behind[2:0] != 3'd0) & (update_behind[2:0] <= 3'd4);
  wire [3:0]  stored_wait;
  wire [3:0]  update_wait;
  wire [3:0]  apply_wait;
  wire [3:0]  waits         = update_test ? update_wait : (apply_test ? apply_wait : stored_wait);
  wire [7:0]  marks         = update_test ? update_marks : (apply_test ? apply_marks : test_word[7:0]);
  wire        in_window     = update_test ? update_window : stored_window;
  wire        awaited       = |(waits & test_bank_bit);
  wire        executed      = ~test_not_executed;
  wire [3:0]  bank_bit      = test_bank_bit;
  wire [7:0]  next_marks;

  assign recorded = accept & test_valid & in_window & awaited;

  // Find the awaited slots and mark the slot recorded, executed or not
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_mark
      assign stored_wait[k]        = (test_word[2*k+1:2*k] == 2'b01);
      assign update_wait[k]        = (update_marks[2*k+1:2*k] == 2'b01);
      assign apply_wait[k]         = (apply_marks[2*k+1:2*k] == 2'b01);
      assign next_marks[2*k+1:2*k] = bank_bit[k] ? {1'b1, executed} : marks[2*k+1:2*k];
    end
  endgenerate

  // Register the applied write
  // The marks are written a cycle after the test, so that no slot flop
  // waits for it. The value enters the queue at once, and a replay in
  // between still sees the slot awaited and gets RETRY. The source is also
  // decoded into one-hot halves for the slot flops, the high half zero
  // unless the write is applied, and the marks are copied inverted for
  // them.
  always @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
      apply_high   <= 16'd0;
      apply_high_n <= 16'hFFFF;
    end else begin
      apply_valid <= recorded;
      apply_high   <= (16'd1 << test_source[7:4]) & {16{recorded}};
      apply_high_n <= ~((16'd1 << test_source[7:4]) & {16{recorded}});
    end
    apply_source    <= test_source;
    apply_on_update <= (test_source == update_target);
    apply_marks  <= next_marks;
    slot_marks_n <= ~next_marks;
    apply_low    <= 16'd1 << test_source[3:0];
    apply_low_n  <= ~(16'd1 << test_source[3:0]);
  end

  // Tell whether the applied write and the slot update name one source
  // Both source registers load on every edge, so their compare is
  // registered from the values that they load.
  assign apply_update = apply_valid & apply_on_update;

  // Queue the writes
  // The slot is marked recorded when the write is applied. Its value waits
  // here until its bank is free of replay reads, and a replay of a slot with
  // a queued write is answered RETRY, so no replay sees an old value.
  reg  [2:0]   count;
  reg  [4:0]   read_select;
  reg  [4:0]   write_select;
  reg  [4:0]   live;
  wire [4:0]   second_select = {read_select[3:0], read_select[4]};
  wire [369:0] entries;
  wire [4:0]   match;
  wire         enqueue = recorded & executed;
  wire         land;
  wire         land_second;

  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg  [73:0] entry_data;

      rau_clock_gate u_gate (
        .clk       (clk),
        .enable    (enqueue & write_select[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= {test_bank, test_source, value};
      end

      always @(posedge clk) begin
        if (reset) begin
          live[i] <= 1'b0;
        end else if (enqueue & write_select[i]) begin
          live[i] <= 1'b1;
        end else if ((land & read_select[i]) | (land_second & second_select[i])) begin
          live[i] <= 1'b0;
        end
      end

      assign entries[74*i+73:74*i] = entry_data;
      assign match[i] = live[i] & (entry_data[73:64] == {probe_bank, probe_source});
    end
  endgenerate

  assign probe_pending = |match;

  // Hold the arrivals while three writes wait
  // A replay reads its bank a cycle after its event, so the read already
  // registered and the event in classify can still block the oldest write
  // twice. The count rises only in a cycle that blocks the oldest write,
  // since at most one write enters a cycle, so it stops at five and the
  // entries never overflow. Landing a second write only lowers it.
  assign queue_busy = (count >= 3'd3);

  // Pick the oldest write and the one behind it
  reg [73:0] head;
  reg [73:0] second;
  integer    index;

  always @(*) begin
    head   = 74'd0;
    second = 74'd0;
    for (index = 0; index < 5; index = index + 1) begin
      head   = head | (entries[74*index +: 74] & {74{read_select[index]}});
      second = second | (entries[74*index +: 74] & {74{second_select[index]}});
    end
  end

  wire [1:0] head_bank   = head[73:72];
  wire [1:0] second_bank = second[73:72];

  // Land the oldest write unless a replay reads its bank
  // The write behind it lands in the same cycle when its bank is neither the
  // oldest write's nor the replay's. It never lands without the oldest, so
  // the writes land in order.
  assign land        = (count != 3'd0) & ~(read_valid & (read_bank == head_bank));
  assign land_second = land & (count[2] | count[1]) & (second_bank != head_bank) &
                       ~(read_valid & (read_bank == second_bank));

  always @(posedge clk) begin
    if (reset) begin
      count        <= 3'd0;
      read_select  <= 5'd1;
      write_select <= 5'd1;
    end else begin
      count <= count + {2'd0, enqueue} - {2'd0, land} - {2'd0, land_second};
      if (land_second) begin
        read_select <= {read_select[2:0], read_select[4:3]};
      end else if (land) begin
        read_select <= second_select;
      end
      if (enqueue) begin
        write_select <= {write_select[3:0], write_select[4]};
      end
    end
  end

  // Read and write the banks
  // A bank takes the oldest write when it names the bank, else the one
  // behind it.
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_bank
      wire        bank_read  = read_valid & (read_bank == i);
      wire        head_here  = (head_bank == i);
      wire        bank_write = (land & head_here) | (land_second & (second_bank == i));
      wire [71:0] write_word = head_here ? head[71:0] : second[71:0];

      rau_sram_256x64 u_bank (
        .clk        (clk),
        .enable     (bank_read | bank_write),
        .write      (bank_write),
        .address    (bank_read ? read_source : write_word[71:64]),
        .write_data (write_word[63:0]),
        .read_data  (read_data[64*i+63:64*i])
      );
    end
  endgenerate

endmodule
