// Lane result buffer and credits

module rau_lane_result (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        issue_valid,
  output wire        issue_enable,
  input  wire        result_valid,
  input  wire        result_ready,
  input  wire [95:0] result_data,
  output wire [2:0]  append_slot,
  input  wire        done_valid,
  input  wire [2:0]  done_slot,
  input  wire        res_credit,
  output wire        res_valid,
  output wire [95:0] res_data
);

  // Each issued operation counts against the buffer until its result is sent, so the buffer
  // never overflows while the top holds back credits.
  localparam DEPTH = 8;
  localparam CREDITS = 6;

  // Count credits and owed results
  reg       credit_in;
  reg [2:0] credits;
  reg [3:0] owed;
  wire      send;

  always @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      credits <= CREDITS;
      owed <= 4'd0;
    end else begin
      credit_in <= res_credit;
      credits <= credits + {2'd0, credit_in} - {2'd0, send};
      owed <= owed + {3'd0, issue_valid} - {3'd0, send};
    end
  end

  assign issue_enable = owed != DEPTH;

  // Send in issue order, bypassing an empty buffer
  reg [2:0]       head;
  reg [2:0]       tail;
  reg [3:0]       count;
  reg [DEPTH-1:0] ready;
  wire            empty;
  wire            head_ready;
  wire            append;
  wire            pop;
  wire [95:0]     head_data;

  assign empty = count == 4'd0;
  assign head_ready = ready[head] | (done_valid & (done_slot == head));
  assign send = (credits != 3'd0) & (empty ? (result_valid & result_ready) : head_ready);
  assign append = result_valid & !(empty & send);
  assign pop = !empty & send;
  assign append_slot = tail + {2'd0, append};

  always @(posedge clk) begin
    if (reset) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (pop) begin
        head <= head + 3'd1;
      end
      if (append) begin
        tail <= tail + 3'd1;
      end
      count <= count + {3'd0, append} - {3'd0, pop};
    end
  end

  // Store waiting results, a finished sum marks its own ready
  wire [DEPTH*96-1:0] entry_data;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : entry
      wire        write;
      wire        data_clk;
      reg  [95:0] data;

      assign write = append & (tail == i);

      always @(posedge clk) begin
        if (write) begin
          ready[i] <= result_ready;
        end else if (done_valid & (done_slot == i)) begin
          ready[i] <= 1'b1;
        end
      end

      rau_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always @(posedge data_clk) begin
        data <= result_data;
      end

      assign entry_data[i*96 +: 96] = data;
    end
  endgenerate

  assign head_data = entry_data[head*96 +: 96];

  // Register the result port
  wire        port_clk;
  reg         port_valid;
  reg  [95:0] port_data;

  always @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= send;
    end
  end

  rau_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always @(posedge port_clk) begin
    port_data <= empty ? result_data : head_data;
  end

  assign res_valid = port_valid;
  assign res_data = port_data;

endmodule
