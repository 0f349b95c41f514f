// Four-state reset check of rau

`timescale 1ns/1ps

module rau_xcheck_tb;

  localparam integer RESET_CYCLES = 4;
  localparam integer READY_LIMIT = 200;
  localparam integer RUN_CYCLES = 400;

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

  integer cycle;
  integer checked;
  integer unknown;
  integer taken;
  integer responses;
  integer beat_count;
  reg after_reset;
  reg [255:0] beats [0:15];

  always #0.588 clk = !clk;

  // Count transfers on the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (after_reset && req_valid === 1'b1 && req_ready === 1'b1) begin
      taken = taken + 1;
    end
    if (after_reset && rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      responses = responses + 1;
    end
  end

  // Check every control output in the middle of each cycle after reset
  always @(negedge clk) begin
    if (after_reset) begin
      checked = checked + 1;
      if (^{req_ready, rsp_valid, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("cycle %0d: unknown control output: req_ready=%b rsp_valid=%b scan_out=%b",
                   cycle, req_ready, rsp_valid, scan_out);
        end
      end
    end
  end

  // Build one request beat; offset, b and the reserved bits stay unknown
  function [255:0] request;
    input is_config;
    input [7:0] source;
    input [15:0] seq;
    input [3:0] code;
    input [63:0] a;
    begin
      request = {256{1'bx}};
      request[63:0] = a;
      request[142:139] = code;
      request[158:143] = seq;
      request[166:159] = source;
      request[167] = is_config;
      request[138:128] = {seq[8:0], source[1:0]};
    end
  endfunction

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    req_valid = 1'bx;
    req_data = {256{1'bx}};
    rsp_ready = 1'bx;
    scan_en = 1'b0;
    scan_in = 8'bx;
    cycle = 0;
    checked = 0;
    unknown = 0;
    taken = 0;
    responses = 0;
    after_reset = 1'b0;

    // Configuration, in-order requests on unwritten words, a reordered pair and answers
    beats[0] = request(1'b1, 8'd0, 16'd0, 4'd0, 64'd1);
    beats[1] = request(1'b1, 8'd0, 16'd0, 4'd1, 64'd1);
    beats[2] = request(1'b0, 8'd1, 16'd0, 4'd0, 64'd5);
    beats[3] = request(1'b0, 8'd1, 16'd1, 4'd10, 64'h3FF0000000000000);
    beats[4] = request(1'b0, 8'd2, 16'd1, 4'd1, 64'd7);
    beats[5] = request(1'b0, 8'd2, 16'd1, 4'd1, 64'd7);
    beats[6] = request(1'b0, 8'd2, 16'd0, 4'd2, 64'd0);
    beats[7] = request(1'b0, 8'd3, 16'd65535, 4'd0, 64'd0);
    beats[8] = request(1'b0, 8'd3, 16'd40000, 4'd0, 64'd0);
    beats[9] = request(1'b0, 8'd3, 16'd9, 4'd0, 64'd0);
    beats[10] = request(1'b0, 8'd1, 16'd1, 4'd0, 64'd0);
    beats[11] = request(1'b0, 8'd4, 16'd0, 4'd12, 64'd0);
    beats[12] = request(1'b1, 8'd5, 16'd0, 4'd2, 64'd100);
    beats[13] = request(1'b0, 8'd5, 16'd100, 4'd5, 64'd3);
    beats[14] = request(1'b1, 8'd6, 16'd0, 4'd9, 64'd0);
    beats[15] = request(1'b0, 8'd1, 16'd2, 4'd7, 64'd3);
    beat_count = 16;

    // Hold reset from an all-unknown start, with unknown inputs
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    req_valid = 1'b0;
    rsp_ready = 1'b1;
    scan_in = 8'd0;
    after_reset = 1'b1;
    $display("xcheck: reset released at cycle %0d", cycle);

    // Offer the beats back to back once the block is ready
    while (req_ready !== 1'b1 && cycle < READY_LIMIT) begin
      @(negedge clk);
    end
    if (req_ready === 1'b1) begin
      $display("xcheck: req_ready at cycle %0d", cycle);
    end else begin
      $display("xcheck: req_ready still not high at cycle %0d", cycle);
    end
    for (beat_count = 0; beat_count < 16; beat_count = beat_count + 1) begin
      req_valid = 1'b1;
      req_data = beats[beat_count];

      // req_ready seen between the edges holds for the next rising edge
      while (req_ready !== 1'b1 && cycle < RUN_CYCLES) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    req_valid = 1'b0;
    req_data = {256{1'bx}};

    // Hold the east port for a while, then let everything drain
    rsp_ready = 1'b0;
    repeat (40) @(negedge clk);
    rsp_ready = 1'b1;
    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
      rsp_ready = !rsp_ready | (cycle > RUN_CYCLES - 100);
    end

    $display("xcheck: %0d cycles checked after reset, %0d beats taken, %0d responses",
             checked, taken, responses);
    if (unknown != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    end else if (taken != 16 || responses != 16) begin
      $display("XCHECK FAIL: traffic did not run (%0d of 16 beats taken, %0d responses)",
               taken, responses);
    end else begin
      $display("XCHECK PASS: req_ready, rsp_valid and scan_out known in every cycle after reset");
    end
    $finish;
  end

endmodule
