--- a/tb/rau_tb.sv
+++ b/tb/rau_tb.sv
@@ -16,6 +16,7 @@
   localparam [3:0] OP_UMIN = 4'd8;
   localparam [3:0] OP_UMAX = 4'd9;
   localparam [3:0] OP_FADD = 4'd10;
+  localparam [3:0] OP_FETCH_ADD_SAT = 4'd11;
 
   // Configuration codes
   localparam [3:0] CFG_WINDOW = 4'd0;
@@ -63,6 +64,7 @@
   localparam integer FADD_INTERVAL = 5;
   localparam real RATE_LIMIT_PCT = 99.5;
   localparam [63:0] CANONICAL_NAN = 64'h7FF8000000000000;
+  localparam [63:0] ALL_ONES = 64'hFFFF_FFFF_FFFF_FFFF;
 
   // Bench sizes
   localparam integer ENTRIES = 4096;
@@ -204,6 +206,7 @@
   integer int_latency;
   integer fp_latency;
   integer measure_count;
+  integer saturation_count;
   integer ladder_latency;
   integer answer_latency;
 
@@ -258,6 +261,12 @@
     return bits;
   endfunction
 
+  function automatic [63:0] saturating_add(input [63:0] old, input [63:0] a);
+    reg [64:0] sum;
+    sum = {1'b0, old} + {1'b0, a};
+    return sum[64] ? ALL_ONES : sum[63:0];
+  endfunction
+
   function automatic [63:0] execute(input [3:0] opcode, input [63:0] old, input [63:0] a,
                                     input [63:0] b);
     case (opcode)
@@ -272,6 +281,7 @@
       OP_UMIN: return (old <= a) ? old : a;
       OP_UMAX: return (old >= a) ? old : a;
       OP_FADD: return fadd64(old, a);
+      OP_FETCH_ADD_SAT: return saturating_add(old, a);
       default: return old;
     endcase
   endfunction
@@ -397,10 +407,10 @@
     if (!window_enable) begin
       entry_allowed[k][ST_WINDOW_OFF] = 1'b1;
       // Both statuses describe this request; the specification ranks neither.
-      if (opcode > OP_FADD) begin
+      if (opcode > OP_FETCH_ADD_SAT) begin
         entry_allowed[k][ST_UNKNOWN] = 1'b1;
       end
-    end else if (opcode > OP_FADD) begin
+    end else if (opcode > OP_FETCH_ADD_SAT) begin
       entry_allowed[k][ST_UNKNOWN] = 1'b1;
     end else begin
       entry_allowed[k][ST_OK] = 1'b1;
@@ -971,6 +981,22 @@
     end
   endtask
 
+  function automatic [3:0] random_integer_opcode();
+    reg [3:0] opcode;
+    opcode = 4'(random_below(11));
+    return (opcode == OP_FADD) ? OP_FETCH_ADD_SAT : opcode;
+  endfunction
+
+  // Saturating add operand: the word's complement give or take two (sums of 2^64 - 3 to 2^64 + 1),
+  // a random word, or a random word shifted down
+  function automatic [63:0] saturating_operand(input [10:0] offset);
+    case (random_below(3))
+      0: return ~word_value[offset] + 64'(random_below(5)) - 64'd2;
+      1: return random64();
+      default: return random64() >> random_below(64);
+    endcase
+  endfunction
+
   // Random request on one of the given words
   task automatic random_op(input [7:0] source, input integer first, input integer count,
                            input integer stride);
@@ -981,9 +1007,11 @@
     offset = 11'(first + random_below(count) * stride);
     draw = random_below(100);
     if (draw < 2) begin
-      opcode = 4'(11 + random_below(5));
+      opcode = 4'(12 + random_below(4));
     end else if (draw < 16) begin
       opcode = OP_FADD;
+    end else if (draw < 26) begin
+      opcode = OP_FETCH_ADD_SAT;
     end else begin
       opcode = 4'(random_below(10));
     end
@@ -991,6 +1019,9 @@
     if (opcode == OP_CAS && word_known[offset] && random_below(2) == 0) begin
       a = word_value[offset];
     end
+    if (opcode == OP_FETCH_ADD_SAT) begin
+      a = saturating_operand(offset);
+    end
     op(source, opcode, offset, a, random_double());
   endtask
 
