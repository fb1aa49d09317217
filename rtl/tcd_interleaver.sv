// Interleaver address

module tcd_interleaver (
  input  logic [9:0] position,
  output logic [9:0] interleaved
);

  logic [9:0] shifted;
  logic [9:0] square;

  // look up 64 x^2 mod 1024, which depends only on x mod 16
  always_comb begin
    case (position[3:0])
      4'd0:    square = 10'd0;
      4'd1:    square = 10'd64;
      4'd2:    square = 10'd256;
      4'd3:    square = 10'd576;
      4'd4:    square = 10'd0;
      4'd5:    square = 10'd576;
      4'd6:    square = 10'd256;
      4'd7:    square = 10'd64;
      4'd8:    square = 10'd0;
      4'd9:    square = 10'd64;
      4'd10:   square = 10'd256;
      4'd11:   square = 10'd576;
      4'd12:   square = 10'd0;
      4'd13:   square = 10'd576;
      4'd14:   square = 10'd256;
      default: square = 10'd64;
    endcase
  end

  // form 31 x + 64 x^2 modulo 1024
  assign shifted = {position[4:0], 5'd0};
  assign interleaved = shifted - position + square;

endmodule
