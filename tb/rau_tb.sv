// Boehmite-RAU top-level testbench

`timescale 1ns/1ps

module rau_tb;

  // Opcodes
  localparam [3:0] OP_FETCH_ADD = 4'd0;
  localparam [3:0] OP_SWAP = 4'd1;
  localparam [3:0] OP_CAS = 4'd2;
  localparam [3:0] OP_AND = 4'd3;
  localparam [3:0] OP_OR = 4'd4;
  localparam [3:0] OP_XOR = 4'd5;
  localparam [3:0] OP_SMIN = 4'd6;
  localparam [3:0] OP_SMAX = 4'd7;
  localparam [3:0] OP_UMIN = 4'd8;
  localparam [3:0] OP_UMAX = 4'd9;
  localparam [3:0] OP_FADD = 4'd10;

  // Configuration codes
  localparam [3:0] CFG_WINDOW = 4'd0;
  localparam [3:0] CFG_HISTORY = 4'd1;
  localparam [3:0] CFG_SEQUENCE = 4'd2;

  // Status codes
  localparam [3:0] ST_OK = 4'd0;
  localparam [3:0] ST_RETRY = 4'd1;
  localparam [3:0] ST_REPLAY = 4'd2;
  localparam [3:0] ST_STALE = 4'd3;
  localparam [3:0] ST_DISCARDED = 4'd4;
  localparam [3:0] ST_WINDOW_OFF = 4'd5;
  localparam [3:0] ST_UNKNOWN = 4'd6;
  localparam [3:0] ST_ACK = 4'd7;
  localparam [3:0] ST_NOT_EXECUTED = 4'd8;
  localparam [3:0] ST_NO_RESULT = 4'd9;

  // Status sets
  localparam [15:0] ONLY_OK = 16'h0001;
  localparam [15:0] ONLY_RETRY = 16'h0002;
  localparam [15:0] ONLY_REPLAY = 16'h0004;
  localparam [15:0] ONLY_STALE = 16'h0008;
  localparam [15:0] ONLY_WINDOW_OFF = 16'h0020;
  localparam [15:0] ONLY_UNKNOWN = 16'h0040;
  localparam [15:0] ONLY_NOT_EXECUTED = 16'h0100;
  localparam [15:0] ONLY_NO_RESULT = 16'h0200;

  // Entry kinds
  localparam [2:0] KIND_RELEASED = 3'd0;
  localparam [2:0] KIND_ANSWER = 3'd1;
  localparam [2:0] KIND_REPLAY = 3'd2;
  localparam [2:0] KIND_CONFIG = 3'd3;
  localparam [2:0] KIND_DISCARDED = 3'd4;

  // History slot states
  localparam [1:0] SLOT_NONE = 2'd0;
  localparam [1:0] SLOT_AWAIT = 2'd1;
  localparam [1:0] SLOT_RECORDED = 2'd2;

  // Limits from the specification
  localparam integer READY_LIMIT = 160;
  localparam integer INT_LATENCY_LIMIT = 14;
  localparam integer FP_LATENCY_LIMIT = 18;
  localparam integer FADD_INTERVAL = 5;
  localparam real RATE_LIMIT_PCT = 99.5;
  localparam [63:0] CANONICAL_NAN = 64'h7FF8000000000000;

  // Bench sizes
  localparam integer ENTRIES = 4096;
  localparam integer VECTOR_WORDS = 2048;
  localparam integer LADDER_DEPTH = 16;
  localparam integer PRESSURE_WORDS = 64;
  localparam integer WORKLOAD_WINDOWS = 8;

  // The bench cannot read the lanes' INFLIGHT_DEPTH, so this copy must follow it
  localparam integer TABLE_ENTRIES = 13;

  // A replay taken this soon after its result left may still find the slot awaiting,
  // because the history write is still on its way back to the sequencer.
  localparam integer RACE_CYCLES = 32;

  // A release's history write is the oldest queued write 18 cycles after the release is taken,
  // and a replay reads its history bank 4 cycles after it is taken, so a replay sent this many
  // beats after a release reads its bank in the first cycle in which that write may land.
  localparam integer WRITE_TO_READ = 14;

  // History write queue sources
  localparam integer QUEUE_SOURCES = 9;
  localparam [7:0] QUEUE_FIRST = 8'd224;
  localparam [7:0] QUEUE_PAIR = 8'd240;

  // Ports
  reg clk;
  reg rst_n;
  reg req_valid;
  reg [255:0] req_data;
  reg rsp_ready;
  reg scan_en;
  reg [7:0] scan_in;
  wire req_ready;
  wire rsp_valid;
  wire [127:0] rsp_data;
  wire [7:0] scan_out;

  rau dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run control
  string test_name;
  real period_ns;
  integer seed;
  reg trace;
  reg running;
  integer cycle;
  integer cycle_limit;
  reg [63:0] traffic_state;
  reg [63:0] ready_state;

  // Monitor state
  reg reset_acted;
  reg previous_rst_n;
  reg hold_pending;
  reg [127:0] hold_data;
  integer edges_high;
  reg ready_seen;
  integer ready_cycles;
  integer ready_edge;
  reg mid_rst_n;
  reg mid_req_ready;
  reg mid_valid;
  reg last_accepted;
  integer last_accept_uid;
  integer last_accept_cycle;
  integer accepted_total;
  integer departed_total;

  // Driver state
  integer sent_uid;
  integer sent_cycle;
  integer ready_mode;
  integer ready_low_pct;
  reg ready_hold_low;
  reg ready_toggle;
  reg reset_fired;
  reg expect_first_ready;
  reg [15:0] next_seq [0:255];

  // Scoreboard entries, one for every owed response
  reg entry_live [0:ENTRIES-1];
  integer entry_uid [0:ENTRIES-1];
  reg [2:0] entry_kind [0:ENTRIES-1];
  reg [7:0] entry_source [0:ENTRIES-1];
  reg [15:0] entry_seq [0:ENTRIES-1];
  reg [15:0] entry_allowed [0:ENTRIES-1];
  reg [63:0] entry_value [0:ENTRIES-1];
  reg entry_known [0:ENTRIES-1];
  integer entry_original [0:ENTRIES-1];
  reg entry_executed [0:ENTRIES-1];
  reg entry_history [0:ENTRIES-1];
  integer entry_drain [0:ENTRIES-1];
  integer entry_accept [0:ENTRIES-1];
  reg entry_departed [0:ENTRIES-1];
  integer entry_depart [0:ENTRIES-1];
  reg [3:0] entry_status_out [0:ENTRIES-1];
  reg [63:0] entry_value_out [0:ENTRIES-1];
  integer next_uid;
  integer pending [$];

  // Reference state of the block
  reg window_enable;
  reg history_enable;
  reg [15:0] expected [0:255];
  reg store_valid [0:1023];
  reg [15:0] store_seq [0:1023];
  reg [3:0] store_opcode [0:1023];
  reg [10:0] store_offset [0:1023];
  reg [63:0] store_a [0:1023];
  reg [63:0] store_b [0:1023];
  reg [1:0] slot_state [0:1023];
  integer slot_owner [0:1023];
  reg slot_executed [0:1023];
  reg [63:0] slot_value [0:1023];
  integer slot_depart [0:1023];
  reg [63:0] word_value [0:2047];
  reg word_known [0:2047];
  integer drain_epoch;
  integer drain_open;

  // FADD vectors
  reg [63:0] vectors [0:VECTOR_WORDS-1];

  // Figures
  real throughput_pct;
  integer int_latency;
  integer fp_latency;
  integer measure_count;
  integer ladder_latency;
  integer answer_latency;

  // History write queue stream
  integer queue_turn;
  integer queue_count;
  reg queue_write [0:255];
  reg [1:0] queue_bank [0:255];

  //--------------------------------------------------------------------------
  // Helpers

  function automatic [63:0] random64();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 7);
    traffic_state = traffic_state ^ (traffic_state << 17);
    return traffic_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic integer random_below(input integer limit);
    reg [63:0] value;
    value = random64();
    return integer'(value[62:32] % limit);
  endfunction

  function automatic [63:0] ready_random();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 7);
    ready_state = ready_state ^ (ready_state << 17);
    return ready_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic [63:0] random_double();
    reg [63:0] bits;
    bits = random64();
    bits[62:52] = 11'd1003 + 11'(random_below(41));
    return bits;
  endfunction

  function automatic [10:0] word_of(input integer lane, input integer index);
    return {index[8:0], lane[1:0]};
  endfunction

  function automatic [63:0] fadd64(input [63:0] old, input [63:0] a);
    real sum;
    reg [63:0] bits;
    sum = $bitstoreal(old) + $bitstoreal(a);
    bits = $realtobits(sum);
    if (bits[62:52] == 11'h7FF && bits[51:0] != 52'd0) begin
      bits = CANONICAL_NAN;
    end
    return bits;
  endfunction

  function automatic [63:0] execute(input [3:0] opcode, input [63:0] old, input [63:0] a,
                                    input [63:0] b);
    case (opcode)
      OP_FETCH_ADD: return old + a;
      OP_SWAP: return a;
      OP_CAS: return (old == a) ? b : old;
      OP_AND: return old & a;
      OP_OR: return old | a;
      OP_XOR: return old ^ a;
      OP_SMIN: return ($signed(old) <= $signed(a)) ? old : a;
      OP_SMAX: return ($signed(old) >= $signed(a)) ? old : a;
      OP_UMIN: return (old <= a) ? old : a;
      OP_UMAX: return (old >= a) ? old : a;
      OP_FADD: return fadd64(old, a);
      default: return old;
    endcase
  endfunction

  function automatic string status_name(input [3:0] status);
    case (status)
      ST_OK: return "OK";
      ST_RETRY: return "RETRY";
      ST_REPLAY: return "REPLAY";
      ST_STALE: return "STALE";
      ST_DISCARDED: return "DISCARDED";
      ST_WINDOW_OFF: return "WINDOW_OFF";
      ST_UNKNOWN: return "UNKNOWN_OPCODE";
      ST_ACK: return "CONFIG_ACK";
      ST_NOT_EXECUTED: return "REPLAY_NOT_EXECUTED";
      ST_NO_RESULT: return "NO_RESULT";
      default: return $sformatf("code%0d", status);
    endcase
  endfunction

  function automatic string status_set(input [15:0] allowed);
    string text;
    text = "";
    for (integer status = 0; status < 16; status = status + 1) begin
      if (allowed[status]) begin
        text = {text, (text == "") ? "" : "|", status_name(4'(status))};
      end
    end
    return text;
  endfunction

  function automatic string kind_name(input [2:0] kind);
    case (kind)
      KIND_RELEASED: return "released";
      KIND_ANSWER: return "answer";
      KIND_REPLAY: return "replay";
      KIND_CONFIG: return "config";
      default: return "discarded";
    endcase
  endfunction

  task automatic fail(input string message);
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  task automatic phase(input string name);
    $display("[%0d] %s: %s", cycle, test_name, name);
  endtask

  //--------------------------------------------------------------------------
  // Scoreboard

  task automatic scoreboard_reset();
    window_enable = 1'b0;
    history_enable = 1'b0;
    for (integer i = 0; i < 256; i = i + 1) begin
      expected[i] = 16'd0;
    end
    for (integer i = 0; i < 1024; i = i + 1) begin
      store_valid[i] = 1'b0;
      slot_state[i] = SLOT_NONE;
      slot_owner[i] = -1;
    end
    for (integer i = 0; i < 2048; i = i + 1) begin
      word_known[i] = 1'b0;
    end
    for (integer i = 0; i < ENTRIES; i = i + 1) begin
      entry_live[i] = 1'b0;
    end
    pending.delete();
    drain_open = 0;
    drain_epoch = drain_epoch + 1;
  endtask

  task automatic allocate(input [7:0] source, input [15:0] seq, input [2:0] kind,
                          output integer uid);
    integer k;
    uid = next_uid;
    next_uid = next_uid + 1;
    k = uid % ENTRIES;
    if (entry_live[k]) begin
      fail("bench scoreboard is full");
    end
    entry_live[k] = 1'b1;
    entry_uid[k] = uid;
    entry_kind[k] = kind;
    entry_source[k] = source;
    entry_seq[k] = seq;
    entry_allowed[k] = 16'd0;
    entry_value[k] = 64'd0;
    entry_known[k] = 1'b1;
    entry_original[k] = -1;
    entry_executed[k] = 1'b0;
    entry_history[k] = 1'b0;
    entry_drain[k] = 0;
    entry_accept[k] = cycle;
    entry_departed[k] = 1'b0;
    entry_depart[k] = 0;
    entry_status_out[k] = 4'd0;
    entry_value_out[k] = 64'd0;
    pending.push_back(uid);
  endtask

  task automatic answer(input [7:0] source, input [15:0] seq, input [3:0] status,
                        input [2:0] kind, output integer uid);
    allocate(source, seq, kind, uid);
    entry_allowed[uid % ENTRIES][status] = 1'b1;
  endtask

  task automatic release_request(input [7:0] source, input [15:0] seq, input [3:0] opcode,
                                 input [10:0] offset, input [63:0] a, input [63:0] b,
                                 output integer uid);
    integer k;
    integer slot;
    allocate(source, seq, KIND_RELEASED, uid);
    k = uid % ENTRIES;
    if (!window_enable) begin
      entry_allowed[k][ST_WINDOW_OFF] = 1'b1;
      // Both statuses describe this request; the specification ranks neither.
      if (opcode > OP_FADD) begin
        entry_allowed[k][ST_UNKNOWN] = 1'b1;
      end
    end else if (opcode > OP_FADD) begin
      entry_allowed[k][ST_UNKNOWN] = 1'b1;
    end else begin
      entry_allowed[k][ST_OK] = 1'b1;
      entry_executed[k] = 1'b1;
      entry_value[k] = word_value[offset];
      entry_known[k] = word_known[offset];
      if (opcode == OP_SWAP) begin
        word_value[offset] = a;
        word_known[offset] = 1'b1;
      end else begin
        word_value[offset] = execute(opcode, word_value[offset], a, b);
      end
    end
    slot = {source, seq[1:0]};
    entry_history[k] = history_enable;
    if (history_enable) begin
      slot_state[slot] = SLOT_AWAIT;
      slot_owner[slot] = uid;
    end else begin
      slot_state[slot] = SLOT_NONE;
      slot_owner[slot] = -1;
    end
  endtask

  task automatic replay_request(input [7:0] source, input [15:0] seq, output integer uid);
    integer k;
    integer slot;
    integer owner;
    allocate(source, seq, KIND_REPLAY, uid);
    k = uid % ENTRIES;
    slot = {source, seq[1:0]};
    case (slot_state[slot])
      SLOT_AWAIT: begin
        owner = slot_owner[slot] % ENTRIES;
        if (entry_uid[owner] != slot_owner[slot] || entry_seq[owner] != seq) begin
          fail("bench history slot lost its owner");
        end
        entry_allowed[k][ST_RETRY] = 1'b1;
        entry_allowed[k][entry_executed[owner] ? ST_REPLAY : ST_NOT_EXECUTED] = 1'b1;
        entry_original[k] = slot_owner[slot];
      end
      SLOT_RECORDED: begin
        entry_allowed[k][slot_executed[slot] ? ST_REPLAY : ST_NOT_EXECUTED] = 1'b1;
        entry_value[k] = slot_executed[slot] ? slot_value[slot] : 64'd0;
        if (cycle < slot_depart[slot] + RACE_CYCLES) begin
          entry_allowed[k][ST_RETRY] = 1'b1;
        end
      end
      default: begin
        entry_allowed[k][ST_NO_RESULT] = 1'b1;
      end
    endcase
  endtask

  task automatic configure(input [7:0] source, input [15:0] seq, input [3:0] code,
                           input [63:0] a, output integer uid);
    integer k;
    integer slot;
    integer discarded;
    allocate(source, seq, KIND_CONFIG, uid);
    k = uid % ENTRIES;
    if (code > CFG_SEQUENCE) begin
      entry_allowed[k][ST_UNKNOWN] = 1'b1;
      return;
    end
    entry_allowed[k][ST_ACK] = 1'b1;

    // Open a drain over every released request still owed
    drain_epoch = drain_epoch + 1;
    drain_open = 0;
    foreach (pending[i]) begin
      if (entry_kind[pending[i] % ENTRIES] == KIND_RELEASED) begin
        entry_drain[pending[i] % ENTRIES] = drain_epoch;
        drain_open = drain_open + 1;
      end
    end
    entry_drain[k] = drain_epoch;

    // Apply the change
    case (code)
      CFG_WINDOW: window_enable = a[0];
      CFG_HISTORY: history_enable = a[0];
      default: begin
        for (integer low = 0; low < 4; low = low + 1) begin
          slot = {source, 2'(low)};
          if (store_valid[slot]) begin
            answer(source, store_seq[slot], ST_DISCARDED, KIND_DISCARDED, discarded);
            entry_drain[discarded % ENTRIES] = drain_epoch;
            store_valid[slot] = 1'b0;
          end
          slot_state[slot] = SLOT_NONE;
          slot_owner[slot] = -1;
        end
        expected[source] = a[15:0];
      end
    endcase
  endtask

  task automatic accept_beat(input [255:0] beat, output integer uid);
    reg [63:0] a;
    reg [63:0] b;
    reg [10:0] offset;
    reg [3:0] opcode;
    reg [15:0] seq;
    reg [7:0] source;
    reg [15:0] distance;
    reg [15:0] following;
    integer slot;
    integer released;
    a = beat[63:0];
    b = beat[127:64];
    offset = beat[138:128];
    opcode = beat[142:139];
    seq = beat[158:143];
    source = beat[166:159];
    uid = -1;
    if (beat[167]) begin
      configure(source, seq, opcode, a, uid);
      return;
    end
    distance = seq - expected[source];
    slot = {source, seq[1:0]};
    if (distance == 16'd0) begin
      release_request(source, seq, opcode, offset, a, b, uid);
      following = seq + 16'd1;
      while (store_valid[{source, following[1:0]}]) begin
        slot = {source, following[1:0]};
        if (store_seq[slot] != following) begin
          fail("bench reorder store out of step");
        end
        store_valid[slot] = 1'b0;
        release_request(source, following, store_opcode[slot], store_offset[slot], store_a[slot],
                        store_b[slot], released);
        following = following + 16'd1;
      end
      expected[source] = following;
    end else if (distance <= 16'd4) begin
      if (store_valid[slot]) begin
        answer(source, seq, ST_RETRY, KIND_ANSWER, uid);
      end else begin
        store_valid[slot] = 1'b1;
        store_seq[slot] = seq;
        store_opcode[slot] = opcode;
        store_offset[slot] = offset;
        store_a[slot] = a;
        store_b[slot] = b;
      end
    end else if (distance <= 16'd32767) begin
      answer(source, seq, ST_RETRY, KIND_ANSWER, uid);
    end else if (distance >= 16'd65532) begin
      replay_request(source, seq, uid);
    end else begin
      answer(source, seq, ST_STALE, KIND_ANSWER, uid);
    end
  endtask

  function automatic bit admits(input integer k, input [3:0] status, input [63:0] value);
    integer original;
    if (!entry_allowed[k][status]) begin
      return 1'b0;
    end
    case (status)
      ST_OK: return !entry_known[k] || value == entry_value[k];
      ST_REPLAY, ST_NOT_EXECUTED: begin
        if (entry_original[k] < 0) begin
          return value == entry_value[k];
        end

        // The result is recorded only when the original leaves the east port
        original = entry_original[k] % ENTRIES;
        if (entry_uid[original] != entry_original[k] || !entry_departed[original]) begin
          return 1'b0;
        end
        if (entry_depart[original] >= cycle) begin
          return 1'b0;
        end
        return value == (entry_executed[original] ? entry_value_out[original] : 64'd0);
      end
      default: return value == 64'd0;
    endcase
  endfunction

  task automatic show_owed(input [7:0] source, input [15:0] seq);
    integer k;
    integer shown;
    shown = 0;
    foreach (pending[i]) begin
      k = pending[i] % ENTRIES;
      if (entry_source[k] == source && entry_seq[k] == seq) begin
        shown = shown + 1;
        $display("  owed: %s src=%0d seq=%0d accepted at %0d, %s, value %s",
                 kind_name(entry_kind[k]), source, seq, entry_accept[k],
                 status_set(entry_allowed[k]),
                 entry_original[k] >= 0 ? "of the original" :
                   (entry_known[k] ? $sformatf("%016h", entry_value[k]) : "unknown"));
      end
    end
    if (shown == 0) begin
      $display("  nothing is owed to src=%0d seq=%0d", source, seq);
    end
  endtask

  task automatic depart_beat(input [127:0] beat);
    reg [63:0] value;
    reg [15:0] seq;
    reg [7:0] source;
    reg [3:0] status;
    integer best;
    integer best_count;
    integer count;
    integer uid;
    integer k;
    integer slot;
    reg [15:0] behind;
    value = beat[63:0];
    seq = beat[79:64];
    source = beat[87:80];
    status = beat[91:88];

    // Match the most constrained owed response of this source and seq
    best = -1;
    best_count = 99;
    foreach (pending[i]) begin
      k = pending[i] % ENTRIES;
      if (entry_source[k] == source && entry_seq[k] == seq && admits(k, status, value)) begin
        count = $countones(entry_allowed[k]);
        if (count < best_count) begin
          best = i;
          best_count = count;
        end
      end
    end
    if (best < 0) begin
      $display("ERROR %s cycle %0d: response src=%0d seq=%0d %s value %016h matches nothing owed",
               test_name, cycle, source, seq, status_name(status), value);
      show_owed(source, seq);
      fail("unexpected response");
    end
    uid = pending[best];
    pending.delete(best);
    k = uid % ENTRIES;

    // Configuration answers leave only after the drain
    if ((entry_kind[k] == KIND_CONFIG || entry_kind[k] == KIND_DISCARDED) &&
        entry_drain[k] == drain_epoch && drain_open > 0) begin
      fail($sformatf("%s src=%0d seq=%0d left while %0d released requests were still owed",
                     status_name(status), source, seq, drain_open));
    end
    if (entry_kind[k] == KIND_RELEASED && entry_drain[k] == drain_epoch && drain_open > 0) begin
      drain_open = drain_open - 1;
    end

    entry_live[k] = 1'b0;
    entry_departed[k] = 1'b1;
    entry_depart[k] = cycle;
    entry_status_out[k] = status;
    entry_value_out[k] = value;

    // History write, applied only while seq is one of the last four released
    if (entry_kind[k] == KIND_RELEASED && entry_history[k]) begin
      slot = {source, seq[1:0]};
      behind = expected[source] - seq;
      if (behind >= 16'd1 && behind <= 16'd4 && slot_state[slot] == SLOT_AWAIT &&
          slot_owner[slot] == uid) begin
        slot_state[slot] = SLOT_RECORDED;
        slot_executed[slot] = entry_executed[k];
        slot_value[slot] = value;
        slot_depart[slot] = cycle;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Monitor

  always @(posedge clk) begin
    reg sampled_rst_n;
    reg sampled_req_valid;
    reg sampled_req_ready;
    reg [255:0] sampled_req_data;
    reg sampled_rsp_valid;
    reg sampled_rsp_ready;
    reg [127:0] sampled_rsp_data;
    integer uid;
    sampled_rst_n = rst_n;
    sampled_req_valid = req_valid;
    sampled_req_ready = req_ready;
    sampled_req_data = req_data;
    sampled_rsp_valid = rsp_valid;
    sampled_rsp_ready = rsp_ready;
    sampled_rsp_data = rsp_data;
    cycle = cycle + 1;
    last_accepted = 1'b0;
    if (cycle > cycle_limit) begin
      show_pending();
      fail($sformatf("watchdog: run not finished, req_valid %0d req_ready %0d rsp_valid %0d rsp_ready %0d",
                     req_valid, req_ready, rsp_valid, rsp_ready));
    end

    if (!sampled_rst_n) begin
      // Reset acts on this edge
      if (sampled_req_ready) begin
        fail("req_ready is high while rst_n is low");
      end
      if (reset_acted && !previous_rst_n && sampled_rsp_valid) begin
        fail("rsp_valid is high during reset");
      end
      // A response shown before the first low edge may still be taken on it
      if (sampled_rsp_valid && sampled_rsp_ready) begin
        if (reset_acted && previous_rst_n) begin
          if (trace) begin
            $display("TRACE D %0d %032h", cycle, sampled_rsp_data);
          end
          depart_beat(sampled_rsp_data);
          departed_total = departed_total + 1;
        end else begin
          fail("bench drove rsp_ready during reset");
        end
      end
      if (trace) begin
        $display("TRACE R %0d", cycle);
      end
      scoreboard_reset();
      reset_acted = 1'b1;
      edges_high = 0;
      ready_seen = 1'b0;
    end else if (reset_acted) begin
      // Output rules
      if (hold_pending && (!sampled_rsp_valid || sampled_rsp_data != hold_data)) begin
        fail($sformatf("response %032h changed while rsp_ready was 0 (now valid=%0d data %032h)",
                       hold_data, sampled_rsp_valid, sampled_rsp_data));
      end
      if (sampled_rsp_data[127:92] != 36'd0) begin
        fail($sformatf("rsp_data[127:92] is not zero: %032h", sampled_rsp_data));
      end

      // Clearing walk after reset
      edges_high = edges_high + 1;
      if (!ready_seen) begin
        if (sampled_req_ready) begin
          ready_seen = 1'b1;
          ready_cycles = edges_high - 2;
          ready_edge = cycle;
        end else if (edges_high > READY_LIMIT + 2) begin
          fail($sformatf("req_ready still low %0d cycles after reset", READY_LIMIT));
        end
      end

      // Nothing is taken while released requests drain for a configuration change
      if (sampled_req_valid && sampled_req_ready && drain_open > 0) begin
        fail($sformatf("beat taken while %0d released requests before a configuration change were still owed",
                       drain_open));
      end

      if (sampled_rsp_valid && sampled_rsp_ready) begin
        if (trace) begin
          $display("TRACE D %0d %032h", cycle, sampled_rsp_data);
        end
        depart_beat(sampled_rsp_data);
        departed_total = departed_total + 1;
      end
      if (sampled_req_valid && sampled_req_ready) begin
        if (trace) begin
          $display("TRACE A %0d %064h", cycle, sampled_req_data);
        end
        accept_beat(sampled_req_data, uid);
        last_accepted = 1'b1;
        last_accept_uid = uid;
        last_accept_cycle = cycle;
        accepted_total = accepted_total + 1;
      end
    end
    hold_pending = sampled_rst_n && reset_acted && sampled_rsp_valid && !sampled_rsp_ready;
    hold_data = sampled_rsp_data;
    previous_rst_n = sampled_rst_n;
  end

  // req_ready is a register ANDed with rst_n, so no other input may move it
  always @(posedge clk) begin
    #(period_ns / 4.0);
    mid_rst_n = rst_n;
    mid_req_ready = req_ready;
    mid_valid = reset_acted;
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (mid_valid && reset_acted && rst_n == mid_rst_n && req_ready != mid_req_ready) begin
      fail("req_ready changed between clock edges with rst_n steady");
    end
    if (!rst_n && req_ready) begin
      fail("req_ready is high while rst_n is low");
    end
  end

  //--------------------------------------------------------------------------
  // East back-pressure and idle scan inputs

  always @(negedge clk) begin
    reg [63:0] draw;
    draw = ready_random();
    scan_in = draw[47:40];
    if (ready_hold_low || !rst_n) begin
      rsp_ready = 1'b0;
    end else begin
      case (ready_mode)
        1: rsp_ready = integer'(draw[31:0] % 100) >= ready_low_pct;
        2: rsp_ready = 1'b0;
        3: begin
          ready_toggle = !ready_toggle;
          rsp_ready = ready_toggle;
        end
        default: rsp_ready = 1'b1;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Driver

  function automatic [255:0] request_beat(input [7:0] source, input [15:0] seq,
                                          input [3:0] opcode, input [10:0] offset,
                                          input [63:0] a, input [63:0] b);
    reg [63:0] high;
    reg [63:0] low;
    high = random64();
    low = random64();
    return {high[23:0], low, 1'b0, source, seq, opcode, offset, b, a};
  endfunction

  function automatic [255:0] config_beat(input [7:0] source, input [15:0] seq,
                                         input [3:0] code, input [63:0] a);
    reg [255:0] beat;
    beat = request_beat(source, seq, code, 11'(random64()), a, random64());
    beat[167] = 1'b1;
    return beat;
  endfunction

  // Offer one beat from this falling edge until it is taken
  task automatic send(input [255:0] beat);
    req_valid = 1'b1;
    req_data = beat;
    forever begin
      @(negedge clk);
      if (last_accepted) begin
        break;
      end
    end
    sent_uid = last_accept_uid;
    sent_cycle = last_accept_cycle;
    req_valid = 1'b0;
    req_data = {random64(), random64(), random64(), random64()};
    if (expect_first_ready) begin
      expect_first_ready = 1'b0;
      require_first_ready("first beat after reset");
    end
  endtask

  task automatic idle(input integer cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic op_at(input [7:0] source, input [15:0] seq, input [3:0] opcode,
                       input [10:0] offset, input [63:0] a, input [63:0] b);
    send(request_beat(source, seq, opcode, offset, a, b));
  endtask

  task automatic op(input [7:0] source, input [3:0] opcode, input [10:0] offset,
                    input [63:0] a, input [63:0] b);
    op_at(source, next_seq[source], opcode, offset, a, b);
    next_seq[source] = next_seq[source] + 16'd1;
  endtask

  task automatic probe(input [7:0] source, input [15:0] seq);
    op_at(source, seq, 4'(random_below(16)), 11'(random64()), random64(), random64());
  endtask

  task automatic config_packet(input [3:0] code, input [63:0] a);
    send(config_beat(8'(random64()), 16'(random64()), code, a));
  endtask

  task automatic sequence_reset(input [7:0] source, input [15:0] value);
    reg [63:0] a;
    a = random64();
    a[15:0] = value;
    send(config_beat(source, 16'(random64()), CFG_SEQUENCE, a));
    next_seq[source] = value;
  endtask

  task automatic enable_all();
    reg [63:0] a;
    a = random64();
    a[0] = 1'b1;
    config_packet(CFG_WINDOW, a);
    a = random64();
    a[0] = 1'b1;
    config_packet(CFG_HISTORY, a);
  endtask

  task automatic set_window(input bit enable);
    reg [63:0] a;
    a = random64();
    a[0] = enable;
    config_packet(CFG_WINDOW, a);
  endtask

  task automatic set_history(input bit enable);
    reg [63:0] a;
    a = random64();
    a[0] = enable;
    config_packet(CFG_HISTORY, a);
  endtask

  task automatic show_pending();
    integer k;
    foreach (pending[i]) begin
      if (i < 8) begin
        k = pending[i] % ENTRIES;
        $display("  still owed: %s src=%0d seq=%0d accepted at %0d, %s", kind_name(entry_kind[k]),
                 entry_source[k], entry_seq[k], entry_accept[k], status_set(entry_allowed[k]));
      end
    end
  endtask

  // Wait until every owed response has left, then a margin
  task automatic wait_quiet(input integer margin);
    integer waited;
    waited = 0;
    while (pending.size() != 0) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 3000) begin
        show_pending();
        fail($sformatf("%0d responses never came", pending.size()));
      end
    end
    idle(margin);
  endtask

  task automatic init_words(input integer first, input integer count, input integer stride);
    for (integer i = 0; i < count; i = i + 1) begin
      op(8'd255, OP_SWAP, 11'(first + i * stride), random_double(), random64());
    end
  endtask

  task automatic require_outcome(input integer uid, input [15:0] allowed, input string what);
    if (uid < 0) begin
      fail($sformatf("bench scenario: %s was not answered on arrival", what));
    end
    if (entry_allowed[uid % ENTRIES] != allowed) begin
      fail($sformatf("bench scenario: %s owes %s, not %s", what,
                     status_set(entry_allowed[uid % ENTRIES]), status_set(allowed)));
    end
  endtask

  function automatic integer latency_of(input integer uid);
    return entry_depart[uid % ENTRIES] - entry_accept[uid % ENTRIES];
  endfunction

  function automatic real rate_pct(input integer beats, input integer cycles);
    return 100.0 * real'(beats) / real'(cycles);
  endfunction

  task automatic require_rate(input string name, input real pct);
    $display("FIGURE %s %0.2f", name, pct);
    if (pct < RATE_LIMIT_PCT) begin
      fail($sformatf("%s %0.2f is below %0.1f", name, pct, RATE_LIMIT_PCT));
    end
  endtask

  // Random request on one of the given words
  task automatic random_op(input [7:0] source, input integer first, input integer count,
                           input integer stride);
    reg [10:0] offset;
    reg [3:0] opcode;
    reg [63:0] a;
    integer draw;
    offset = 11'(first + random_below(count) * stride);
    draw = random_below(100);
    if (draw < 2) begin
      opcode = 4'(11 + random_below(5));
    end else if (draw < 16) begin
      opcode = OP_FADD;
    end else begin
      opcode = 4'(random_below(10));
    end
    a = (opcode == OP_FADD) ? random_double() : random64();
    if (opcode == OP_CAS && word_known[offset] && random_below(2) == 0) begin
      a = word_value[offset];
    end
    op(source, opcode, offset, a, random_double());
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // One beat of the workload mix
  task automatic workload_beat();
    reg [7:0] source;
    integer draw;
    source = 8'(random_below(256));
    draw = random_below(100);
    if (draw < 3) begin
      probe(source, next_seq[source] - 16'd1 - 16'(random_below(4)));
    end else if (draw < 4) begin
      probe(source, next_seq[source] + 16'd5 + 16'(random_below(1000)));
    end else if (draw < 5) begin
      probe(source, next_seq[source] - 16'd5 - 16'(random_below(1000)));
    end else begin
      random_op(source, 5, 128, 37);
    end
  endtask

  // Sustained in-order traffic over every lane, measured in several windows. Each window takes
  // its traffic from its own stream and has the same shape: 300 beats against 2% east
  // back-pressure, 100 beats with the east port free, then 2000 measured beats.
  task automatic run_workload();
    integer start_cycle;
    real window_pct;
    integer lowest_window;
    enable_all();
    init_words(5, 128, 37);
    ready_low_pct = 2;
    throughput_pct = 100.0;
    lowest_window = 0;
    for (integer window = 0; window < WORKLOAD_WINDOWS; window = window + 1) begin
      // Drain, then seed the window's own stream
      // The east port returns at most the offered rate, so the backlog of a
      // run-in against back-pressure never drains under traffic. Each window
      // therefore starts from an empty block, as the first one does.
      if (window > 0) begin
        wait_quiet(2);
        traffic_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9) ^
                        (64'(window) * 64'hD6E8_FEB8_6659_FD93);
        void'(random64());
      end

      // Run in, then measure
      ready_mode = 1;
      for (integer beats = 0; beats <= 2400; beats = beats + 1) begin
        if (beats == 300) begin
          ready_mode = 0;
        end
        workload_beat();
        if (beats == 400) begin
          start_cycle = sent_cycle;
        end
      end
      window_pct = rate_pct(2000, sent_cycle - start_cycle);
      note($sformatf("workload window %0d of %0d: 2000 beats in %0d cycles, throughput %0.2f%%",
                     window + 1, WORKLOAD_WINDOWS, sent_cycle - start_cycle, window_pct));
      if (window_pct < throughput_pct) begin
        throughput_pct = window_pct;
        lowest_window = window;
      end
    end

    // Finish against back-pressure
    ready_mode = 1;
    repeat (199) workload_beat();
    wait_quiet(10);
    note($sformatf("workload lowest: window %0d, throughput %0.2f%%", lowest_window + 1,
                   throughput_pct));
    require_rate("throughput_pct", throughput_pct);
  endtask

  // Uncontended latency on every lane and bank. The margin before each request steps through
  // eight values, so that requests on one word arrive at every phase after its last operation.
  task automatic measure(input [7:0] source, input [3:0] opcode, input [10:0] offset,
                         input [63:0] a);
    integer latency;
    wait_quiet(6 + measure_count % 8);
    measure_count = measure_count + 1;
    op(source, opcode, offset, a, random64());
    wait_quiet(0);
    latency = latency_of(sent_uid);
    if (opcode == OP_FADD) begin
      fp_latency = (latency > fp_latency) ? latency : fp_latency;
    end else begin
      int_latency = (latency > int_latency) ? latency : int_latency;
    end
  endtask

  function automatic [10:0] ladder_word(input integer lane, input integer depth);
    return word_of(lane, 64 + 2 * depth + 256 * (depth % 2));
  endfunction

  // Sums on fresh bank 0 words hold the first entries, because their reads keep that bank from
  // writing back. The chain on one more word then takes the next entry.
  task automatic entry_ladder(input integer lane);
    reg [10:0] chain_word;
    integer first_uid;
    integer last_uid;
    integer latency;
    for (integer depth = 0; depth < LADDER_DEPTH; depth = depth + 1) begin
      chain_word = ladder_word(lane, depth);
      wait_quiet(12);
      first_uid = next_uid;
      for (integer j = 0; j < depth; j = j + 1) begin
        op(8'(24 + lane), OP_FADD, word_of(lane, 2 * j), random_double(), 64'd0);
      end
      op(8'(28 + lane), OP_FADD, chain_word, random_double(), 64'd0);
      last_uid = sent_uid;
      for (integer i = 0; i < 2; i = i + 1) begin
        op(8'(28 + lane), OP_FADD, chain_word, random_double(), 64'd0);
      end
      op(8'(28 + lane), OP_FETCH_ADD, chain_word, 64'd1, 64'd0);
      op(8'(28 + lane), OP_SWAP, chain_word, random_double(), 64'd0);
      measure(8'(28 + lane), OP_OR, chain_word, 64'd0);
      measure(8'(28 + lane), OP_AND, chain_word, 64'hFFFF_FFFF_FFFF_FFFF);

      // Sums that each find a free entry wait for nothing
      if (depth < TABLE_ENTRIES) begin
        for (integer uid = first_uid; uid <= last_uid; uid = uid + 1) begin
          latency = latency_of(uid);
          ladder_latency = (latency > ladder_latency) ? latency : ladder_latency;
          if (latency > FP_LATENCY_LIMIT) begin
            fail($sformatf("sum %0d of %0d on fresh words of lane %0d took %0d cycles", uid - first_uid + 1,
                           depth + 1, lane, latency));
          end
        end
      end
    end
  endtask

  // Every lane but one holds a chain of sums on one word, fed as fast as it drains, so that its
  // input queue stays full. Answers then leave through the free lane as fast as any other
  // uncontended request, except that the east merge may first take a response of each busy lane.
  task automatic busy_lanes(input integer free_lane);
    integer busy [0:2];
    integer answers [$];
    integer latency;
    for (integer lane = 0, j = 0; lane < 4; lane = lane + 1) begin
      if (lane != free_lane) begin
        busy[j] = lane;
        j = j + 1;
      end
    end
    wait_quiet(8);
    for (integer i = 0; i < 24; i = i + 1) begin
      op(8'(60 + busy[i % 3]), OP_FADD, word_of(busy[i % 3], 40), random_double(), 64'd0);
    end
    for (integer round = 0; round < 12; round = round + 1) begin
      for (integer i = 0; i < 3; i = i + 1) begin
        op(8'(60 + busy[i]), OP_FADD, word_of(busy[i], 40), random_double(), 64'd0);
      end
      op_at(8'd70, next_seq[70] - 16'd1000 - 16'(round), OP_FETCH_ADD, word_of(random_below(4), 41),
            random64(), random64());
      answers.push_back(sent_uid);
      idle(1);
    end
    wait_quiet(4);
    foreach (answers[i]) begin
      latency = latency_of(answers[i]);
      answer_latency = (latency > answer_latency) ? latency : answer_latency;
      if (latency > INT_LATENCY_LIMIT + 3) begin
        fail($sformatf("answer %0d took %0d cycles while every lane but %0d held a sum chain", i, latency,
                       free_lane));
      end
    end
  endtask

  task automatic run_latency();
    reg [10:0] offset;
    enable_all();
    init_words(0, 16, 1);
    int_latency = 0;
    fp_latency = 0;
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      for (integer bank = 0; bank < 2; bank = bank + 1) begin
        offset = word_of(lane, bank);
        measure(8'(lane), OP_FETCH_ADD, offset, random64());
        measure(8'(lane), OP_CAS, offset, word_value[offset]);
        measure(8'(lane), OP_SMAX, offset, random64());
        measure(8'(lane), OP_FADD, word_of(lane, 2 + bank), random_double());
        measure(8'(lane), OP_FADD, word_of(lane, 2 + bank), random_double());
      end
    end
    for (integer opcode = 0; opcode < 10; opcode = opcode + 1) begin
      measure(8'd9, 4'(opcode), word_of(opcode % 4, 1), random64());
    end
    wait_quiet(4);

    phase("sum chains on every in-flight entry of every lane");
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      for (integer depth = 0; depth < LADDER_DEPTH; depth = depth + 1) begin
        op(8'd254, OP_SWAP, word_of(lane, 2 * depth), random_double(), 64'd0);
        op(8'd254, OP_SWAP, ladder_word(lane, depth), random_double(), 64'd0);
      end
    end
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      entry_ladder(lane);
    end
    wait_quiet(4);

    phase("answers pass lanes that hold sum chains");
    init_words(160, 4, 1);
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      busy_lanes(lane);
    end
    wait_quiet(4);
    $display("FIGURE int_latency_cycles %0d", int_latency);
    $display("FIGURE fp_latency_cycles %0d", fp_latency);
    note($sformatf("sums on up to %0d fresh words of one lane took at most %0d cycles", TABLE_ENTRIES,
                   ladder_latency));
    note($sformatf("answers past three busy lanes took at most %0d cycles", answer_latency));
    if (int_latency > INT_LATENCY_LIMIT) begin
      fail($sformatf("integer latency %0d exceeds %0d", int_latency, INT_LATENCY_LIMIT));
    end
    if (fp_latency > FP_LATENCY_LIMIT) begin
      fail($sformatf("FADD latency %0d exceeds %0d", fp_latency, FP_LATENCY_LIMIT));
    end
  endtask

  // One word at its full rate
  task automatic run_same_word();
    integer start_cycle;
    integer first_uid;
    integer tenth_uid;
    integer last_uid;
    integer latency;
    integer worst;
    real interval;
    reg [10:0] offset;
    enable_all();
    init_words(0, 64, 1);
    wait_quiet(4);

    phase("integer updates every cycle on one word");
    offset = word_of(1, 3);
    for (integer i = 0; i < 400; i = i + 1) begin
      op(8'(i % 4), 4'(random_below(10)), offset, random64(), random64());
      if (i == 50) begin
        start_cycle = sent_cycle;
      end
    end
    require_rate("same_word_int_rate_pct", rate_pct(349, sent_cycle - start_cycle));
    wait_quiet(4);

    phase("back-to-back FADDs on one word leave once every 5 cycles");
    offset = word_of(2, 5);
    for (integer i = 0; i < 40; i = i + 1) begin
      op(8'(4 + i % 3), OP_FADD, offset, random_double(), 64'd0);
      if (i == 9) begin
        tenth_uid = sent_uid;
      end
    end
    last_uid = sent_uid;
    wait_quiet(4);
    interval = real'(entry_depart[last_uid % ENTRIES] - entry_depart[tenth_uid % ENTRIES]) / 30.0;
    $display("FIGURE same_word_fadd_interval_cycles %0.2f", interval);
    if (interval > real'(FADD_INTERVAL)) begin
      fail($sformatf("same-word FADD interval %0.2f exceeds %0d", interval, FADD_INTERVAL));
    end

    phase("FADDs paced at that rate see no queueing");
    worst = 0;
    first_uid = -1;
    for (integer i = 0; i < 24; i = i + 1) begin
      op(8'd7, OP_FADD, offset, random_double(), 64'd0);
      if (first_uid < 0) begin
        first_uid = sent_uid;
      end
      idle(FADD_INTERVAL - 1);
    end
    wait_quiet(4);
    for (integer uid = first_uid; uid < next_uid; uid = uid + 1) begin
      if (entry_kind[uid % ENTRIES] == KIND_RELEASED && entry_source[uid % ENTRIES] == 8'd7) begin
        latency = latency_of(uid);
        worst = (latency > worst) ? latency : worst;
      end
    end
    $display("FIGURE same_word_fadd_paced_latency_cycles %0d", worst);
    if (worst > FP_LATENCY_LIMIT) begin
      fail($sformatf("FADDs paced at one per %0d cycles on one word took %0d cycles",
                     FADD_INTERVAL, worst));
    end

    phase("interleaved FADD streams on eight words of one lane");
    for (integer i = 0; i < 400; i = i + 1) begin
      op(8'(8 + i % 5), OP_FADD, word_of(3, 8 + i % 8), random_double(), 64'd0);
      if (i == 50) begin
        start_cycle = sent_cycle;
      end
    end
    require_rate("lane_fadd_interleave_rate_pct", rate_pct(349, sent_cycle - start_cycle));
    wait_quiet(4);

    phase("sum chains fill the input queue of every lane");
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      for (integer index = 20; index <= 22; index = index + 1) begin
        op(8'd255, OP_SWAP, word_of(lane, index), random_double(), 64'd0);
      end
    end
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      for (integer i = 0; i < 16; i = i + 1) begin
        op(8'(13 + i % 3), OP_FADD, word_of(lane, 20), random_double(), 64'd0);
      end
    end
    wait_quiet(4);

    phase("integer updates 2 to 5 cycles apart on one word see no queueing");
    worst = 0;
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      for (integer gap = 2; gap <= 5; gap = gap + 1) begin
        wait_quiet(4);
        first_uid = next_uid;
        for (integer i = 0; i < 6; i = i + 1) begin
          op(8'd16, 4'(random_below(10)), word_of(lane, 21), random64(), random64());
          idle(gap - 1);
        end
        wait_quiet(0);
        latency = worst_latency(first_uid);
        worst = (latency > worst) ? latency : worst;
      end
    end
    $display("FIGURE same_word_int_spaced_latency_cycles %0d", worst);
    if (worst > INT_LATENCY_LIMIT) begin
      fail($sformatf("integer updates spaced 2 to 5 cycles on one word took %0d cycles", worst));
    end

    phase("operations 1 to 8 cycles behind a sum on the same word");
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      offset = word_of(lane, 22);
      for (integer gap = 1; gap <= 8; gap = gap + 1) begin
        op(8'd17, OP_FADD, offset, random_double(), 64'd0);
        idle(gap - 1);
        if (gap % 2 == 0) begin
          op(8'd17, OP_FADD, offset, random_double(), 64'd0);
        end else begin
          op(8'd17, 4'(random_below(10)), offset, random64(), random64());
        end
        op(8'd17, OP_SWAP, offset, random_double(), 64'd0);
        idle(gap % 3);
      end
    end
    wait_quiet(4);

    phase("every opcode 1 to 13 cycles behind a sum on its word, both banks of every lane");
    init_words(96, 128, 1);
    wait_quiet(4);
    follow_sums();
    wait_quiet(4);

    phase("a sum's word and its bank's other words while the bank port is taken");
    for (integer distance = 1; distance <= 13; distance = distance + 1) begin
      for (integer pair = 0; pair < 8; pair = pair + 1) begin
        sum_meets_bank(pair % 4, pair / 4, distance);
      end
    end
    wait_quiet(4);
  endtask

  // Largest latency of the released requests from first_uid on
  function automatic integer worst_latency(input integer first_uid);
    integer worst;
    worst = 0;
    for (integer uid = first_uid; uid < next_uid; uid = uid + 1) begin
      if (entry_kind[uid % ENTRIES] == KIND_RELEASED && latency_of(uid) > worst) begin
        worst = latency_of(uid);
      end
    end
    return worst;
  endfunction

  // Operand of an operation that follows a sum on its word
  function automatic [63:0] follower_operand(input [3:0] opcode, input [10:0] offset, input integer turn);
    case (opcode)
      OP_CAS: return (turn % 2 == 0) ? word_value[offset] : word_value[offset] ^ 64'd1;
      OP_SWAP, OP_FADD: return random_double();
      OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX: return (turn % 2 == 0) ? random_double() : random64();
      default: return random64();
    endcase
  endfunction

  // Sums, each followed on its word by one opcode at one distance, then by a read or a sum
  // A word comes round again at least eleven turns later, after its last response, so that the
  // lane sees the distance given at the west port. A follower at a distance of 4 or less waits in
  // the lane's queue for the sum, and one at 9 or more meets the word's write-back or its release
  // from the in-flight table.
  task automatic follow_sums();
    integer turn;
    integer lane;
    integer index;
    reg [3:0] opcode;
    reg [10:0] offset;
    turn = 0;
    for (integer distance = 1; distance <= 13; distance = distance + 1) begin
      for (integer code = 0; code < 16; code = code + 1) begin
        lane = (code + distance) % 4;
        index = 24 + (code / 4 + distance) % 16;
        offset = word_of(lane, index);
        opcode = 4'(code);

        // Send the sum, then the follower at the distance
        op(8'(18 + lane), OP_FADD, offset, random_double(), 64'd0);
        idle(distance - 1);
        op(8'(18 + lane), opcode, offset, follower_operand(opcode, offset, turn), random_double());

        // Read the follower's word right behind it, or add to it
        if (turn % 2 == 0) begin
          op(8'(18 + lane), OP_FETCH_ADD, offset, 64'd0, 64'd0);
        end else begin
          op(8'(18 + lane), OP_FADD, offset, random_double(), 64'd0);
        end
        idle(2);
        turn = turn + 1;
      end
    end
  endtask

  // One sum on a word of the given lane and bank, then six fresh words of that bank from the
  // given distance on. Their bank reads hold off the sum's write-back, and the sum's word and
  // two of the others are read back once all of them have left the in-flight table.
  task automatic sum_meets_bank(input integer lane, input integer bank, input integer distance);
    reg [10:0] offset;
    reg [10:0] other;
    offset = word_of(lane, 40 + bank);
    op(8'(22 + bank), OP_FADD, offset, random_double(), 64'd0);
    idle(distance - 1);

    // Operate on six other words of the bank, one a cycle
    for (integer k = 0; k < 6; k = k + 1) begin
      other = word_of(lane, 42 + 2 * k + bank);
      op(8'(22 + bank), 4'(random_below(10)), other, random64(), random64());
    end

    // Read the words back from the bank
    idle(24);
    op(8'(22 + bank), (distance % 2 == 0) ? OP_OR : OP_FETCH_ADD, offset, 64'd0, 64'd0);
    op(8'(22 + bank), OP_XOR, word_of(lane, 42 + bank), 64'd0, 64'd0);
    op(8'(22 + bank), OP_FADD, offset, random_double(), 64'd0);
    op(8'(22 + bank), OP_AND, word_of(lane, 52 + bank), 64'hFFFF_FFFF_FFFF_FFFF, 64'd0);
    idle(2);
  endtask

  // Reordered, duplicated, far-ahead, stale and replayed arrivals
  task automatic run_reorder();
    integer start_cycle;
    integer order [0:4];
    integer swap_index;
    integer temporary;
    reg [7:0] source;
    reg [15:0] base;
    reg [10:0] offset;
    enable_all();
    init_words(0, 32, 1);
    wait_quiet(4);

    phase("source 7 expects 100; 101 waits, 100 releases it, 105 lands in 101's bank");
    sequence_reset(8'd7, 16'd100);
    wait_quiet(2);
    offset = word_of(1, 2);
    op_at(8'd7, 16'd101, OP_FETCH_ADD, offset, 64'd1, 64'd0);
    op_at(8'd7, 16'd100, OP_FETCH_ADD, offset, 64'd1, 64'd0);
    for (integer seq = 102; seq <= 105; seq = seq + 1) begin
      op_at(8'd7, 16'(seq), OP_FETCH_ADD, offset, 64'd1, 64'd0);
    end
    wait_quiet(4);

    phase("a run of five waits and is released by its head");
    for (integer seq = 4; seq >= 0; seq = seq - 1) begin
      op_at(8'd8, 16'(seq), OP_XOR, word_of(2, 2), 64'(seq + 1), 64'd0);
    end

    phase("a waiting request never overtakes a gap");
    op_at(8'd9, 16'd2, OP_FETCH_ADD, word_of(3, 2), 64'd2, 64'd0);
    op_at(8'd9, 16'd3, OP_FETCH_ADD, word_of(3, 2), 64'd3, 64'd0);
    op_at(8'd9, 16'd0, OP_FETCH_ADD, word_of(3, 2), 64'd0, 64'd0);
    wait_quiet(4);
    op_at(8'd9, 16'd1, OP_FETCH_ADD, word_of(3, 2), 64'd1, 64'd0);

    phase("duplicates of waiting requests get RETRY and leave the first copy");
    sequence_reset(8'd1, 16'd10);
    op_at(8'd1, 16'd12, OP_FETCH_ADD, word_of(0, 2), 64'd12, 64'd0);
    op_at(8'd1, 16'd12, OP_FETCH_ADD, word_of(0, 2), 64'd99, 64'd0);
    require_outcome(sent_uid, ONLY_RETRY, "duplicate of a waiting request");
    op_at(8'd1, 16'd11, OP_FETCH_ADD, word_of(0, 2), 64'd11, 64'd0);
    op_at(8'd1, 16'd12, OP_SWAP, word_of(0, 2), 64'd77, 64'd0);
    op_at(8'd1, 16'd11, OP_SWAP, word_of(0, 2), 64'd77, 64'd0);
    op_at(8'd1, 16'd10, OP_FETCH_ADD, word_of(0, 2), 64'd10, 64'd0);
    op_at(8'd1, 16'd12, OP_SWAP, word_of(0, 2), 64'd77, 64'd0);
    wait_quiet(RACE_CYCLES);
    op_at(8'd1, 16'd12, OP_SWAP, word_of(0, 2), 64'd77, 64'd0);
    require_outcome(sent_uid, ONLY_REPLAY, "replay of a released duplicate");

    phase("far ahead, stale and replays of a fresh stream");
    op_at(8'd20, 16'd5, OP_SWAP, word_of(1, 3), 64'd1, 64'd0);
    op_at(8'd20, 16'd32767, OP_SWAP, word_of(1, 3), 64'd1, 64'd0);
    op_at(8'd20, 16'd32768, OP_SWAP, word_of(1, 3), 64'd1, 64'd0);
    require_outcome(sent_uid, ONLY_STALE, "request 32768 behind");
    op_at(8'd20, 16'd65531, OP_SWAP, word_of(1, 3), 64'd1, 64'd0);
    for (integer seq = 65532; seq <= 65535; seq = seq + 1) begin
      op_at(8'd20, 16'(seq), OP_SWAP, word_of(1, 3), 64'd1, 64'd0);
      require_outcome(sent_uid, ONLY_NO_RESULT, "replay before any release");
    end
    for (integer seq = 0; seq < 4; seq = seq + 1) begin
      op_at(8'd20, 16'(seq), OP_FETCH_ADD, word_of(seq, 3), 64'(seq), 64'd0);
    end
    op_at(8'd20, 16'd9, OP_SWAP, word_of(1, 3), 64'd1, 64'd0);
    wait_quiet(RACE_CYCLES);
    for (integer seq = 0; seq < 4; seq = seq + 1) begin
      probe(8'd20, 16'(seq));
      require_outcome(sent_uid, ONLY_REPLAY, "replay of a recorded result");
    end
    op_at(8'd20, 16'd4, OP_FETCH_ADD, word_of(0, 3), 64'd4, 64'd0);
    probe(8'd20, 16'd0);
    require_outcome(sent_uid, ONLY_STALE, "request five behind");
    wait_quiet(4);

    phase("pairwise swapped traffic keeps the full rate");
    for (integer i = 0; i < 800; i = i + 1) begin
      source = 8'(32 + (i / 2) % 32);
      base = next_seq[source];
      if (i % 2 == 0) begin
        op_at(source, base + 16'd1, OP_FETCH_ADD, 11'(random_below(2048)), random64(), 64'd0);
      end else begin
        op_at(source, base, OP_FETCH_ADD, 11'(random_below(2048)), random64(), 64'd0);
        next_seq[source] = base + 16'd2;
      end
      if (i == 100) begin
        start_cycle = sent_cycle;
      end
      if (i == 700) begin
        require_rate("reorder_rate_pct", rate_pct(600, sent_cycle - start_cycle));
      end
    end
    wait_quiet(4);

    phase("blocks of five in random order, with duplicates and replays");
    ready_mode = 1;
    ready_low_pct = 10;
    for (integer block = 0; block < 120; block = block + 1) begin
      source = 8'(64 + block % 12);
      base = next_seq[source];
      foreach (order[i]) begin
        order[i] = i;
      end
      for (integer i = 4; i > 0; i = i - 1) begin
        swap_index = random_below(i + 1);
        temporary = order[i];
        order[i] = order[swap_index];
        order[swap_index] = temporary;
      end
      for (integer i = 0; i < 5; i = i + 1) begin
        op_at(source, base + 16'(order[i]), 4'(random_below(16)), word_of(i % 4, 4 + random_below(4)),
              random64(), random64());
        if (random_below(100) < 8) begin
          op_at(source, base + 16'(order[random_below(i + 1)]), OP_SWAP, word_of(1, 1), 64'd5, 64'd0);
        end
        if (random_below(100) < 5) begin
          probe(source, base - 16'd1 - 16'(random_below(4)));
        end
      end
      next_seq[source] = base + 16'd5;
    end
    ready_mode = 0;
    wait_quiet(4);
  endtask

  // History writes, replays and their slots
  task automatic fadd_queue(input [10:0] offset, input integer count, input [7:0] first_source);
    for (integer i = 0; i < count; i = i + 1) begin
      op(first_source + 8'(i % 4), OP_FADD, offset, random_double(), 64'd0);
    end
  endtask

  // Every source through every slot state, with its expected low byte near 0 and near 255
  task automatic cover_sources();
    reg [15:0] base;
    reg [3:0] pattern;
    phase("replays of every source before its first release");
    for (integer source = 0; source < 256; source = source + 1) begin
      for (integer low = 0; low < 4; low = low + 1) begin
        probe(8'(source), 16'(65532 + low));
        require_outcome(sent_uid, ONLY_NO_RESULT, "replay before the first release");
      end
    end

    // Neighbouring sources release different counts, so that no source can stand in for another
    phase("four to six executed releases on every source, then replays of the last four");
    for (integer source = 0; source < 256; source = source + 1) begin
      for (integer i = 0; i < 4 + source % 3; i = i + 1) begin
        op(8'(source), 4'((source + i) % 10), 11'(source * 4 + i), random64(), random64());
      end
    end
    wait_quiet(RACE_CYCLES);
    for (integer source = 0; source < 256; source = source + 1) begin
      for (integer back = 1; back <= 4; back = back + 1) begin
        probe(8'(source), next_seq[source] - 16'(back));
        require_outcome(sent_uid, ONLY_REPLAY, "replay of an executed release");
      end
    end

    phase("every source restarts just below a multiple of 256, releasing with the window off");
    for (integer source = 0; source < 256; source = source + 1) begin
      sequence_reset(8'(source), {8'(source) ^ 8'h5A, 8'hF8 + 8'(source % 4)});
    end
    set_window(1'b0);
    for (integer source = 0; source < 256; source = source + 1) begin
      base = next_seq[source];
      probe(8'(source), base - 16'd1);
      require_outcome(sent_uid, ONLY_NO_RESULT, "replay after a sequence reset");
      for (integer i = 0; i < 4; i = i + 1) begin
        op(8'(source), 4'(random_below(16)), 11'(random64()), random64(), random64());
      end
    end
    set_window(1'b1);
    wait_quiet(RACE_CYCLES);
    for (integer source = 0; source < 256; source = source + 1) begin
      base = next_seq[source];
      for (integer back = 1; back <= 4; back = back + 1) begin
        probe(8'(source), base - 16'(back));
        require_outcome(sent_uid, ONLY_NOT_EXECUTED, "replay of a release with the window off");
      end
    end

    // The pattern differs between any two sources that share either nibble, so that slot states
    // written to the wrong source show
    phase("every source leaves its own pattern of executed and unexecuted results");
    for (integer source = 0; source < 256; source = source + 1) begin
      pattern = 4'(source) ^ 4'(source >> 4);
      for (integer i = 0; i < 4; i = i + 1) begin
        base = next_seq[source];
        op(8'(source), pattern[base[1:0]] ? 4'(11 + random_below(5)) : 4'(random_below(10)),
           11'(source * 4 + i), random64(), random64());
      end
    end
    wait_quiet(RACE_CYCLES);
    for (integer source = 0; source < 256; source = source + 1) begin
      pattern = 4'(source) ^ 4'(source >> 4);
      for (integer back = 1; back <= 4; back = back + 1) begin
        base = next_seq[source] - 16'(back);
        probe(8'(source), base);
        require_outcome(sent_uid, pattern[base[1:0]] ? ONLY_NOT_EXECUTED : ONLY_REPLAY,
                        "replay of a patterned release");
      end
    end
  endtask

  task automatic run_history();
    integer uid20;
    integer uid24;
    integer uid40;
    reg [7:0] source;
    reg [10:0] slow_word;
    enable_all();
    cover_sources();
    sequence_reset(8'd5, 16'd0);
    sequence_reset(8'd6, 16'd0);
    init_words(0, 32, 1);
    wait_quiet(4);
    slow_word = word_of(0, 1);

    phase("20 waits behind other sums; 24 shares its history bank and leaves first");
    sequence_reset(8'd3, 16'd20);
    fadd_queue(slow_word, 10, 8'd100);
    op(8'd3, OP_FADD, slow_word, random_double(), 64'd0);
    uid20 = sent_uid;
    op(8'd3, OP_FETCH_ADD, word_of(1, 2), 64'd21, 64'd0);
    op(8'd3, OP_FETCH_ADD, word_of(2, 2), 64'd22, 64'd0);
    op(8'd3, OP_FETCH_ADD, word_of(3, 2), 64'd23, 64'd0);
    op(8'd3, OP_FETCH_ADD, word_of(1, 3), 64'd24, 64'd0);
    uid24 = sent_uid;
    wait_quiet(RACE_CYCLES);
    if (entry_depart[uid24 % ENTRIES] >= entry_depart[uid20 % ENTRIES]) begin
      note("note: seq 24 did not leave ahead of seq 20 in the history case");
    end
    probe(8'd3, 16'd24);
    require_outcome(sent_uid, ONLY_REPLAY, "replay of 24 after 20 left late");
    for (integer seq = 21; seq <= 23; seq = seq + 1) begin
      probe(8'd3, 16'(seq));
      require_outcome(sent_uid, ONLY_REPLAY, "replay of 21 to 23");
    end
    probe(8'd3, 16'd20);
    require_outcome(sent_uid, ONLY_STALE, "replay of 20, five behind");

    phase("40 waits behind other sums and is replayed while on its way and after");
    sequence_reset(8'd4, 16'd40);
    fadd_queue(slow_word, 10, 8'd104);
    op(8'd4, OP_FADD, slow_word, random_double(), 64'd0);
    uid40 = sent_uid;
    probe(8'd4, 16'd40);
    op(8'd4, OP_FETCH_ADD, word_of(1, 4), 64'd41, 64'd0);
    op(8'd4, OP_FETCH_ADD, word_of(2, 4), 64'd42, 64'd0);
    probe(8'd4, 16'd40);
    op(8'd4, OP_FETCH_ADD, word_of(3, 4), 64'd43, 64'd0);
    wait_quiet(RACE_CYCLES);
    for (integer seq = 40; seq <= 43; seq = seq + 1) begin
      probe(8'd4, 16'(seq));
      require_outcome(sent_uid, ONLY_REPLAY, "replay of 40 to 43");
    end

    phase("requests released unexecuted replay as REPLAY_NOT_EXECUTED");
    set_window(1'b0);
    op(8'd5, OP_FETCH_ADD, word_of(1, 5), 64'd1, 64'd0);
    op(8'd5, 4'd12, word_of(2, 5), 64'd1, 64'd0);
    set_window(1'b1);
    op(8'd5, 4'd14, word_of(3, 5), 64'd1, 64'd0);
    op(8'd5, OP_FETCH_ADD, word_of(1, 5), 64'd1, 64'd0);
    wait_quiet(RACE_CYCLES);
    for (integer seq = 0; seq < 3; seq = seq + 1) begin
      probe(8'd5, 16'(seq));
      require_outcome(sent_uid, ONLY_NOT_EXECUTED, "replay of an unexecuted request");
    end
    probe(8'd5, 16'd3);
    require_outcome(sent_uid, ONLY_REPLAY, "replay of an executed request");

    phase("history disabled at release keeps no result");
    set_history(1'b0);
    op(8'd6, OP_FETCH_ADD, word_of(2, 6), 64'd1, 64'd0);
    op(8'd6, OP_SWAP, word_of(2, 6), 64'd2, 64'd0);
    set_history(1'b1);
    op(8'd6, OP_FETCH_ADD, word_of(2, 6), 64'd3, 64'd0);
    wait_quiet(RACE_CYCLES);
    probe(8'd6, 16'd0);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay of a request released without history");
    probe(8'd6, 16'd1);
    probe(8'd6, 16'd2);
    require_outcome(sent_uid, ONLY_REPLAY, "replay after history was enabled again");

    phase("a sequence reset leaves no result behind the new number");
    sequence_reset(8'd6, 16'd1000);
    probe(8'd6, 16'd999);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay of N-1 after a sequence reset");
    probe(8'd6, 16'd997);
    op(8'd6, OP_FETCH_ADD, word_of(3, 6), 64'd4, 64'd0);
    wait_quiet(RACE_CYCLES);
    probe(8'd6, 16'd1000);
    require_outcome(sent_uid, ONLY_REPLAY, "replay after the sequence reset");
    probe(8'd6, 16'd999);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay of N-1 after a release");
    sequence_reset(8'd3, 16'd25);
    probe(8'd3, 16'd24);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay of a recorded result after a sequence reset");

    phase("sequence numbers wrap through zero");
    sequence_reset(8'd10, 16'd65533);
    for (integer i = 0; i < 5; i = i + 1) begin
      op(8'd10, OP_FETCH_ADD, word_of(i % 4, 7), 64'(i), 64'd0);
    end
    wait_quiet(RACE_CYCLES);
    for (integer seq = 65534; seq <= 65537; seq = seq + 1) begin
      probe(8'd10, 16'(seq));
      require_outcome(sent_uid, ONLY_REPLAY, "replay across the wrap");
    end
    wait_quiet(4);

    // Step the fifth release over the cycles in which the first one's history write is tested,
    // which must then see the slot taken over by the fifth
    phase("a release four ahead meets the history write of its slot");
    for (integer gap = 4; gap < 24; gap = gap + 1) begin
      source = 8'(120 + gap);
      for (integer i = 0; i < 4; i = i + 1) begin
        op(source, OP_FETCH_ADD, word_of(i, 8), 64'(gap), 64'd0);
      end
      idle(gap);
      op(source, OP_FETCH_ADD, word_of(0, 8), 64'(gap), 64'd0);
      wait_quiet(RACE_CYCLES);
      for (integer back = 1; back <= 4; back = back + 1) begin
        probe(source, next_seq[source] - 16'(back));
        require_outcome(sent_uid, ONLY_REPLAY, "replay after a release four ahead");
      end
    end
    wait_quiet(4);

    // The next event of the source is stepped over the cycles in which the history write of the
    // first request is tested. The write stays among the last four released, so it must land.
    phase("a history write meets a release, a wait or a run of its own source");
    for (integer shape = 0; shape < 3; shape = shape + 1) begin
      for (integer gap = 4; gap < 22; gap = gap + 1) begin
        write_meets_event(8'(150 + 20 * shape + gap - 4), gap, shape);
      end
    end
    wait_quiet(4);

    history_queue();
    history_held_write();
  endtask

  // Release a request, then after a gap one more event of its source: the release of the next
  // number (shape 0), an arrival two ahead that waits (shape 1), or the next number releasing the
  // two that wait behind it (shape 2). Every number released here must replay as REPLAY.
  task automatic write_meets_event(input [7:0] source, input integer gap, input integer shape);
    reg [15:0] first;
    reg [15:0] seq;
    first = next_seq[source];

    // Release the first request and stage the waiting ones
    op_at(source, first, OP_FETCH_ADD, word_of(0, 9), 64'(gap), 64'd0);
    if (shape == 2) begin
      op_at(source, first + 16'd2, OP_FETCH_ADD, word_of(2, 9), 64'(gap), 64'd0);
      op_at(source, first + 16'd3, OP_FETCH_ADD, word_of(3, 9), 64'(gap), 64'd0);
    end
    idle(gap);

    // Send the event that meets the history write
    if (shape == 1) begin
      op_at(source, first + 16'd2, OP_FETCH_ADD, word_of(2, 9), 64'(gap), 64'd0);
      wait_quiet(RACE_CYCLES);
      op_at(source, first + 16'd1, OP_FETCH_ADD, word_of(1, 9), 64'(gap), 64'd0);
      next_seq[source] = first + 16'd3;
    end else begin
      op_at(source, first + 16'd1, OP_FETCH_ADD, word_of(1, 9), 64'(gap), 64'd0);
      next_seq[source] = first + 16'(shape == 2 ? 4 : 2);
    end
    if (expected[source] != next_seq[source]) begin
      fail($sformatf("bench scenario: src=%0d expects %0d, not %0d", source, expected[source],
                     next_seq[source]));
    end

    // Replay every number released here
    wait_quiet(RACE_CYCLES);
    for (seq = first; seq != next_seq[source]; seq = seq + 16'd1) begin
      probe(source, seq);
      require_outcome(sent_uid, ONLY_REPLAY, "replay of a write that met an event of its source");
    end
  endtask

  // A replay of a slot whose history write waits gets RETRY. Replays of a recorded result in bank
  // 0 are taken on every cycle from the release of a request of another source in bank 0 until
  // after the replay of that request's slot, so by the interface's Sequencing rules its history
  // write can't land in between, and the replay of its slot, taken HELD_PROBE_EDGES edges after
  // its response left, must get RETRY. The slot held an older result with another value, which a
  // design that reads the bank while the write waits gives back. Once the replays stop, the slot
  // replays its new result.
  task automatic history_held_write();
    localparam [7:0] HELD = 8'd250;
    localparam [7:0] BLOCKER = 8'd251;
    localparam [15:0] FIRST = 16'd8192;
    localparam integer HELD_PROBE_EDGES = 6;
    integer held_uid;
    integer probe_uid;
    integer held_k;
    integer streamed;
    integer previous_cycle;
    integer after;
    phase("a replay of a slot whose history write waits gets RETRY");

    // Record the four slots of both sources, the held one with results one apart on one word
    sequence_reset(HELD, FIRST);
    sequence_reset(BLOCKER, FIRST);
    init_words(256, 8, 1);
    for (integer i = 0; i < 4; i = i + 1) begin
      op(BLOCKER, OP_FETCH_ADD, word_of(1, 64), random64(), 64'd0);
      op(HELD, OP_FETCH_ADD, word_of(0, 64), 64'd1, 64'd0);
    end
    wait_quiet(RACE_CYCLES);

    // Release the held request into slot FIRST mod 4 again, then stream replays of bank 0
    op(HELD, OP_FETCH_ADD, word_of(0, 64), 64'd1, 64'd0);
    held_uid = sent_uid;
    held_k = held_uid % ENTRIES;
    previous_cycle = sent_cycle;
    probe_uid = -1;
    streamed = 0;
    after = 0;
    while (after < 8) begin
      if (probe_uid < 0 && entry_departed[held_k] && entry_uid[held_k] == held_uid &&
          cycle + 1 >= entry_depart[held_k] + HELD_PROBE_EDGES) begin
        probe(HELD, FIRST + 16'd4);
        probe_uid = sent_uid;
        if (sent_cycle - entry_depart[held_k] < HELD_PROBE_EDGES) begin
          fail($sformatf("bench scenario: the held slot's replay was taken %0d edges after its result left",
                         sent_cycle - entry_depart[held_k]));
        end
      end else begin
        probe(BLOCKER, FIRST);
        streamed = streamed + 1;
        if (probe_uid >= 0) begin
          after = after + 1;
        end
      end
      if (sent_cycle != previous_cycle + 1) begin
        fail($sformatf("bench scenario: a beat of the held write's stream was taken %0d cycles after the last",
                       sent_cycle - previous_cycle));
      end
      previous_cycle = sent_cycle;
      if (streamed > 200) begin
        fail("bench scenario: the held request's response never left during the stream");
      end
    end
    wait_quiet(RACE_CYCLES);
    note($sformatf("held write: %0d replays of bank 0, the held slot's replay taken %0d edges after its result left",
                   streamed, entry_accept[probe_uid % ENTRIES] - entry_depart[held_k]));
    if (entry_status_out[probe_uid % ENTRIES] != ST_RETRY) begin
      fail($sformatf("replay of src=%0d seq=%0d while its history write waited behind %0d replays of its bank got %s, not RETRY",
                     HELD, FIRST + 16'd4, streamed, status_name(entry_status_out[probe_uid % ENTRIES])));
    end

    // The write lands once the replays stop
    probe(HELD, FIRST + 16'd4);
    require_outcome(sent_uid, ONLY_REPLAY, "replay of the held slot after its write landed");
    wait_quiet(4);
  endtask

  // History writes queue behind replays that read their banks. Each burst streams a beat a cycle,
  // releases on the lanes in turn and replays aimed at the oldest queued write, then holds back
  // two or three writes in an empty queue, and replays every result it left.
  task automatic history_queue();
    integer stream_beats;
    integer stream_cycles;
    phase("history writes queue behind replays of their banks");

    // Align the sources and record every slot
    for (integer i = 0; i < QUEUE_SOURCES; i = i + 1) begin
      sequence_reset(QUEUE_FIRST + 8'(i), 16'(4096 + 256 * i + i % 4));
    end
    init_words(192, 32, 1);
    queue_turn = 0;
    queue_count = 0;
    for (integer i = 0; i < 4 * QUEUE_SOURCES; i = i + 1) begin
      queue_release(i % 4);
    end
    repeat (4) op(QUEUE_PAIR, OP_FETCH_ADD, word_of(0, 56), random64(), 64'd0);
    wait_quiet(RACE_CYCLES);

    // Run the bursts
    stream_beats = 0;
    stream_cycles = 0;
    for (integer shape = 0; shape < 3; shape = shape + 1) begin
      for (integer shift = -2; shift <= 0; shift = shift + 1) begin
        queue_burst(shape, shift, stream_beats, stream_cycles);
      end
    end
    note($sformatf("history queue streams: %0d beats in %0d cycles", stream_beats, stream_cycles));
    require_rate("history_queue_rate_pct", rate_pct(stream_beats, stream_cycles));
    wait_quiet(4);
  endtask

  // Release the next request of the turn. Nine sources take turns, source i starting on bank
  // i mod 4, so consecutive writes name the banks in rotation.
  task automatic queue_release(input integer lane);
    reg [7:0] source;
    source = QUEUE_FIRST + 8'(queue_turn % QUEUE_SOURCES);
    if (next_seq[source][1:0] != 2'(queue_turn)) begin
      fail($sformatf("bench scenario: src=%0d is not on bank %0d", source, queue_turn % 4));
    end
    queue_write[queue_count % 256] = 1'b1;
    queue_bank[queue_count % 256] = 2'(queue_turn);
    op(source, OP_FETCH_ADD, word_of(lane, 48 + (queue_turn / 4) % 8), random64(), 64'd0);
    queue_count = queue_count + 1;
    queue_turn = queue_turn + 1;
  endtask

  // Replay the oldest recorded result in a bank
  task automatic queue_replay(input [1:0] bank);
    integer best;
    integer slot;
    reg [7:0] source;
    reg [15:0] seq;
    best = -1;
    for (integer i = 0; i < QUEUE_SOURCES; i = i + 1) begin
      slot = {QUEUE_FIRST + 8'(i), bank};
      if (slot_state[slot] == SLOT_RECORDED && (best < 0 || slot_depart[slot] < slot_depart[best])) begin
        best = slot;
      end
    end
    if (best < 0) begin
      fail($sformatf("bench scenario: no recorded result in bank %0d", bank));
    end
    source = 8'(best >> 2);
    seq = next_seq[source] - 16'd1 - 16'(2'(next_seq[source][1:0] - 2'd1 - bank));
    queue_write[queue_count % 256] = 1'b0;
    queue_count = queue_count + 1;
    probe(source, seq);
  endtask

  // Bank of the write this many places behind the newest when a replay sent now reads
  function automatic [1:0] queue_aim(input integer behind);
    integer beat;
    integer passed;
    beat = queue_count - WRITE_TO_READ;
    passed = 0;
    while (!queue_write[beat % 256] || passed < behind) begin
      if (queue_write[beat % 256]) begin
        passed = passed + 1;
      end
      beat = beat - 1;
    end
    return queue_bank[beat % 256];
  endfunction

  // One burst. Shape 0 closes with two writes for one bank, shape 1 with replays that move on to
  // the second write's bank, shape 2 with three writes. The first closing replay reads up to two
  // cycles before the first write may land (shift -2 to 0).
  task automatic queue_burst(input integer shape, input integer shift, inout integer beats,
                             inout integer cycles);
    integer first_cycle;
    integer closing_cycle;
    reg [1:0] bank;
    reg [7:0] source;

    // Bring the pair source to the closing bank
    bank = 2'(queue_turn + WRITE_TO_READ + 4 * (WRITE_TO_READ + 4));
    while (next_seq[QUEUE_PAIR][1:0] != bank) begin
      op(QUEUE_PAIR, OP_FETCH_ADD, word_of(1, 56), random64(), 64'd0);
    end
    wait_quiet(RACE_CYCLES);

    // Stream releases and aimed replays
    // Each round aims its replays at the oldest write that a queue landing one write a cycle
    // would hold, so that only a second landing in the cycle after each block keeps the rate.
    queue_count = 0;
    for (integer i = 0; i < WRITE_TO_READ; i = i + 1) begin
      queue_release(queue_count % 4);
    end
    first_cycle = sent_cycle;
    for (integer round = 0; round < 4; round = round + 1) begin
      for (integer behind = 0; behind < 3; behind = behind + 1) begin
        queue_replay(queue_aim(behind));
        if (behind < 2) begin
          repeat (2) queue_release(queue_count % 4);
        end
      end
      for (integer i = 0; i < WRITE_TO_READ; i = i + 1) begin
        queue_release(queue_count % 4);
      end
    end
    beats = beats + queue_count - WRITE_TO_READ;
    cycles = cycles + sent_cycle - first_cycle;
    wait_quiet(8);

    // Hold back the closing writes
    if (bank != 2'(queue_turn)) begin
      fail("bench scenario: the pair source is not on the closing write's bank");
    end
    queue_release(0);
    closing_cycle = sent_cycle;
    if (shape == 0) begin
      op(QUEUE_PAIR, OP_FETCH_ADD, word_of(1, 56), random64(), 64'd0);
    end else begin
      for (integer lane = 1; lane <= shape; lane = lane + 1) begin
        queue_release(lane);
      end
    end
    while (cycle < closing_cycle + WRITE_TO_READ + shift - 1) begin
      @(negedge clk);
    end
    queue_replay(bank);
    queue_replay(bank);
    queue_replay(shape == 1 ? bank + 2'd1 : bank);
    wait_quiet(RACE_CYCLES);

    // Replay every result of the burst
    for (integer i = 0; i <= QUEUE_SOURCES; i = i + 1) begin
      source = (i < QUEUE_SOURCES) ? QUEUE_FIRST + 8'(i) : QUEUE_PAIR;
      for (integer back = 1; back <= 4; back = back + 1) begin
        probe(source, next_seq[source] - 16'(back));
        require_outcome(sent_uid, ONLY_REPLAY, "replay of a write queued behind replays");
      end
    end
  endtask

  // Traffic of one source overtakes its own slow request
  task automatic run_overtake();
    reg [10:0] slow_word;
    integer uid0;
    integer overtaken;
    enable_all();
    init_words(0, 48, 1);
    wait_quiet(4);
    slow_word = word_of(0, 1);

    phase("256 requests of source 50 pass its seq 0, stuck behind 80 sums");
    fadd_queue(slow_word, 80, 8'd110);
    op(8'd50, OP_FETCH_ADD, slow_word, 64'd1, 64'd0);
    uid0 = sent_uid;
    for (integer seq = 1; seq <= 256; seq = seq + 1) begin
      op(8'd50, OP_FETCH_ADD, word_of(1 + seq % 3, 2 + seq % 8), 64'(seq), 64'd0);
    end
    wait_quiet(RACE_CYCLES);
    overtaken = 0;
    for (integer uid = uid0 + 1; uid < next_uid; uid = uid + 1) begin
      if (entry_source[uid % ENTRIES] == 8'd50 &&
          entry_accept[uid % ENTRIES] < entry_depart[uid0 % ENTRIES]) begin
        overtaken = overtaken + 1;
      end
    end
    note($sformatf("source 50 released %0d requests while its seq 0 was on its way", overtaken));
    if (entry_depart[uid0 % ENTRIES] < entry_depart[(uid0 + 256) % ENTRIES]) begin
      note("note: seq 0 left before seq 256, so its history write did not come last");
    end
    for (integer seq = 253; seq <= 256; seq = seq + 1) begin
      probe(8'd50, 16'(seq));
      require_outcome(sent_uid, ONLY_REPLAY, "replay of the last four");
    end
    probe(8'd50, 16'd252);
    require_outcome(sent_uid, ONLY_STALE, "replay five behind");

    phase("a history change waits for the fetch-add taken just before it");
    op(8'd51, OP_FETCH_ADD, word_of(2, 9), 64'd5, 64'd0);
    set_history(1'b0);
    op(8'd51, OP_FETCH_ADD, word_of(2, 9), 64'd6, 64'd0);
    wait_quiet(RACE_CYCLES);
    probe(8'd51, 16'd0);
    require_outcome(sent_uid, ONLY_REPLAY, "replay of the request before the history change");
    probe(8'd51, 16'd1);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay of the request after the history change");
    set_history(1'b1);

    phase("the same with the fetch-add held behind sums");
    fadd_queue(slow_word, 12, 8'd110);
    op(8'd52, OP_FETCH_ADD, slow_word, 64'd7, 64'd0);
    set_history(1'b0);
    op(8'd52, OP_FETCH_ADD, word_of(3, 9), 64'd8, 64'd0);
    set_history(1'b1);
    wait_quiet(RACE_CYCLES);
    probe(8'd52, 16'd0);
    require_outcome(sent_uid, ONLY_REPLAY, "replay of a slow request before the history change");
    probe(8'd52, 16'd1);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay of the request released without history");
    wait_quiet(4);
  endtask

  // Reset alone in mid-traffic, then an access on the first ready edge
  task automatic reset_during(input integer beats, input integer low_cycles);
    reset_fired = 1'b0;
    fork
      begin
        for (integer i = 0; i < beats; i = i + 1) begin
          if (reset_fired) begin
            break;
          end
          random_op(8'(random_below(24)), 0, 64, 1);
        end
      end
      begin
        // Act a little after the falling edge, once the traffic branch has driven its beat
        idle(beats / 2 + random_below(8));
        #(period_ns / 8.0);
        reset_fired = 1'b1;
        rst_n = 1'b0;
        ready_hold_low = 1'b1;
        req_valid = 1'b1;
        req_data = request_beat(8'd10, 16'd0, OP_FETCH_ADD, word_of(0, 0), 64'd1, 64'd0);
        idle(low_cycles);
        #(period_ns / 8.0);
        rst_n = 1'b1;
        ready_hold_low = 1'b0;
        forever begin
          @(negedge clk);
          if (last_accepted) begin
            break;
          end
        end
        sent_uid = last_accept_uid;
        sent_cycle = last_accept_cycle;
        req_valid = 1'b0;
      end
    join
    for (integer i = 0; i < 256; i = i + 1) begin
      next_seq[i] = 16'd0;
    end
    next_seq[10] = 16'd1;
    require_first_ready("first request after reset");
    require_outcome(sent_uid, ONLY_WINDOW_OFF, "first request after reset");

    // Slots of source 10 held results before the reset
    probe(8'd10, 16'd65535);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay into a slot recorded before reset");
    probe(8'd10, 16'd65534);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay into a slot recorded before reset");
  endtask

  task automatic require_first_ready(input string what);
    if (sent_cycle != ready_edge) begin
      fail($sformatf("bench scenario: %s taken at %0d, req_ready rose at %0d", what, sent_cycle,
                     ready_edge));
    end
  endtask

  task automatic run_reset();
    enable_all();
    init_words(0, 64, 1);
    wait_quiet(4);

    phase("traffic with waiting requests, queued sums and held responses");
    op_at(8'd9, 16'd1, OP_FETCH_ADD, word_of(1, 1), 64'd1, 64'd0);
    for (integer i = 0; i < 5; i = i + 1) begin
      op(8'd10, OP_FETCH_ADD, word_of(2, 1), 64'd1, 64'd0);
    end
    fadd_queue(word_of(0, 3), 20, 8'd100);
    ready_mode = 1;
    ready_low_pct = 30;
    reset_during(60, 3);
    note($sformatf("reset in mid-traffic, req_ready %0d cycles after it", ready_cycles));
    ready_mode = 0;

    phase("streams restart at 0 and the reorder store is empty");
    enable_all();
    init_words(0, 64, 1);
    op(8'd9, OP_FETCH_ADD, word_of(1, 1), 64'd1, 64'd0);
    op(8'd10, OP_FETCH_ADD, word_of(1, 1), 64'd1, 64'd0);
    probe(8'd11, 16'd65535);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay after reset");
    wait_quiet(RACE_CYCLES);
    probe(8'd10, 16'd0);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay of the request released before history was enabled");
    op(8'd9, OP_FETCH_ADD, word_of(1, 1), 64'd1, 64'd0);
    wait_quiet(4);

    phase("a one-cycle reset while the east port is held");
    ready_mode = 2;
    for (integer i = 0; i < 30; i = i + 1) begin
      random_op(8'(random_below(8)), 0, 64, 1);
    end
    idle(20);
    rst_n = 1'b0;
    ready_hold_low = 1'b1;
    rsp_ready = 1'b0;
    idle(1);
    rst_n = 1'b1;
    ready_hold_low = 1'b0;
    ready_mode = 0;
    for (integer i = 0; i < 256; i = i + 1) begin
      next_seq[i] = 16'd0;
    end
    expect_first_ready = 1'b1;
    enable_all();
    init_words(0, 64, 1);
    for (integer i = 0; i < 200; i = i + 1) begin
      random_op(8'(random_below(8)), 0, 64, 1);
    end
    wait_quiet(4);

    phase("a reset while traffic is offered back to back");
    ready_mode = 1;
    ready_low_pct = 5;
    reset_during(100, 6);
    ready_mode = 0;
    wait_quiet(4);
  endtask

  // Configuration packets among waiting and flying requests
  task automatic run_config();
    reg [10:0] slow_word;
    reg [63:0] a;
    reg [7:0] source;
    enable_all();
    init_words(0, 64, 1);
    wait_quiet(4);
    slow_word = word_of(0, 1);

    phase("waiting requests of sources 11, 12 and 13");
    op_at(8'd11, 16'd2, OP_FETCH_ADD, word_of(1, 2), 64'd2, 64'd0);
    op_at(8'd12, 16'd1, OP_FETCH_ADD, word_of(2, 2), 64'd1, 64'd0);
    op_at(8'd12, 16'd3, OP_FETCH_ADD, word_of(2, 2), 64'd3, 64'd0);
    for (integer seq = 1; seq <= 3; seq = seq + 1) begin
      op_at(8'd13, 16'(seq), OP_FETCH_ADD, word_of(3, 2), 64'(seq), 64'd0);
    end

    phase("window off behind flying sums, then release source 11 into it");
    fadd_queue(slow_word, 8, 8'd100);
    for (integer i = 0; i < 6; i = i + 1) begin
      random_op(8'(20 + i), 4, 60, 1);
    end
    set_window(1'b0);
    op_at(8'd11, 16'd0, OP_FETCH_ADD, word_of(1, 2), 64'd0, 64'd0);
    op_at(8'd11, 16'd1, OP_FETCH_ADD, word_of(1, 2), 64'd1, 64'd0);
    next_seq[11] = 16'd3;

    phase("window on behind flying sums, then release source 12");
    fadd_queue(slow_word, 8, 8'd100);
    set_window(1'b1);
    op_at(8'd12, 16'd0, OP_FETCH_ADD, word_of(2, 2), 64'd0, 64'd0);
    op_at(8'd12, 16'd2, OP_FETCH_ADD, word_of(2, 2), 64'd2, 64'd0);
    next_seq[12] = 16'd4;

    phase("history off and on around source 14");
    fadd_queue(slow_word, 4, 8'd100);
    set_history(1'b0);
    op(8'd14, OP_FETCH_ADD, word_of(1, 3), 64'd1, 64'd0);
    op(8'd14, OP_FETCH_ADD, word_of(1, 3), 64'd1, 64'd0);
    fadd_queue(slow_word, 4, 8'd100);
    set_history(1'b1);
    wait_quiet(RACE_CYCLES);
    probe(8'd14, 16'd0);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay of a request released without history");

    phase("sequence reset of source 13 with three waiting and sums in flight");
    fadd_queue(slow_word, 8, 8'd100);
    a = random64();
    a[15:0] = 16'd500;
    send(config_beat(8'd13, 16'd2, CFG_SEQUENCE, a));
    next_seq[13] = 16'd500;
    op_at(8'd13, 16'd1, OP_FETCH_ADD, word_of(3, 2), 64'd1, 64'd0);
    require_outcome(sent_uid, ONLY_STALE, "old number after a sequence reset");
    op(8'd13, OP_FETCH_ADD, word_of(3, 2), 64'd5, 64'd0);
    require_outcome(sent_uid, ONLY_OK, "new number after a sequence reset");
    probe(8'd13, 16'd499);
    require_outcome(sent_uid, ONLY_NO_RESULT, "replay of N-1 after a sequence reset");

    phase("unknown codes change nothing");
    for (integer code = 3; code < 16; code = code + 1) begin
      random_op(8'd21, 4, 60, 1);
      config_packet(4'(code), 64'd0);
      require_outcome(sent_uid, ONLY_UNKNOWN, "unknown configuration code");
    end
    op(8'd22, OP_FETCH_ADD, word_of(1, 4), 64'd1, 64'd0);
    require_outcome(sent_uid, ONLY_OK, "request after unknown codes");

    phase("back-to-back packets, one naming a waiting request's source and seq");
    op_at(8'd15, 16'd3, OP_FETCH_ADD, word_of(2, 4), 64'd3, 64'd0);
    send(config_beat(8'd15, 16'd3, CFG_WINDOW, 64'hFFFF_FFFF_FFFF_FFFF));
    send(config_beat(8'd15, 16'd3, CFG_HISTORY, 64'hFFFF_FFFF_FFFF_FFFF));
    send(config_beat(8'd15, 16'd3, 4'd9, 64'd0));
    a = 64'hABCD_0000_0000_0000;
    a[15:0] = 16'h1234;
    send(config_beat(8'd16, 16'd0, CFG_SEQUENCE, a));
    next_seq[16] = 16'h1234;
    op(8'd16, OP_FETCH_ADD, word_of(3, 4), 64'd1, 64'd0);
    require_outcome(sent_uid, ONLY_OK, "request at a sequence reset number");
    for (integer seq = 0; seq < 3; seq = seq + 1) begin
      op_at(8'd15, 16'(seq), OP_FETCH_ADD, word_of(2, 4), 64'(seq), 64'd0);
    end
    next_seq[15] = 16'd4;
    a = 64'hFFFF_FFFF_FFFF_FFFE;
    send(config_beat(8'd17, 16'd0, CFG_WINDOW, a));
    op(8'd17, OP_FETCH_ADD, word_of(1, 4), 64'd1, 64'd0);
    require_outcome(sent_uid, ONLY_WINDOW_OFF, "request with the window disabled by a[0]");
    set_window(1'b1);

    phase("packets around long east stalls, stepped over the last response");
    for (integer gap = -2; gap < 14; gap = gap + 1) begin
      stalled_drain(8'(32 + gap), gap);
    end

    phase("random traffic with every packet kind");
    ready_mode = 1;
    ready_low_pct = 20;
    for (integer i = 0; i < 300; i = i + 1) begin
      if (random_below(100) < 6) begin
        case (random_below(4))
          0: set_window(random_below(4) != 0);
          1: set_history(random_below(4) != 0);
          2: sequence_reset(8'(random_below(8)), 16'(random64()));
          default: config_packet(4'(3 + random_below(13)), random64());
        endcase
      end else if (random_below(100) < 10) begin
        source = 8'(random_below(8));
        op_at(source, next_seq[source] + 16'd1 + 16'(random_below(4)), OP_FETCH_ADD, word_of(1, 5),
              64'd1, 64'd0);
      end else begin
        random_op(8'(random_below(8)), 0, 64, 1);
      end
    end
    ready_mode = 0;
    set_window(1'b1);
    wait_quiet(4);
  endtask

  // Hold the east port for a long stretch with requests of a source on every lane, then send a
  // configuration packet during the stall (gap below 0) or gap cycles after the last response
  // left. An even gap resets the source to the number of its first request here, which is then
  // released again and must replay its own result. An odd gap turns history off around one more
  // request, and the requests that left before the change must still replay.
  task automatic stalled_drain(input [7:0] source, input integer gap);
    reg [15:0] first;
    bit renumber;
    wait_quiet(4);
    first = next_seq[source];
    renumber = ((gap + 2) % 2) == 0;

    // Fill the queues behind the held port
    ready_mode = 2;
    for (integer i = 0; i < 4; i = i + 1) begin
      op(source, OP_FETCH_ADD, word_of(i, 10), 64'(gap + i), 64'd0);
    end
    for (integer i = 0; i < 12; i = i + 1) begin
      random_op(8'(60 + i % 4), 4, 60, 1);
    end
    idle(40);

    // Send the packet
    if (gap >= 0) begin
      ready_mode = 0;
      wait_quiet(0);
      idle(gap);
    end
    if (renumber) begin
      sequence_reset(source, first);
    end else begin
      set_history(1'b0);
    end
    if (gap < 0) begin
      idle(40);
      ready_mode = 0;
    end

    // Release one more request and replay
    if (renumber) begin
      op(source, OP_FETCH_ADD, word_of(0, 10), 64'd100, 64'd0);
      wait_quiet(RACE_CYCLES);
      probe(source, first);
      require_outcome(sent_uid, ONLY_REPLAY, "replay of a number released again after a sequence reset");
      probe(source, first - 16'd1);
      require_outcome(sent_uid, ONLY_NO_RESULT, "replay of N-1 after a sequence reset");
    end else begin
      op(source, OP_FETCH_ADD, word_of(1, 10), 64'd100, 64'd0);
      set_history(1'b1);
      wait_quiet(RACE_CYCLES);
      probe(source, next_seq[source] - 16'd1);
      require_outcome(sent_uid, ONLY_NO_RESULT, "replay of a request released without history");
      for (integer back = 2; back <= 4; back = back + 1) begin
        probe(source, next_seq[source] - 16'(back));
        require_outcome(sent_uid, ONLY_REPLAY, "replay of a request that left before the history change");
      end
    end
    wait_quiet(4);
  endtask

  // Every opcode on every lane and FADD corner cases
  task automatic run_opcodes();
    reg [10:0] offset;
    reg [63:0] old;
    integer vector_count;
    enable_all();

    phase("directed chain on two words of each lane");
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      for (integer bank = 0; bank < 2; bank = bank + 1) begin
        offset = word_of(lane, bank);
        op(8'(lane), OP_SWAP, offset, 64'd5, 64'd0);
        op(8'(lane), OP_FETCH_ADD, offset, 64'hFFFF_FFFF_FFFF_FFFF, 64'd0);
        op(8'(lane), OP_SWAP, offset, 64'd7, 64'd0);
        op(8'(lane), OP_CAS, offset, 64'd7, 64'd9);
        op(8'(lane), OP_CAS, offset, 64'd8, 64'd1);
        op(8'(lane), OP_AND, offset, 64'hC, 64'd0);
        op(8'(lane), OP_OR, offset, 64'h8000_0000_0000_0030, 64'd0);
        op(8'(lane), OP_XOR, offset, 64'h31, 64'd0);
        op(8'(lane), OP_SMIN, offset, 64'hFFFF_FFFF_FFFF_FFFF, 64'd0);
        op(8'(lane), OP_SMIN, offset, 64'h8000_0000_0000_0000, 64'd0);
        op(8'(lane), OP_SMAX, offset, 64'd3, 64'd0);
        op(8'(lane), OP_SMAX, offset, 64'h8000_0000_0000_0000, 64'd0);
        op(8'(lane), OP_UMIN, offset, 64'd2, 64'd0);
        op(8'(lane), OP_UMIN, offset, 64'hFFFF_FFFF_FFFF_FFFF, 64'd0);
        op(8'(lane), OP_UMAX, offset, 64'hFFFF_FFFF_FFFF_FFF0, 64'd0);
        op(8'(lane), OP_UMAX, offset, 64'd10, 64'd0);
        for (integer code = 11; code < 16; code = code + 1) begin
          op(8'(lane), 4'(code), offset, random64(), random64());
          require_outcome(sent_uid, ONLY_UNKNOWN, "unknown opcode");
        end
        op(8'(lane), OP_SWAP, offset, 64'h3FF0_0000_0000_0000, 64'd0);
        op(8'(lane), OP_FADD, offset, 64'h4000_0000_0000_0000, 64'd0);
        op(8'(lane), OP_FETCH_ADD, offset, 64'd0, 64'd0);
      end
    end
    wait_quiet(4);

    phase("random operands, every opcode on every lane");
    init_words(64, 32, 1);
    for (integer i = 0; i < 320; i = i + 1) begin
      offset = 11'(64 + random_below(32));
      old = random64();
      if (random_below(3) == 0 && word_known[offset]) begin
        old = word_value[offset];
      end
      op(8'(i % 16), 4'(i % 16), offset, (i % 16 == 10) ? random_double() : old, random64());
    end
    wait_quiet(4);

    phase("carry chains and single-bit compares at every bit, on every lane");
    operand_patterns();
    wait_quiet(4);

    phase("FADD vectors from the reference model, on every lane");
    $readmemh("tests/cases/fadd_vectors.hex", vectors);
    vector_count = integer'(vectors[0]);
    if (vector_count < 1 || 3 * vector_count + 1 > VECTOR_WORDS) begin
      fail("cannot read tests/cases/fadd_vectors.hex");
    end
    for (integer i = 0; i < vector_count; i = i + 1) begin
      if (fadd64(vectors[1 + 3 * i], vectors[2 + 3 * i]) != vectors[3 + 3 * i]) begin
        fail($sformatf("bench FADD disagrees with vector %0d: %016h + %016h", i,
                       vectors[1 + 3 * i], vectors[2 + 3 * i]));
      end
    end
    for (integer i = 0; i < vector_count; i = i + 1) begin
      for (integer lane = 0; lane < 4; lane = lane + 1) begin
        offset = word_of(lane, 96 + i % 4);
        op(8'(16 + lane), OP_SWAP, offset, vectors[1 + 3 * i], 64'd0);
        op(8'(16 + lane), OP_FADD, offset, vectors[2 + 3 * i], 64'd0);
        if (word_value[offset] != vectors[3 + 3 * i]) begin
          fail($sformatf("bench scenario: vector %0d not applied", i));
        end
      end
    end
    for (integer i = 0; i < 16; i = i + 1) begin
      op(8'd20, OP_SWAP, word_of(i % 4, 96 + i / 4), 64'd0, 64'd0);
    end
    wait_quiet(4);

    phase("long east back-pressure with traffic offered");
    ready_mode = 2;
    fork
      begin
        for (integer i = 0; i < 200; i = i + 1) begin
          random_op(8'(i % 8), 64, 32, 1);
        end
      end
      begin
        idle(400);
        note($sformatf("east port held for 400 cycles: %0d responses owed, req_ready %0d",
                       pending.size(), req_ready));
        ready_mode = 3;
        idle(100);
        ready_mode = 0;
      end
    join
    wait_quiet(4);
  endtask

  // Compare words that differ in bit k alone, and add with a carry out of bit k
  task automatic operand_patterns();
    reg [10:0] offset;
    reg [63:0] bit_k;
    for (integer k = 0; k < 64; k = k + 1) begin
      bit_k = 64'd1 << k;
      for (integer lane = 0; lane < 4; lane = lane + 1) begin
        offset = word_of(lane, 100 + k % 4);
        op(8'(lane), OP_SWAP, offset, 64'd0, 64'd0);
        op(8'(lane), OP_UMIN, offset, bit_k, 64'd0);
        op(8'(lane), OP_SWAP, offset, 64'hFFFF_FFFF_FFFF_FFFF, 64'd0);
        op(8'(lane), OP_SMAX, offset, ~bit_k, 64'd0);
        op(8'(lane), OP_SWAP, offset, 64'h5555_5555_5555_5555, 64'd0);
        op(8'(lane), (k % 2 == 0) ? OP_UMAX : OP_SMIN, offset, 64'h5555_5555_5555_5555 ^ bit_k, 64'd0);
        op(8'(lane), OP_SWAP, offset, bit_k - 64'd1, 64'd0);
        op(8'(lane), OP_FETCH_ADD, offset, 64'd1, 64'd0);
        op(8'(lane), OP_SWAP, offset, 64'hFFFF_FFFF_FFFF_FFFF << k, 64'd0);
        op(8'(lane), OP_FETCH_ADD, offset, bit_k, 64'd0);
      end
    end
  endtask

  // Bursts of eight sums on one word, rotating over the lanes
  task automatic run_bursts();
    integer start_cycle;
    integer count;
    enable_all();
    init_words(0, 128, 1);
    wait_quiet(4);
    count = 0;
    for (integer burst = 0; burst < 100; burst = burst + 1) begin
      for (integer i = 0; i < 8; i = i + 1) begin
        op(8'(burst % 16), OP_FADD, word_of(burst % 4, (burst / 4) % 32), random_double(), 64'd0);
        count = count + 1;
        if (count == 100) begin
          start_cycle = sent_cycle;
        end
        if (count == 700) begin
          require_rate("burst_rate_pct", rate_pct(600, sent_cycle - start_cycle));
        end
      end
    end
    wait_quiet(4);

    phase("operations on fresh words queue behind a full in-flight table");
    for (integer lane = 0; lane < 4; lane = lane + 1) begin
      for (integer round = 0; round < 2; round = round + 1) begin
        queue_pressure(lane, round);
      end
    end
    wait_quiet(4);
  endtask

  // A stream of fresh bank 0 words keeps the in-flight table full, because each of their reads
  // holds off the write-back of that bank, and the input queue deep. Operations that follow one of
  // them on its word then wait in every queue slot while it leaves through lookup.
  task automatic queue_pressure(input integer lane, input integer round);
    reg [10:0] word;
    for (integer i = 0; i < PRESSURE_WORDS; i = i + 1) begin
      word = pressure_word(lane, round, i);
      op(8'(40 + lane), OP_SWAP, word, random_double(), 64'd0);
      if (i >= 20 && i % 11 == 9) begin
        for (integer j = 0; j < 4; j = j + 1) begin
          if (j == 1 && i % 2 == 1) begin
            op(8'(40 + lane), OP_FADD, word, random_double(), 64'd0);
          end else begin
            op(8'(40 + lane), 4'(random_below(10)), word, random64(), random64());
          end
        end
      end
    end
    wait_quiet(8);
    for (integer i = 0; i < PRESSURE_WORDS; i = i + 1) begin
      op(8'(44 + lane), OP_OR, pressure_word(lane, round, i), 64'd0, 64'd0);
    end
  endtask

  function automatic [10:0] pressure_word(input integer lane, input integer round, input integer i);
    return word_of(lane, 2 * i + 256 * ((i + round) % 2));
  endfunction

  // Everything at random: reordering, duplicates, replays, packets, back-pressure
  task automatic run_random();
    integer order [0:23][0:4];
    integer position [0:23];
    integer swap_index;
    integer temporary;
    integer source;
    integer draw;
    reg [7:0] stream;
    reg [15:0] base [0:23];
    enable_all();
    init_words(0, 96, 1);
    for (integer s = 0; s < 24; s = s + 1) begin
      position[s] = 5;
      base[s] = 16'd0;
    end
    for (integer i = 0; i < 1600; i = i + 1) begin
      if (i % 200 == 0) begin
        ready_mode = random_below(4);
        ready_low_pct = 5 + random_below(40);
        if (ready_mode == 2) begin
          ready_mode = 1;
          ready_low_pct = 70;
        end
      end
      draw = random_below(1000);
      source = random_below(24);

      // Spread the streams over the whole state memory
      stream = 8'(source * 11);
      if (position[source] == 5) begin
        base[source] = next_seq[stream];
        for (integer j = 0; j < 5; j = j + 1) begin
          order[source][j] = j;
        end
        for (integer j = 4; j > 0; j = j - 1) begin
          swap_index = random_below(j + 1);
          temporary = order[source][j];
          order[source][j] = order[source][swap_index];
          order[source][swap_index] = temporary;
        end
        position[source] = 0;
        next_seq[stream] = next_seq[stream] + 16'd5;
      end
      if (draw < 12) begin
        case (random_below(5))
          0: set_window(random_below(5) != 0);
          1: set_history(random_below(5) != 0);
          2: begin
            sequence_reset(stream, 16'(random64()));
            position[source] = 5;
          end
          default: config_packet(4'(3 + random_below(13)), random64());
        endcase
      end else if (draw < 60) begin
        probe(stream, base[source] - 16'd1 - 16'(random_below(4)));
      end else if (draw < 100 && position[source] > 0) begin
        probe(stream, base[source] + 16'(order[source][random_below(position[source])]));
      end else if (draw < 110) begin
        probe(stream, base[source] + 16'd5 + 16'(random_below(40000)));
      end else begin
        random_op_at(stream, base[source] + 16'(order[source][position[source]]));
        position[source] = position[source] + 1;
      end
    end
    ready_mode = 0;
    set_window(1'b1);
    wait_quiet(4);
  endtask

  task automatic random_op_at(input [7:0] source, input [15:0] seq);
    reg [15:0] saved;
    saved = next_seq[source];
    next_seq[source] = seq;
    random_op(source, 0, 96, 1);
    next_seq[source] = saved;
  endtask

  //--------------------------------------------------------------------------
  // Run sequence

  task automatic bench_init();
    running = 1'b1;
    cycle = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = 256'd0;
    rsp_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    reset_acted = 1'b0;
    previous_rst_n = 1'b0;
    hold_pending = 1'b0;
    hold_data = 128'd0;
    edges_high = 0;
    ready_seen = 1'b0;
    ready_cycles = 0;
    ready_edge = 0;
    mid_rst_n = 1'b0;
    mid_req_ready = 1'b0;
    mid_valid = 1'b0;
    last_accepted = 1'b0;
    last_accept_uid = -1;
    last_accept_cycle = 0;
    accepted_total = 0;
    departed_total = 0;
    sent_uid = -1;
    sent_cycle = 0;
    ready_mode = 0;
    ready_low_pct = 0;
    ready_hold_low = 1'b0;
    ready_toggle = 1'b0;
    reset_fired = 1'b0;
    expect_first_ready = 1'b1;
    next_uid = 0;
    drain_epoch = 0;
    throughput_pct = 0.0;
    int_latency = 0;
    fp_latency = 0;
    measure_count = 0;
    ladder_latency = 0;
    answer_latency = 0;
    for (integer i = 0; i < 256; i = i + 1) begin
      next_seq[i] = 16'd0;
    end
    for (integer i = 0; i < ENTRIES; i = i + 1) begin
      entry_uid[i] = -1;
      entry_kind[i] = KIND_ANSWER;
      entry_source[i] = 8'd0;
      entry_seq[i] = 16'd0;
      entry_allowed[i] = 16'd0;
      entry_departed[i] = 1'b0;
      entry_depart[i] = 0;
      entry_accept[i] = 0;
    end
    for (integer i = 0; i < 1024; i = i + 1) begin
      store_seq[i] = 16'd0;
      store_opcode[i] = 4'd0;
      store_offset[i] = 11'd0;
      store_a[i] = 64'd0;
      store_b[i] = 64'd0;
      slot_executed[i] = 1'b0;
      slot_value[i] = 64'd0;
      slot_depart[i] = 0;
    end
    for (integer i = 0; i < 2048; i = i + 1) begin
      word_value[i] = 64'd0;
    end
    for (integer i = 0; i < VECTOR_WORDS; i = i + 1) begin
      vectors[i] = 64'd0;
    end
    scoreboard_reset();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    trace = $test$plusargs("trace");
    bench_init();
    traffic_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    ready_state = 64'h94D0_49BB_1331_11EB ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (integer i = 0; i < test_name.len(); i = i + 1) begin
      traffic_state = (traffic_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    end
    cycle_limit = 40000;
    $display("rau_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        while (running) begin
          #(period_ns / 2.0);
          clk = !clk;
        end
      end
      begin
        // Reset from time 0; the first beat is offered while the state memory is cleared
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        case (test_name)
          "workload": run_workload();
          "latency": run_latency();
          "same_word": run_same_word();
          "reorder": run_reorder();
          "history": run_history();
          "overtake": run_overtake();
          "reset": run_reset();
          "config": run_config();
          "opcodes": run_opcodes();
          "bursts": run_bursts();
          "random": run_random();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_quiet(8);
        note($sformatf("%0d beats taken, %0d responses checked, req_ready %0d cycles after reset",
                       accepted_total, departed_total, ready_cycles));
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
        running = 1'b0;
      end
    join_none
  end

endmodule
