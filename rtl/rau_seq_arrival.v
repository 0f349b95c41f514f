// Arrival register and queue

module rau_seq_arrival (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         arr_valid,
  input  wire [167:0] arr_data,
  input  wire         pop,
  output wire         head_valid,
  output wire [167:0] head_data
);

  reg          input_valid;
  reg  [167:0] input_data;
  reg  [2:0]   count;
  reg  [2:0]   read_pointer;
  reg  [2:0]   write_pointer;
  wire [1175:0] entries;
  wire         input_clk;

  // The input register holds its beat only while all 7 entries are taken.
  // Eight credits cover the register and the queue, so no beat comes then.
  wire full       = (count == 3'd7);
  wire input_hold = input_valid & full;
  wire push       = input_valid & ~full;

  // Load the input register
  rau_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (~input_hold),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always @(posedge input_clk) begin
    input_data <= arr_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else if (!input_hold) begin
      input_valid <= arr_valid;
    end
  end

  // Write the queue entries
  // The entries store their bits inverted, so that they load straight from
  // the inverted output of the input register, the only output that the
  // flops of the library have.
  // An arrival that bypasses the empty queue is written too, and both
  // pointers step past it, so push never depends on the admission.
  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : g_entry
      wire         entry_clk;
      reg  [167:0] entry_data_n;

      rau_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & (write_pointer == i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data_n <= ~input_data;
      end

      assign entries[168*i+167:168*i] = ~entry_data_n;
    end
  endgenerate

  // Step the pointers
  always @(posedge clk) begin
    if (reset) begin
      count         <= 3'd0;
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
      if (push) begin
        write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  // Select the head
  wire [167:0] queue_head = entries[168*read_pointer +: 168];

  assign head_valid = (count != 3'd0) | input_valid;
  assign head_data  = (count == 3'd0) ? input_data : queue_head;

endmodule
