// Execute lane

module rau_lane #(
  parameter INFLIGHT_DEPTH = 13,
  parameter LANE_QUEUE_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         op_valid,
  input  wire [175:0] op_data,
  output wire         op_credit,
  output wire         res_valid,
  output wire [95:0]  res_data,
  input  wire         res_credit
);

  localparam N = INFLIGHT_DEPTH;
  localparam INDEX_BITS = (INFLIGHT_DEPTH > 16) ? 5 : 4;

  assign scan_out = 8'd0;

  // Register the reset
  reg reset_n;
  wire reset;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  // Issue one operation per cycle
  wire         issue_enable;
  wire         issue_valid;
  wire         issue_freed;
  wire [169:0] issue_op;
  wire         issue_execute;
  wire         issue_fadd;
  wire         issue_hit;
  wire [N-1:0] issue_entry;

  wire [N-1:0]   entry_valid;
  wire [N*9-1:0] entry_word;
  wire [N-1:0]   entry_blocked;
  wire [N-1:0]   entry_release;
  wire [N-1:0]   free_entry;
  wire           free_any;

  reg          lookup_valid;
  reg  [169:0] lookup_op;
  reg          lookup_hit;
  reg  [N-1:0] lookup_entry;
  reg          lookup_execute;
  reg          lookup_fadd;
  reg  [1:0]   bank_read;
  wire         lookup_allocate;

  // The input register serves as one queue entry, because the credits never let more than
  // LANE_QUEUE_DEPTH operations into the lane. The lane slot moves down over the reserved
  // bit 166, so that it sits next to the source and travels in the tag.
  rau_lane_issue #(
    .INFLIGHT_DEPTH (N),
    .SLOTS          (LANE_QUEUE_DEPTH - 1)
  ) u_issue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_data         ({op_data[170:167], op_data[165:0]}),
    .issue_enable    (issue_enable),
    .entry_valid     (entry_valid),
    .entry_word      (entry_word),
    .entry_blocked   (entry_blocked),
    .entry_release   (entry_release),
    .free_entry      (free_entry),
    .table_room      (free_any),
    .lookup_valid    (lookup_valid & lookup_execute),
    .lookup_word     (lookup_op[136:128]),
    .lookup_entry    (lookup_entry),
    .lookup_allocate (lookup_allocate),
    .lookup_fadd     (lookup_fadd),
    .issue_valid     (issue_valid),
    .issue_freed     (issue_freed),
    .issue_op        (issue_op),
    .issue_execute   (issue_execute),
    .issue_fadd      (issue_fadd),
    .issue_hit       (issue_hit),
    .issue_entry     (issue_entry)
  );

  // Return a credit per issued operation
  reg credit_out;

  always @(posedge clk) begin
    if (reset) begin
      credit_out <= 1'b0;
    end else begin
      credit_out <= issue_freed;
    end
  end

  assign op_credit = credit_out;

  // Register the issued operation for lookup
  // The bank reads of a table miss are decided here, a cycle ahead, so that the bank ports and
  // the write-back decision start from flops.
  always @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      bank_read <= 2'b00;
    end else begin
      lookup_valid <= issue_valid;
      bank_read[0] <= issue_valid & issue_execute & !issue_hit & !issue_op[128];
      bank_read[1] <= issue_valid & issue_execute & !issue_hit & issue_op[128];
    end
    lookup_op <= issue_op;
    lookup_hit <= issue_hit;
    lookup_entry <= issue_entry;
    lookup_execute <= issue_execute;
    lookup_fadd <= issue_fadd;
  end

  // Decode the lookup operation
  wire lookup_fetch_add;
  wire lookup_swap;
  wire lookup_compare_swap;
  wire lookup_and;
  wire lookup_or;
  wire lookup_xor;
  wire lookup_minimum;
  wire lookup_maximum;
  wire lookup_signed;

  rau_lane_decode u_lookup_decode (
    .code           (lookup_op[140:137]),
    .pass           (lookup_op[141]),
    .execute        (),
    .fetch_add      (lookup_fetch_add),
    .swap           (lookup_swap),
    .compare_swap   (lookup_compare_swap),
    .bit_and        (lookup_and),
    .bit_or         (lookup_or),
    .bit_xor        (lookup_xor),
    .minimum        (lookup_minimum),
    .maximum        (lookup_maximum),
    .signed_compare (lookup_signed),
    .float_add      ()
  );

  // Encode the entry index
  reg [INDEX_BITS-1:0] lookup_index;
  integer k;

  always @* begin
    lookup_index = {INDEX_BITS{1'b0}};
    for (k = 0; k < N; k = k + 1) begin
      if (lookup_entry[k]) begin
        lookup_index = lookup_index | k[INDEX_BITS-1:0];
      end
    end
  end

  // Find a table miss
  wire lookup_miss;

  assign lookup_miss = lookup_execute & !lookup_hit;
  assign lookup_allocate = bank_read[0] | bank_read[1];

  // Hold in-flight words
  reg                   execute_valid;
  reg                   execute_write;
  reg                   execute_fadd;
  reg  [INDEX_BITS-1:0] execute_index;
  reg                   update_valid;
  reg  [INDEX_BITS-1:0] update_index;
  reg  [63:0]           update_result;
  reg  [63:0]           update_operand;
  reg                   update_take;
  wire [63:0]           update_value;
  wire                  sum_next_valid;
  wire [INDEX_BITS+2:0] sum_next_tag;
  wire                  sum_valid;
  wire [INDEX_BITS+2:0] sum_tag;
  wire [63:0]           sum_value;
  wire [63:0]           table_value;
  wire [1:0]            writeback_bank;
  wire [7:0]            writeback_address;
  wire [63:0]           writeback_data;

  rau_lane_table #(
    .DEPTH      (N),
    .INDEX_BITS (INDEX_BITS)
  ) u_table (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid & issue_execute),
    .issue_hit         (issue_hit),
    .issue_fadd        (issue_fadd),
    .issue_entry       (issue_entry),
    .entry_valid       (entry_valid),
    .entry_word        (entry_word),
    .entry_blocked     (entry_blocked),
    .entry_release     (entry_release),
    .free_entry        (free_entry),
    .free_any          (free_any),
    .read_entry        (lookup_entry),
    .fill_valid        (lookup_allocate),
    .fill_word         (lookup_op[136:128]),
    .read_value        (table_value),
    .int_valid         (update_valid),
    .int_entry         (update_index),
    .int_value         (update_value),
    .float_valid       (sum_valid),
    .float_entry       (sum_tag[INDEX_BITS-1:0]),
    .float_value       (sum_value),
    .bank_busy         (bank_read),
    .writeback_bank    (writeback_bank),
    .writeback_address (writeback_address),
    .writeback_data    (writeback_data)
  );

  // Read a missing word, else write back
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;

  rau_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_read[0] | writeback_bank[0]),
    .write      (writeback_bank[0]),
    .address    (bank_read[0] ? lookup_op[136:129] : writeback_address),
    .write_data (writeback_data),
    .read_data  (bank0_data)
  );

  rau_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_read[1] | writeback_bank[1]),
    .write      (writeback_bank[1]),
    .address    (bank_read[1] ? lookup_op[136:129] : writeback_address),
    .write_data (writeback_data),
    .read_data  (bank1_data)
  );

  // Choose the source of the old word a stage early, so that execute sees a flat select
  wire chain_int;
  wire chain_float;
  wire bypass_int;
  wire bypass_float;

  assign chain_int = execute_valid & execute_write & (execute_index == lookup_index);
  assign chain_float = sum_next_valid & (sum_next_tag[INDEX_BITS-1:0] == lookup_index);
  assign bypass_int = update_valid & (update_index == lookup_index);
  assign bypass_float = sum_valid & (sum_tag[INDEX_BITS-1:0] == lookup_index);

  // Pick the old word where lookup already knows it
  // The word (table, bypass or the pass-through operand) is registered with zeros otherwise,
  // so that it needs no select in execute.
  wire        table_hit;
  wire [63:0] table_word;

  assign table_hit = lookup_execute & lookup_hit & !chain_int & !chain_float;
  assign table_word = bypass_int ? update_value : (bypass_float ? sum_value : table_value);

  // Register decode and forward selects
  reg        forward_bank0;
  reg        forward_bank1;
  reg        forward_int;
  reg        forward_float;
  reg        execute_fetch_add;
  reg        execute_swap;
  reg        execute_compare_swap;
  reg        execute_and;
  reg        execute_or;
  reg        execute_xor;
  reg        execute_minimum;
  reg        execute_maximum;
  reg        execute_signed;
  reg [63:0] execute_known;
  reg [63:0] execute_a;
  reg [63:0] execute_replacement;
  reg [3:0]  execute_status;
  reg [27:0] execute_tag;

  always @(posedge clk) begin
    if (reset) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= lookup_valid;
    end
    execute_write <= lookup_execute & !lookup_fadd;
    execute_fadd <= lookup_fadd;
    execute_index <= lookup_index;
    forward_bank0 <= lookup_miss & !lookup_op[128];
    forward_bank1 <= lookup_miss & lookup_op[128];
    forward_int <= lookup_execute & lookup_hit & chain_int;
    forward_float <= lookup_execute & lookup_hit & chain_float;
    execute_fetch_add <= lookup_fetch_add;
    execute_swap <= lookup_swap;
    execute_compare_swap <= lookup_compare_swap;
    execute_and <= lookup_and;
    execute_or <= lookup_or;
    execute_xor <= lookup_xor;
    execute_minimum <= lookup_minimum;
    execute_maximum <= lookup_maximum;
    execute_signed <= lookup_signed;
    execute_known <= lookup_op[141] ? lookup_op[63:0] : ({64{table_hit}} & table_word);
    execute_a <= lookup_op[63:0];
    execute_replacement <= lookup_compare_swap ? lookup_op[127:64] : lookup_op[63:0];
    execute_status <= lookup_op[141] ? lookup_op[140:137] : (lookup_execute ? 4'd0 : 4'd6);
    execute_tag <= lookup_op[169:142];
  end

  // Select the old word
  // The integer forward picks between the two result registers itself, rather than wait for
  // their select to settle.
  wire        forward_result;
  wire        forward_operand;
  wire [63:0] old_value;

  assign forward_result = forward_int & !update_take;
  assign forward_operand = forward_int & update_take;
  assign old_value = ({64{forward_bank0}} & bank0_data)
                   | ({64{forward_bank1}} & bank1_data)
                   | ({64{forward_result}} & update_result)
                   | ({64{forward_operand}} & update_operand)
                   | ({64{forward_float}} & sum_value)
                   | execute_known;

  wire [63:0] new_value;
  wire        take_operand;

  rau_lane_alu u_alu (
    .old_value      (old_value),
    .operand_a      (execute_a),
    .fetch_add      (execute_fetch_add),
    .swap           (execute_swap),
    .compare_swap   (execute_compare_swap),
    .bit_and        (execute_and),
    .bit_or         (execute_or),
    .bit_xor        (execute_xor),
    .minimum        (execute_minimum),
    .maximum        (execute_maximum),
    .signed_compare (execute_signed),
    .new_value      (new_value),
    .take_operand   (take_operand)
  );

  // Register the integer result for the table and the next operation
  // Compare-and-swap, minimum and maximum pick between the kept word and the replacing operand
  // behind the register, where the forward paths and the table write have time to spare.

  always @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= execute_valid & execute_write;
    end
    update_index <= execute_index;
    update_result <= new_value;
    update_operand <= execute_replacement;
    update_take <= take_operand;
  end

  assign update_value = update_take ? update_operand : update_result;

  // Add binary64 values
  wire [2:0] append_slot;

  rau_fp64_add #(
    .TAG_BITS (INDEX_BITS + 3)
  ) u_fadd (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (execute_valid & execute_fadd),
    .in_x       (old_value),
    .in_y       (execute_a),
    .in_tag     ({append_slot, execute_index}),
    .next_valid (sum_next_valid),
    .next_tag   (sum_next_tag),
    .out_valid  (sum_valid),
    .out_tag    (sum_tag),
    .out_sum    (sum_value)
  );

  // Register the response with the old word
  reg        response_valid;
  reg        response_ready;
  reg [95:0] response_data;

  always @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= execute_valid;
    end
    response_ready <= !execute_fadd;
    response_data <= {execute_tag[27:24], execute_status, execute_tag[23:0], old_value};
  end

  rau_lane_result u_result (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_enable (issue_enable),
    .result_valid (response_valid),
    .result_ready (response_ready),
    .result_data  (response_data),
    .append_slot  (append_slot),
    .done_valid   (sum_valid),
    .done_slot    (sum_tag[INDEX_BITS+2:INDEX_BITS]),
    .res_credit   (res_credit),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

endmodule
