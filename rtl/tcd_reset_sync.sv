// Reset synchronizer

module tcd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_reg;
  logic stage2_reg;

  // sample the pin, then let the second stage settle
  always_ff @(posedge clk) begin
    stage1_reg <= rst_n;
    stage2_reg <= stage1_reg;
  end

  // Drive the domain from the pin in scan mode. A library multiplexer keeps
  // the reset free of the glitch that a select built of gates could give.
  sg13g2_mux2_1 u_scan_bypass (
    .A0 (stage2_reg),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_sync)
  );

endmodule
