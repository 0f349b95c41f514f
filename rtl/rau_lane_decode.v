// Lane opcode decode

module rau_lane_decode (
  input  wire [3:0] code,
  input  wire       pass,
  output wire       execute,
  output wire       fetch_add,
  output wire       swap,
  output wire       compare_swap,
  output wire       bit_and,
  output wire       bit_or,
  output wire       bit_xor,
  output wire       minimum,
  output wire       maximum,
  output wire       signed_compare,
  output wire       float_add
);

  // Decode assigned opcodes
  assign fetch_add      = !pass & (code == 4'd0);
  assign swap           = !pass & (code == 4'd1);
  assign compare_swap   = !pass & (code == 4'd2);
  assign bit_and        = !pass & (code == 4'd3);
  assign bit_or         = !pass & (code == 4'd4);
  assign bit_xor        = !pass & (code == 4'd5);
  assign minimum        = !pass & ((code == 4'd6) | (code == 4'd8));
  assign maximum        = !pass & ((code == 4'd7) | (code == 4'd9));
  assign signed_compare = (code == 4'd6) | (code == 4'd7);
  assign float_add      = !pass & (code == 4'd10);

  // Opcodes 11 to 15 are left out, so they are answered unexecuted
  assign execute = fetch_add | swap | compare_swap | bit_and | bit_or | bit_xor | minimum | maximum | float_add;

endmodule
