// Lane result queue

module rau_top_result_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        res_valid,
  input  wire [95:0] res_data,
  output reg         res_credit,
  output wire        head_valid,
  output reg  [95:0] head_data,
  input  wire        pop
);

  localparam DEPTH = 6;
  localparam WIDTH = 96;

  reg  [DEPTH-1:0]       write_slot;
  reg  [DEPTH-1:0]       read_slot;
  reg  [DEPTH-1:0]       occupied;
  wire [DEPTH-1:0]       write_enable = write_slot & {DEPTH{res_valid}};
  wire [DEPTH*WIDTH-1:0] slots;

  // store each entry on its own gated clock
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : entry
      wire             entry_clk;
      reg  [WIDTH-1:0] entry_data;

      rau_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= res_data;
      end

      assign slots[i*WIDTH +: WIDTH] = entry_data;
    end
  endgenerate

  // select the head entry
  integer k;

  always @(*) begin
    head_data = {WIDTH{1'b0}};
    for (k = 0; k < DEPTH; k = k + 1) begin
      head_data = head_data | ({WIDTH{read_slot[k]}} & slots[k*WIDTH +: WIDTH]);
    end
  end

  assign head_valid = |(occupied & read_slot);

  // advance the one-hot pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      occupied <= {DEPTH{1'b0}};
      res_credit <= 1'b0;
    end else begin
      if (res_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      occupied <= (occupied | write_enable) & ~(read_slot & {DEPTH{pop}});
      res_credit <= pop;
    end
  end

endmodule
