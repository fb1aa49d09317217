// Reset synchronizer

module tcd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n,
  output logic async_rst_n
);

  logic stage1_reg;
  logic stage2_reg;
  logic clear_reg;

  // sample the pin, then let the second stage settle
  always_ff @(posedge clk) begin
    stage1_reg <= rst_n;
    stage2_reg <= stage1_reg;
  end

  // The registers at the ports and at the other domain take their reset
  // through D from the second stage, so that timing covers both reset edges
  // there. Every other register is cleared one edge later, so that no port
  // offers a transfer while the logic behind it is already in reset.
  always_ff @(posedge clk) begin
    clear_reg <= stage2_reg;
  end

  // Drive the domain from the pin in scan mode. A library multiplexer keeps
  // the reset free of the glitch that a select built of gates could give.
  sg13g2_mux2_1 u_sync_bypass (
    .A0 (stage2_reg),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (sync_rst_n)
  );

  sg13g2_mux2_1 u_scan_bypass (
    .A0 (clear_reg),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (async_rst_n)
  );

endmodule
