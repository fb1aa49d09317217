// Extrinsic RAM wrapper

module tcd_extrinsic_ram (
  input  logic        clk,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] macro_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port_b_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // two-port macro: port A reads, port B writes, BIST off
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (read),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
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
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture port A on every edge. The macro holds A_DOUT from one read to
  // the next, so this equals sampling only after reads.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