@@ -1175,12 +1206,16 @@
         measure(8'(lane), OP_FETCH_ADD, offset, random64());
         measure(8'(lane), OP_CAS, offset, word_value[offset]);
         measure(8'(lane), OP_SMAX, offset, random64());
+        measure(8'(lane), OP_FETCH_ADD_SAT, offset, random64() >> 8);
+        measure(8'(lane), OP_FETCH_ADD_SAT, offset, ALL_ONES);
         measure(8'(lane), OP_FADD, word_of(lane, 2 + bank), random_double());
         measure(8'(lane), OP_FADD, word_of(lane, 2 + bank), random_double());
       end
     end
-    for (integer opcode = 0; opcode < 10; opcode = opcode + 1) begin
-      measure(8'd9, 4'(opcode), word_of(opcode % 4, 1), random64());
+    for (integer opcode = 0; opcode < 12; opcode = opcode + 1) begin
+      if (opcode != OP_FADD) begin
+        measure(8'd9, 4'(opcode), word_of(opcode % 4, 1), random64());
+      end
     end
     wait_quiet(4);
 
@@ -1232,7 +1267,7 @@
     phase("integer updates every cycle on one word");
     offset = word_of(1, 3);
     for (integer i = 0; i < 400; i = i + 1) begin
-      op(8'(i % 4), 4'(random_below(10)), offset, random64(), random64());
+      op(8'(i % 4), random_integer_opcode(), offset, random64(), random64());
       if (i == 50) begin
         start_cycle = sent_cycle;
       end
@@ -1240,6 +1275,41 @@
     require_rate("same_word_int_rate_pct", rate_pct(349, sent_cycle - start_cycle));
     wait_quiet(4);
 
+    phase("saturating adds every cycle on one word of each lane, among fetch-adds, swaps and CAS");
+    for (integer i = 0; i < 400; i = i + 1) begin
+      offset = word_of(i / 100, 6);
+      if (i % 100 == 0) begin
+        op(8'd20, OP_SWAP, offset, ALL_ONES - 64'd2, 64'd0);
+      end
+      near_top_op(8'(20 + i % 4), offset);
+      if (i == 50) begin
+        start_cycle = sent_cycle;
+      end
+    end
+    require_rate("same_word_sat_rate_pct", rate_pct(352, sent_cycle - start_cycle));
+    wait_quiet(4);
+
+    phase("every kind of operation 1 to 6 cycles behind a saturating add on the same word");
+    for (integer lane = 0; lane < 4; lane = lane + 1) begin
+      offset = word_of(lane, 7);
+      for (integer gap = 1; gap <= 6; gap = gap + 1) begin
+        for (integer kind = 0; kind < 5; kind = kind + 1) begin
+          op(8'd24, OP_SWAP, offset, ALL_ONES - 64'(random_below(4)), 64'd0);
+          op(8'd24, OP_FETCH_ADD_SAT, offset, ~word_value[offset] + 64'((gap + kind) % 4) - 64'd1,
+             random64());
+          idle(gap - 1);
+          case (kind)
+            0: op(8'd24, OP_FETCH_ADD, offset, 64'd1, 64'd0);
+            1: op(8'd24, OP_CAS, offset, word_value[offset], random64());
+            2: op(8'd24, OP_FADD, offset, random_double(), 64'd0);
+            3: op(8'd24, OP_FETCH_ADD_SAT, offset, 64'd0, random64());
+            default: op(8'd24, OP_SWAP, offset, random64(), 64'd0);
+          endcase
+        end
+      end
+    end
+    wait_quiet(4);
+
     phase("back-to-back FADDs on one word leave once every 5 cycles");
     offset = word_of(2, 5);
     for (integer i = 0; i < 40; i = i + 1) begin
@@ -1309,7 +1379,7 @@
         wait_quiet(4);
         first_uid = next_uid;
         for (integer i = 0; i < 6; i = i + 1) begin
-          op(8'd16, 4'(random_below(10)), word_of(lane, 21), random64(), random64());
+          op(8'd16, random_integer_opcode(), word_of(lane, 21), random64(), random64());
           idle(gap - 1);
         end
         wait_quiet(0);
@@ -1331,7 +1401,7 @@
         if (gap % 2 == 0) begin
           op(8'd17, OP_FADD, offset, random_double(), 64'd0);
         end else begin
-          op(8'd17, 4'(random_below(10)), offset, random64(), random64());
+          op(8'd17, random_integer_opcode(), offset, random64(), random64());
         end
         op(8'd17, OP_SWAP, offset, random_double(), 64'd0);
         idle(gap % 3);
@@ -1354,6 +1424,24 @@
     wait_quiet(4);
   endtask
 
+  // One operation of a stream that keeps its word near 2^64 - 1: saturating adds whose sums land
+  // on 2^64 - 3 to 2^64 + 1, overflow far or add little, fetch-adds that step down or wrap through
+  // zero, and swaps and compare-and-swaps that set the word near the top
+  task automatic near_top_op(input [7:0] source, input [10:0] offset);
+    reg [63:0] old;
+    old = word_value[offset];
+    case (random_below(12))
+      0, 1, 2, 3: op(source, OP_FETCH_ADD_SAT, offset, ~old + 64'(random_below(5)) - 64'd2, random64());
+      4: op(source, OP_FETCH_ADD_SAT, offset, random64() | 64'h8000_0000_0000_0000, random64());
+      5: op(source, OP_FETCH_ADD_SAT, offset, 64'(random_below(3)), random64());
+      6, 7: op(source, OP_FETCH_ADD, offset, (random_below(2) == 0) ? 64'd1 : ALL_ONES - 64'(random_below(3)),
+               64'd0);
+      8, 9: op(source, OP_SWAP, offset, ALL_ONES - 64'(random_below(6)), 64'd0);
+      default: op(source, OP_CAS, offset, (random_below(4) == 0) ? old ^ 64'd1 : old,
+                  ALL_ONES - 64'(random_below(6)));
+    endcase
+  endtask
+
   // Largest latency of the released requests from first_uid on
   function automatic integer worst_latency(input integer first_uid);
     integer worst;
@@ -1625,7 +1713,7 @@
       pattern = 4'(source) ^ 4'(source >> 4);
       for (integer i = 0; i < 4; i = i + 1) begin
         base = next_seq[source];
-        op(8'(source), pattern[base[1:0]] ? 4'(11 + random_below(5)) : 4'(random_below(10)),
+        op(8'(source), pattern[base[1:0]] ? 4'(12 + random_below(4)) : random_integer_opcode(),
            11'(source * 4 + i), random64(), random64());
       end
     end
@@ -2440,7 +2528,9 @@
         op(8'(lane), OP_UMIN, offset, 64'hFFFF_FFFF_FFFF_FFFF, 64'd0);
         op(8'(lane), OP_UMAX, offset, 64'hFFFF_FFFF_FFFF_FFF0, 64'd0);
         op(8'(lane), OP_UMAX, offset, 64'd10, 64'd0);
-        for (integer code = 11; code < 16; code = code + 1) begin
+        op(8'(lane), OP_FETCH_ADD_SAT, offset, ALL_ONES, random64());
+        require_outcome(sent_uid, ONLY_OK, "saturating fetch-add");
+        for (integer code = 12; code < 16; code = code + 1) begin
           op(8'(lane), 4'(code), offset, random64(), random64());
           require_outcome(sent_uid, ONLY_UNKNOWN, "unknown opcode");
         end
@@ -2451,6 +2541,22 @@
     end
     wait_quiet(4);
 
+    phase("saturating fetch-add at and around 2^64 - 1, on every lane");
+    for (integer lane = 0; lane < 4; lane = lane + 1) begin
+      saturation_cases(lane);
+    end
+    wait_quiet(4);
+
+    phase("carries out of every byte, into and short of saturation, on every lane");
+    for (integer lane = 0; lane < 4; lane = lane + 1) begin
+      byte_carries(lane);
+    end
+    wait_quiet(4);
+
+    phase("saturating adds replay their old word, and are not executed with the window off");
+    saturating_replays(8'd36, word_of(2, 12));
+    wait_quiet(4);
+
     phase("random operands, every opcode on every lane");
     init_words(64, 32, 1);
     for (integer i = 0; i < 320; i = i + 1) begin
@@ -2514,7 +2620,115 @@
     wait_quiet(4);
   endtask
 
-  // Compare words that differ in bit k alone, and add with a carry out of bit k
+  // Set a word, add to it with saturation, and read it back 0 to 4 or 14 idle cycles later
+  task automatic saturation_case(input integer lane, input [63:0] old, input [63:0] a,
+                                 input [63:0] sum);
+    reg [10:0] offset;
+    integer gap;
+    if (saturating_add(old, a) != sum) begin
+      fail($sformatf("bench saturating add gives %016h for %016h + %016h, not %016h",
+                     saturating_add(old, a), old, a, sum));
+    end
+    offset = word_of(lane, 8 + saturation_count % 4);
+    gap = (saturation_count % 6 == 5) ? 14 : saturation_count % 6;
+    saturation_count = saturation_count + 1;
+    op(8'(32 + lane), OP_SWAP, offset, old, 64'd0);
+    op(8'(32 + lane), OP_FETCH_ADD_SAT, offset, a, random64());
+    idle(gap);
+    op(8'(32 + lane), OP_OR, offset, 64'd0, 64'd0);
+  endtask
+
+  task automatic saturation_cases(input integer lane);
+    // Sums of 2^64 - 2
+    saturation_case(lane, 64'hFFFF_FFFF_FFFF_FFFD, 64'd1, 64'hFFFF_FFFF_FFFF_FFFE);
+    saturation_case(lane, 64'd0, 64'hFFFF_FFFF_FFFF_FFFE, 64'hFFFF_FFFF_FFFF_FFFE);
+    saturation_case(lane, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFE, 64'hFFFF_FFFF_FFFF_FFFE);
+    saturation_case(lane, 64'hFFFF_FFFF_0000_0000, 64'h0000_0000_FFFF_FFFE, 64'hFFFF_FFFF_FFFF_FFFE);
+
+    // Sums of 2^64 - 1
+    saturation_case(lane, 64'hFFFF_FFFF_FFFF_FFFE, 64'd1, ALL_ONES);
+    saturation_case(lane, 64'd0, ALL_ONES, ALL_ONES);
+    saturation_case(lane, 64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA, ALL_ONES);
+    saturation_case(lane, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF, ALL_ONES);
+    saturation_case(lane, 64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210, ALL_ONES);
+
+    // Sums of 2^64
+    saturation_case(lane, ALL_ONES, 64'd1, ALL_ONES);
+    saturation_case(lane, 64'd1, ALL_ONES, ALL_ONES);
+    saturation_case(lane, 64'hFFFF_FFFF_FFFF_FFFE, 64'd2, ALL_ONES);
+    saturation_case(lane, 64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000, ALL_ONES);
+    saturation_case(lane, 64'h5555_5555_5555_5556, 64'hAAAA_AAAA_AAAA_AAAA, ALL_ONES);
+    saturation_case(lane, 64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0001, ALL_ONES);
+
+    // Sums far past 2^64
+    saturation_case(lane, ALL_ONES, ALL_ONES, ALL_ONES);
+    saturation_case(lane, 64'h8000_0000_0000_0001, ALL_ONES, ALL_ONES);
+    saturation_case(lane, 64'hFEDC_BA98_7654_3210, 64'h8000_0000_0000_0000, ALL_ONES);
+    saturation_case(lane, 64'hC000_0000_0000_0000, 64'h4000_0000_0000_0001, ALL_ONES);
+    saturation_case(lane, 64'h9000_0000_0000_0000, 64'h9000_0000_0000_0000, ALL_ONES);
+
+    // Zero operand
+    saturation_case(lane, ALL_ONES, 64'd0, ALL_ONES);
+    saturation_case(lane, 64'hFFFF_FFFF_FFFF_FFFE, 64'd0, 64'hFFFF_FFFF_FFFF_FFFE);
+    saturation_case(lane, 64'd0, 64'd0, 64'd0);
+    saturation_case(lane, 64'h1234_5678_9ABC_DEF0, 64'd0, 64'h1234_5678_9ABC_DEF0);
+
+    // Sums into bit 63 that do not overflow
+    saturation_case(lane, 64'h7FFF_FFFF_FFFF_FFFF, 64'd1, 64'h8000_0000_0000_0000);
+    saturation_case(lane, 64'h4000_0000_0000_0000, 64'h4000_0000_0000_0000, 64'h8000_0000_0000_0000);
+    saturation_case(lane, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFD, 64'hFFFF_FFFF_FFFF_FFFD);
+    saturation_case(lane, 64'd100, 64'd23, 64'd123);
+  endtask
+
+  // For every byte k: a carry rippling out of bytes 0 to k, one out of the top bit of byte k, one
+  // from byte k out of bit 63, the same bytes one and two short of it, and a carry from below
+  // stopped by a clear byte k
+  task automatic byte_carries(input integer lane);
+    reg [63:0] unit;
+    reg [63:0] above;
+    for (integer k = 0; k < 8; k = k + 1) begin
+      unit = 64'd1 << (8 * k);
+      above = (k == 7) ? ALL_ONES : unit << 8;
+      saturation_case(lane, (k == 7) ? ALL_ONES : above - 64'd1, 64'd1, above);
+      saturation_case(lane, unit << 7, unit << 7, above);
+      saturation_case(lane, ALL_ONES << (8 * k), unit, ALL_ONES);
+      saturation_case(lane, ALL_ONES << (8 * k), unit - 64'd1, ALL_ONES);
+      if (k > 0) begin
+        saturation_case(lane, ALL_ONES << (8 * k), unit - 64'd2, ALL_ONES - 64'd1);
+      end
+      saturation_case(lane, ~(64'hFF << (8 * k)), 64'd1,
+                      ((k == 7) ? 64'd0 : ALL_ONES << (8 * k + 8)) | unit);
+    end
+  endtask
+
+  // An executed saturating add replays its old word, one released with the window off replays
+  // as not executed and leaves the word as it was
+  task automatic saturating_replays(input [7:0] source, input [10:0] offset);
+    reg [15:0] first;
+    first = next_seq[source];
+    op(source, OP_SWAP, offset, ALL_ONES - 64'd1, 64'd0);
+    op(source, OP_FETCH_ADD_SAT, offset, 64'd5, random64());
+    set_window(1'b0);
+    op(source, OP_FETCH_ADD_SAT, offset, 64'd1, random64());
+    require_outcome(sent_uid, ONLY_WINDOW_OFF, "saturating fetch-add with the window off");
+    set_window(1'b1);
+    op(source, 4'(12 + random_below(4)), offset, random64(), random64());
+    require_outcome(sent_uid, ONLY_UNKNOWN, "spare opcode");
+    op(source, OP_FETCH_ADD_SAT, offset, 64'd0, random64());
+    require_outcome(sent_uid, ONLY_OK, "saturating fetch-add of zero");
+    wait_quiet(RACE_CYCLES);
+    probe(source, first + 16'd1);
+    require_outcome(sent_uid, ONLY_REPLAY, "replay of a saturating fetch-add");
+    probe(source, first + 16'd2);
+    require_outcome(sent_uid, ONLY_NOT_EXECUTED, "replay of a saturating fetch-add with the window off");
+    probe(source, first + 16'd3);
+    require_outcome(sent_uid, ONLY_NOT_EXECUTED, "replay of a spare opcode");
+    probe(source, first + 16'd4);
+    require_outcome(sent_uid, ONLY_REPLAY, "replay of a saturating fetch-add of zero");
+  endtask
+
+  // Compare words that differ in bit k alone, and add with a carry out of bit k, wrapping or
+  // saturating, or with a carry stopped at bit k
   task automatic operand_patterns();
     reg [10:0] offset;
     reg [63:0] bit_k;
@@ -2532,8 +2746,17 @@
         op(8'(lane), OP_FETCH_ADD, offset, 64'd1, 64'd0);
         op(8'(lane), OP_SWAP, offset, 64'hFFFF_FFFF_FFFF_FFFF << k, 64'd0);
         op(8'(lane), OP_FETCH_ADD, offset, bit_k, 64'd0);
+        op(8'(lane), OP_SWAP, offset, ALL_ONES << k, 64'd0);
+        op(8'(lane), OP_FETCH_ADD_SAT, offset, bit_k, random64());
+        op(8'(lane), OP_SWAP, offset, ~bit_k, 64'd0);
+        op(8'(lane), OP_FETCH_ADD_SAT, offset, 64'd1, random64());
       end
     end
+
+    // Read the last sums
+    for (integer i = 0; i < 16; i = i + 1) begin
+      op(8'(i % 4), OP_OR, word_of(i % 4, 100 + i / 4), 64'd0, 64'd0);
+    end
   endtask
 
   // Bursts of eight sums on one word, rotating over the lanes
@@ -2580,7 +2803,7 @@
           if (j == 1 && i % 2 == 1) begin
             op(8'(40 + lane), OP_FADD, word, random_double(), 64'd0);
           end else begin
-            op(8'(40 + lane), 4'(random_below(10)), word, random64(), random64());
+            op(8'(40 + lane), random_integer_opcode(), word, random64(), random64());
           end
         end
       end
@@ -2716,6 +2939,7 @@
     int_latency = 0;
     fp_latency = 0;
     measure_count = 0;
+    saturation_count = 0;
     ladder_latency = 0;
     answer_latency = 0;
     for (integer i = 0; i < 256; i = i + 1) begin
