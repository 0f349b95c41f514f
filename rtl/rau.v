// Remote atomic unit, top level

module rau (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         req_valid,
  output wire         req_ready,
  input  wire [255:0] req_data,
  output wire         rsp_valid,
  input  wire         rsp_ready,
  output wire [127:0] rsp_data,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Reset pipeline. Every part sees rst_n three registers after the pin (the
  // west register, the station, and the register inside the part), so all
  // parts leave reset on the same edge.
  reg rst_west_q;
  reg rst_station_q;
  reg rst_top_q;

  always @(posedge clk) begin
    rst_west_q <= rst_n;
    rst_station_q <= rst_west_q;
    rst_top_q <= rst_station_q;
  end

  // Hold the port ready and the east valid low from the first edge with rst_n
  // low until the top's own reset has passed, because the logic behind them
  // sees the reset only three edges later.
  wire in_reset = !rst_n | !rst_west_q | !rst_station_q | !rst_top_q;

  // West port
  wire         port_ready;
  wire         arr_valid;
  wire [167:0] arr_data;
  wire         arr_credit;
  wire [2:0]   rel_count;
  wire [3:0]   arr_lane_done;
  wire [3:0]   lane_done_slot;
  wire         window_enable;
  wire         history_enable;
  wire         lane_departed;
  wire         history_busy;
  wire         ack_taken;
  wire         ack_push;
  wire [7:0]   ack_source;
  wire [15:0]  ack_seq;
  wire         ack_known;

  assign req_ready = port_ready & rst_n;

  rau_top_west u_west (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .in_reset       (in_reset),
    .req_take       (req_valid & req_ready),
    .req_data       (req_data[167:0]),
    .port_ready     (port_ready),
    .arr_valid      (arr_valid),
    .arr_data       (arr_data),
    .arr_credit     (arr_credit),
    .rel_count      (rel_count),
    .lane_done      (lane_departed),
    .history_busy   (history_busy),
    .window_enable  (window_enable),
    .history_enable (history_enable),
    .ack_taken      (ack_taken),
    .ack_push       (ack_push),
    .ack_source     (ack_source),
    .ack_seq        (ack_seq),
    .ack_known      (ack_known)
  );

  // Sequencer
  wire [3:0]   seq_op_valid;
  wire [703:0] seq_op_data;
  wire         hist_valid;
  wire         hist_not_executed;
  wire [79:0]  hist_data;
  wire [7:0]   seq_scan_out;
  reg  [3:0]   op_credit_q;

  rau_seq u_seq (
    .clk                (clk),
    .rst_n              (rst_station_q),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (seq_scan_out),
    .arr_valid          (arr_valid),
    .arr_data           (arr_data),
    .arr_credit         (arr_credit),
    .arr_window_enable  (window_enable),
    .arr_history_enable (history_enable),
    .arr_lane_done      (arr_lane_done),
    .arr_lane_slot      ({4{lane_done_slot}}),
    .rel_count          (rel_count),
    .op_valid           (seq_op_valid),
    .op_data            (seq_op_data),
    .op_credit          (op_credit_q),
    .hist_valid         (hist_valid),
    .hist_not_executed  (hist_not_executed),
    .hist_data          (hist_data)
  );

  // Operation bus stations
  // Only the used fields are registered. The reserved bits (166 and 175:171
  // of each lane's beat) are constant at the sequencer, so a station flop on
  // them would hold a constant, and the lanes get zeros there instead.
  reg  [3:0]   op_valid_q;
  reg  [679:0] op_data_q;
  wire [703:0] lane_op_data;
  wire [3:0]   lane_op_credit;

  always @(posedge clk) begin
    op_data_q[169:0] <= {seq_op_data[170:167], seq_op_data[165:0]};
    op_data_q[339:170] <= {seq_op_data[346:343], seq_op_data[341:176]};
    op_data_q[509:340] <= {seq_op_data[522:519], seq_op_data[517:352]};
    op_data_q[679:510] <= {seq_op_data[698:695], seq_op_data[693:528]};
  end

  assign lane_op_data[175:0] = {5'b0, op_data_q[169:166], 1'b0, op_data_q[165:0]};
  assign lane_op_data[351:176] = {5'b0, op_data_q[339:336], 1'b0, op_data_q[335:170]};
  assign lane_op_data[527:352] = {5'b0, op_data_q[509:506], 1'b0, op_data_q[505:340]};
  assign lane_op_data[703:528] = {5'b0, op_data_q[679:676], 1'b0, op_data_q[675:510]};

  always @(posedge clk) begin
    if (!rst_top_q) begin
      op_valid_q <= 4'b0;
      op_credit_q <= 4'b0;
    end else begin
      op_valid_q <= seq_op_valid;
      op_credit_q <= lane_op_credit;
    end
  end

  // Execute lanes
  wire [3:0]   lane_res_valid;
  wire [383:0] lane_res_data;
  wire [3:0]   lane_res_credit;
  wire [7:0]   lane0_scan_out;
  wire [7:0]   lane1_scan_out;
  wire [7:0]   lane2_scan_out;

  rau_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_station_q),
    .scan_en    (scan_en),
    .scan_in    (seq_scan_out),
    .scan_out   (lane0_scan_out),
    .op_valid   (op_valid_q[0]),
    .op_data    (lane_op_data[175:0]),
    .op_credit  (lane_op_credit[0]),
    .res_valid  (lane_res_valid[0]),
    .res_data   (lane_res_data[95:0]),
    .res_credit (lane_res_credit[0])
  );

  rau_lane u_lane1 (
    .clk        (clk),
    .rst_n      (rst_station_q),
    .scan_en    (scan_en),
    .scan_in    (lane0_scan_out),
    .scan_out   (lane1_scan_out),
    .op_valid   (op_valid_q[1]),
    .op_data    (lane_op_data[351:176]),
    .op_credit  (lane_op_credit[1]),
    .res_valid  (lane_res_valid[1]),
    .res_data   (lane_res_data[191:96]),
    .res_credit (lane_res_credit[1])
  );

  rau_lane u_lane2 (
    .clk        (clk),
    .rst_n      (rst_station_q),
    .scan_en    (scan_en),
    .scan_in    (lane1_scan_out),
    .scan_out   (lane2_scan_out),
    .op_valid   (op_valid_q[2]),
    .op_data    (lane_op_data[527:352]),
    .op_credit  (lane_op_credit[2]),
    .res_valid  (lane_res_valid[2]),
    .res_data   (lane_res_data[287:192]),
    .res_credit (lane_res_credit[2])
  );

  rau_lane u_lane3 (
    .clk        (clk),
    .rst_n      (rst_station_q),
    .scan_en    (scan_en),
    .scan_in    (lane2_scan_out),
    .scan_out   (scan_out),
    .op_valid   (op_valid_q[3]),
    .op_data    (lane_op_data[703:528]),
    .op_credit  (lane_op_credit[3]),
    .res_valid  (lane_res_valid[3]),
    .res_data   (lane_res_data[383:288]),
    .res_credit (lane_res_credit[3])
  );

  // Result queues
  wire [3:0]   head_valid;
  wire [383:0] head_data;
  wire [3:0]   head_pop;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : result
      rau_top_result_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_top_q),
        .scan_en    (scan_en),
        .res_valid  (lane_res_valid[lane]),
        .res_data   (lane_res_data[lane*96 +: 96]),
        .res_credit (lane_res_credit[lane]),
        .head_valid (head_valid[lane]),
        .head_data  (head_data[lane*96 +: 96]),
        .pop        (head_pop[lane])
      );
    end
  endgenerate

  // Merge and east port
  wire         east_ack_taken;
  wire         east_history_busy;

  rau_top_east u_east (
    .clk               (clk),
    .rst_n             (rst_top_q),
    .in_reset          (in_reset),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .ack_push          (ack_push),
    .ack_source        (ack_source),
    .ack_seq           (ack_seq),
    .ack_known         (ack_known),
    .ack_taken         (east_ack_taken),
    .history_enable    (history_enable),
    .history_busy      (east_history_busy),
    .lane_done         (arr_lane_done),
    .lane_slot         (lane_done_slot),
    .hist_valid        (hist_valid),
    .hist_not_executed (hist_not_executed),
    .hist_data         (hist_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_data          (rsp_data)
  );

  // Return stations
  // The drain test's signals from the east strip pass three stations, one
  // at each turn of their route round the sequencer, because the route is
  // about 510 um long. The departure pulse and the history busy flag share
  // the stations, so the drain test still sees the flag rise on the edge at
  // which the count falls. The sequencer's own departure pulses skip them,
  // because an FADD already holds its lane slot for all 16 cycles of the
  // slot loop.
  reg [2:0] return_first_q;
  reg [2:0] return_second_q;
  reg [2:0] return_third_q;

  always @(posedge clk) begin
    if (!rst_top_q) begin
      return_first_q <= 3'b0;
      return_second_q <= 3'b0;
      return_third_q <= 3'b0;
    end else begin
      return_first_q <= {east_ack_taken, east_history_busy, |arr_lane_done};
      return_second_q <= return_first_q;
      return_third_q <= return_second_q;
    end
  end

  assign lane_departed = return_third_q[0];
  assign history_busy = return_third_q[1];
  assign ack_taken = return_third_q[2];

endmodule
