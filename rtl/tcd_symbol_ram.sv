// Symbol RAM wrapper

module tcd_symbol_ram (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        macro_enable;
  logic [31:0] macro_data;

  assign macro_enable = read | write;

  // single-port macro, BIST off
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture the macro output on every edge. The macro holds A_DOUT from one
  // read to the next, so this equals sampling only after reads and keeps
  // logic off the slowest path of the block.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
