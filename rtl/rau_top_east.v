// Response merge, east port and history return

module rau_top_east (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_reset,
  input  wire [3:0]   head_valid,
  input  wire [383:0] head_data,
  output wire [3:0]   head_pop,
  input  wire         ack_push,
  input  wire [7:0]   ack_source,
  input  wire [15:0]  ack_seq,
  input  wire         ack_known,
  output reg          ack_taken,
  input  wire         history_enable,
  output wire         history_busy,
  output reg  [3:0]   lane_done,
  output reg  [3:0]   lane_slot,
  output reg          hist_valid,
  output reg          hist_not_executed,
  output reg  [79:0]  hist_data,
  output reg          rsp_valid,
  input  wire         rsp_ready,
  output wire [127:0] rsp_data
);

  // Beat layout: lane one-hot (99:96), lane slot (95:92), status (91:88),
  // source (87:80), seq (79:64), value (63:0).
  localparam WIDTH = 100;

  reg             ack_busy;
  reg [7:0]       ack_source_q;
  reg [15:0]      ack_seq_q;
  reg             ack_known_q;
  reg [4:0]       priority_mask;
  reg [WIDTH-1:0] east_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;
  reg             station_valid;
  reg             station_not_executed;
  reg [79:0]      station_data;
  reg [1:0]       history_tail;

  // hold the acknowledgement
  always @(posedge clk) begin
    if (ack_push) begin
      ack_source_q <= ack_source;
      ack_seq_q <= ack_seq;
      ack_known_q <= ack_known;
    end
  end

  // pick round robin, starting after the last grant
  wire [4:0] request = {ack_busy, head_valid};
  wire [4:0] masked = request & priority_mask;
  wire [4:0] pick = (|masked) ? masked : request;
  wire [4:0] grant = pick & (~pick + 5'd1);
  wire       fire = (|request) & !skid_valid;

  assign head_pop = grant[3:0] & {4{fire}};

  always @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 5'b11111;
    end else if (fire) begin
      priority_mask <= ~(grant | (grant - 5'd1));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_busy <= 1'b0;
    end else if (ack_push) begin
      ack_busy <= 1'b1;
    end else if (fire & grant[4]) begin
      ack_busy <= 1'b0;
    end
  end

  // report the acknowledgement taken
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_taken <= 1'b0;
    end else begin
      ack_taken <= fire & grant[4];
    end
  end

  // merge the granted beat
  reg [WIDTH-1:0] merged;
  integer lane;

  // An acknowledgement's status is 7 or 6, which differ only in the low
  // bit, so only that bit is carried from the west strip.
  always @(*) begin
    merged = {4'b0, 4'b0, 3'b011, ack_known_q, ack_source_q, ack_seq_q, 64'b0} & {WIDTH{grant[4]}};
    for (lane = 0; lane < 4; lane = lane + 1) begin
      merged[95:0] = merged[95:0] | (head_data[lane*96 +: 96] & {96{grant[lane]}});
    end
    merged[99:96] = grant[3:0];
  end

  // load the east port register, or its skid entry while the host stalls
  wire east_open = !rsp_valid | rsp_ready;

  always @(posedge clk) begin
    if (east_open) begin
      east_data <= skid_valid ? skid_data : merged;
    end
  end

  always @(posedge clk) begin
    if (!skid_valid & !east_open) begin
      skid_data <= merged;
    end
  end

  // Clear the port valid from the pin reset onwards, before the top's own
  // reset arrives, so no beat of the old traffic is offered after the reset.
  always @(posedge clk) begin
    if (in_reset) begin
      rsp_valid <= 1'b0;
    end else if (east_open) begin
      rsp_valid <= skid_valid | fire;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (east_open) begin
      skid_valid <= 1'b0;
    end else if (fire) begin
      skid_valid <= 1'b1;
    end
  end

  assign rsp_data = {36'b0, east_data[91:0]};

  // report lane responses that left
  wire east_leave = rsp_valid & rsp_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_done <= 4'b0;
    end else begin
      lane_done <= east_data[99:96] & {4{east_leave}};
    end
  end

  always @(posedge clk) begin
    lane_slot <= east_data[95:92];
  end

  // return history over two stations
  // Exactly the released requests come back from a lane with OK, WINDOW_OFF
  // or UNKNOWN_OPCODE. An acknowledgement can carry UNKNOWN_OPCODE too, so
  // the lane bits take part.
  wire [3:0] east_status = east_data[91:88];
  wire       east_not_executed = (east_status == 4'd5) | (east_status == 4'd6);
  wire       east_record = (|east_data[99:96]) & ((east_status == 4'd0) | east_not_executed);

  always @(posedge clk) begin
    station_not_executed <= east_not_executed;
    station_data <= {east_data[71:64], east_data[87:80], east_data[63:0]};
    hist_not_executed <= station_not_executed;
    hist_data <= station_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
      hist_valid <= 1'b0;
    end else begin
      station_valid <= east_leave & east_record & history_enable;
      hist_valid <= station_valid;
    end
  end

  // Keep the drain waiting 3 cycles after a history write leaves, while the
  // sequencer applies it.
  always @(posedge clk) begin
    if (!rst_n) begin
      history_tail <= 2'd0;
    end else if (hist_valid) begin
      history_tail <= 2'd3;
    end else if (history_tail != 2'd0) begin
      history_tail <= history_tail - 2'd1;
    end
  end

  // Register the busy flag before the return stations. It then ends a cycle
  // later, which only lengthens the wait.
  reg history_busy_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      history_busy_q <= 1'b0;
    end else begin
      history_busy_q <= station_valid | hist_valid | (history_tail != 2'd0);
    end
  end

  assign history_busy = history_busy_q;

endmodule
