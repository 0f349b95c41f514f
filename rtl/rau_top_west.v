// West port and configuration

module rau_top_west (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_reset,
  input  wire         req_take,
  input  wire [167:0] req_data,
  output reg          port_ready,
  output wire         arr_valid,
  output wire [167:0] arr_data,
  input  wire         arr_credit,
  input  wire [2:0]   rel_count,
  input  wire         lane_done,
  input  wire         history_busy,
  output reg          window_enable,
  output reg          history_enable,
  input  wire         ack_taken,
  output wire         ack_push,
  output wire [7:0]   ack_source,
  output wire [15:0]  ack_seq,
  output wire         ack_known
);

  reg         beat_valid;
  reg [167:0] beat_data;
  reg [3:0]   credits;
  reg [7:0]   outstanding;
  reg         reset_sent;
  reg         ack_waiting;

  wire       beat_config = beat_data[167];
  wire [3:0] beat_code = beat_data[142:139];
  wire       beat_known = beat_code < 4'd3;
  wire       beat_sequence_reset = beat_code == 4'd2;

  // drain test
  wire drained = (credits == 4'd8) & (outstanding == 8'd0) & !history_busy;

  // send an atomic beat, or a drained sequence reset
  wire send_atomic = beat_valid & !beat_config & (credits != 4'd0);
  wire send_reset = beat_valid & beat_config & beat_sequence_reset & !reset_sent & drained;
  wire finish = beat_valid & beat_config & drained & !ack_waiting & (!beat_sequence_reset | reset_sent);

  assign arr_valid = send_atomic | send_reset;
  assign arr_data = beat_data;

  wire beat_leave = send_atomic | finish;

  // Load the port register whenever ready is high. The ready register looks
  // one beat ahead (the credit count after this edge and the kind of the beat
  // being taken), so the register is free or leaving whenever ready is high,
  // and no skid entry is needed.
  always @(posedge clk) begin
    if (port_ready) begin
      beat_data <= req_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (req_take) begin
      beat_valid <= 1'b1;
    end else if (beat_leave) begin
      beat_valid <= 1'b0;
    end
  end

  // count arrival credits
  wire [3:0] credits_next = credits + {3'b0, arr_credit} - {3'b0, arr_valid};

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd0;
    end else begin
      credits <= credits_next;
    end
  end

  // hold ready low behind a configuration packet
  wire next_config = req_take ? req_data[167] : beat_valid & beat_config & !finish;

  always @(posedge clk) begin
    if (in_reset) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= !next_config & (credits_next != 4'd0);
    end
  end

  // Count released operations not yet answered. Fewer than 252 operations are
  // ever on their way, so 8 bits hold the count.
  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding + {5'b0, rel_count} - {7'b0, lane_done};
    end
  end

  // apply the configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_sent <= 1'b0;
    end else if (finish) begin
      reset_sent <= 1'b0;
    end else if (send_reset) begin
      reset_sent <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      window_enable <= 1'b0;
    end else if (finish & (beat_code == 4'd0)) begin
      window_enable <= beat_data[0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      history_enable <= 1'b0;
    end else if (finish & (beat_code == 4'd1)) begin
      history_enable <= beat_data[0];
    end
  end

  // Wait for the merge to take the last acknowledgement
  // The merge holds one acknowledgement, and its own busy flag would arrive
  // through the return stations after a second packet could be applied. The
  // flag is therefore kept here, set with the change and cleared by the
  // merge's pulse.
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_waiting <= 1'b0;
    end else if (finish) begin
      ack_waiting <= 1'b1;
    end else if (ack_taken) begin
      ack_waiting <= 1'b0;
    end
  end

  // Acknowledge through the merge
  // The acknowledgement is registered here, because the merge sits in the
  // east strip and the drain test already waits on signals from there.
  reg        ack_push_q;
  reg [7:0]  ack_source_q;
  reg [15:0] ack_seq_q;
  reg        ack_known_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_push_q <= 1'b0;
    end else begin
      ack_push_q <= finish;
    end
  end

  always @(posedge clk) begin
    ack_source_q <= beat_data[166:159];
    ack_seq_q <= beat_data[158:143];
    ack_known_q <= beat_known;
  end

  assign ack_push = ack_push_q;
  assign ack_source = ack_source_q;
  assign ack_seq = ack_seq_q;
  assign ack_known = ack_known_q;

endmodule
