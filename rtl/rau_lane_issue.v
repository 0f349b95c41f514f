// Lane input queue and issue select

module rau_lane_issue #(
  parameter INFLIGHT_DEPTH = 16,
  parameter SLOTS = 7
) (
  input  wire                        clk,
  input  wire                        reset,
  input  wire                        scan_en,
  input  wire                        op_valid,
  input  wire [169:0]                op_data,
  input  wire                        issue_enable,
  input  wire [INFLIGHT_DEPTH-1:0]   entry_valid,
  input  wire [INFLIGHT_DEPTH*9-1:0] entry_word,
  input  wire [INFLIGHT_DEPTH-1:0]   entry_blocked,
  input  wire [INFLIGHT_DEPTH-1:0]   entry_release,
  input  wire [INFLIGHT_DEPTH-1:0]   free_entry,
  input  wire                        table_room,
  input  wire                        lookup_valid,
  input  wire [8:0]                  lookup_word,
  input  wire [INFLIGHT_DEPTH-1:0]   lookup_entry,
  input  wire                        lookup_allocate,
  input  wire                        lookup_fadd,
  output wire                        issue_valid,
  output wire                        issue_freed,
  output wire [169:0]                issue_op,
  output wire                        issue_execute,
  output wire                        issue_fadd,
  output wire                        issue_hit,
  output wire [INFLIGHT_DEPTH-1:0]   issue_entry
);

  localparam N = INFLIGHT_DEPTH;
  localparam W = 170;

  // Register the input, the youngest operation
  wire         input_clk;
  reg          input_valid;
  reg  [W-1:0] input_op;
  wire         input_execute;
  wire         input_fadd;

  rau_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (op_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always @(posedge input_clk) begin
    input_op <= op_data;
  end

  // Keep an inverted copy of the word for the table match
  // The copy takes the match's fanout off the word bits that feed the slots and the issue
  // select. It is stored inverted, so that synthesis keeps it apart from them.
  reg [8:0] input_word_inverted;

  always @(posedge input_clk) begin
    input_word_inverted <= ~op_data[136:128];
  end

  rau_lane_decode u_input_decode (
    .code           (input_op[140:137]),
    .pass           (input_op[141]),
    .execute        (input_execute),
    .fetch_add      (),
    .swap           (),
    .compare_swap   (),
    .bit_and        (),
    .bit_or         (),
    .bit_xor        (),
    .minimum        (),
    .maximum        (),
    .signed_compare (),
    .float_add      (input_fadd)
  );

  // Look up the input word
  // An entry allocated by the operation in lookup gets its word at the end of this cycle, so
  // the input takes that entry from the lookup word instead, as the slots do.
  wire         input_same_as_lookup;
  wire [N-1:0] fresh_entry;
  wire [N-1:0] input_match;
  wire [N-1:0] input_entry;
  wire         input_hit;
  wire         input_blocked;
  wire         input_ready;

  assign input_same_as_lookup = lookup_valid & (lookup_word == ~input_word_inverted);
  assign fresh_entry = {N{lookup_allocate}} & lookup_entry;

  genvar e;
  generate
    for (e = 0; e < N; e = e + 1) begin : match
      assign input_match[e] = entry_valid[e] & !fresh_entry[e] & (entry_word[e*9 +: 9] == ~input_word_inverted);
    end
  endgenerate

  assign input_entry = input_same_as_lookup ? lookup_entry : input_match;
  assign input_hit = input_same_as_lookup | (|input_match);
  assign input_blocked = input_same_as_lookup ? lookup_fadd : |(input_match & entry_blocked);
  assign input_ready = input_valid & issue_enable & (!input_execute | (input_hit ? !input_blocked : table_room));

  // Queue slots
  reg  [SLOTS-1:0]   slot_valid;
  wire [SLOTS-1:0]   slot_ready;
  wire [SLOTS-1:0]   slot_select;
  wire [SLOTS-1:0]   slot_load;
  wire [SLOTS*W-1:0] slot_op;
  wire [SLOTS-1:0]   slot_execute;
  wire [SLOTS-1:0]   slot_fadd;
  wire [SLOTS-1:0]   slot_hit;
  wire [SLOTS*N-1:0] slot_entry;
  wire               input_select;

  genvar i;
  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : slot
      wire             data_clk;
      reg  [W-1:0]     op;
      reg              execute;
      reg              fadd;
      reg  [N-1:0]     known_entry;
      reg  [SLOTS-1:0] older;
      wire             same_as_lookup;
      wire [N-1:0]     current_entry;
      wire             hit;
      wire             blocked;

      rau_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (slot_load[i]),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always @(posedge data_clk) begin
        op <= input_op;
        execute <= input_execute;
        fadd <= input_fadd;
      end

      // Take the entry from the operation in lookup, which may have just allocated it.
      // The stored entry catches up one cycle later.
      assign same_as_lookup = lookup_valid & execute & (op[136:128] == lookup_word);
      assign current_entry = same_as_lookup ? lookup_entry : known_entry;
      assign hit = same_as_lookup | (|known_entry);
      assign blocked = same_as_lookup ? lookup_fadd : |(known_entry & entry_blocked);

      always @(posedge clk) begin
        if (slot_load[i]) begin
          known_entry <= input_entry & ~entry_release;
          older <= slot_valid & ~slot_select;
        end else begin
          known_entry <= current_entry & ~entry_release;
          older <= older & ~slot_load;
        end
      end

      assign slot_ready[i] = slot_valid[i] & issue_enable & (!execute | (hit ? !blocked : table_room));
      assign slot_select[i] = slot_ready[i] & ~|(slot_ready & older);
      assign slot_op[i*W +: W] = op;
      assign slot_execute[i] = execute;
      assign slot_fadd[i] = fadd;
      assign slot_hit[i] = hit;
      assign slot_entry[i*N +: N] = current_entry;
    end
  endgenerate

  // Pick the oldest ready operation, the input register last. Readiness depends only on the
  // word, never on the opcode, so operations on one word always leave in arrival order.
  // Exactly one ready slot is the oldest, so any ready slot means a slot issues.
  wire slot_issue;

  assign slot_issue = |slot_ready;
  assign input_select = input_ready & !slot_issue;
  assign issue_valid = input_select | slot_issue;

  // Count a freed queue entry from the selects themselves
  // The same count from slot_issue would let synthesis merge the credit register into the
  // lookup valid, which would then drive the port's wire.
  assign issue_freed = input_select | (|slot_select);

  // Pass the input register whenever no slot issues
  // The issued fields are ignored in a cycle without issue, so the input register's readiness
  // stays off the wide select.
  wire        input_pass;
  reg [W-1:0] chosen_op;
  reg         chosen_execute;
  reg         chosen_fadd;
  reg         chosen_hit;
  reg [N-1:0] chosen_entry;
  integer k;

  assign input_pass = !slot_issue;

  always @* begin
    chosen_op = {W{input_pass}} & input_op;
    chosen_execute = input_pass & input_execute;
    chosen_fadd = input_pass & input_fadd;
    chosen_hit = input_pass & input_hit;
    chosen_entry = {N{input_pass}} & input_entry;
    for (k = 0; k < SLOTS; k = k + 1) begin
      chosen_op = chosen_op | ({W{slot_select[k]}} & slot_op[k*W +: W]);
      chosen_execute = chosen_execute | (slot_select[k] & slot_execute[k]);
      chosen_fadd = chosen_fadd | (slot_select[k] & slot_fadd[k]);
      chosen_hit = chosen_hit | (slot_select[k] & slot_hit[k]);
      chosen_entry = chosen_entry | ({N{slot_select[k]}} & slot_entry[k*N +: N]);
    end
  end

  assign issue_op = chosen_op;
  assign issue_execute = chosen_execute;
  assign issue_fadd = chosen_fadd;
  assign issue_hit = chosen_hit;
  assign issue_entry = chosen_hit ? chosen_entry : free_entry;

  // Move a waiting input operation into a free slot
  reg [SLOTS-1:0] free_slot;
  reg             seen;
  integer j;

  always @* begin
    seen = 1'b0;
    for (j = 0; j < SLOTS; j = j + 1) begin
      free_slot[j] = !slot_valid[j] & !seen;
      seen = seen | !slot_valid[j];
    end
  end

  // The slot loads whether or not the input issues, so that its registers never wait for the
  // select. It only turns valid when the input stays.
  wire input_copy;

  assign input_copy = input_valid & (|free_slot);
  assign slot_load = {SLOTS{input_copy}} & free_slot;

  // Hold the input register while every slot is taken
  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      slot_valid <= {SLOTS{1'b0}};
    end else begin
      input_valid <= op_valid | (input_valid & !input_select & !input_copy);
      slot_valid <= (slot_valid & ~slot_select) | (slot_load & {SLOTS{!input_select}});
    end
  end

endmodule
