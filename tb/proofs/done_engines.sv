// Done of one engine

// Each wrapper leaves only half_done and the inputs that every engine shares.
// The data inputs are left open, so the proof script makes them free.
module done_engine0 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       half_start,
  input  logic [3:0] half_index,
  output logic       half_done
);

  tcd_engine #(
    .ENGINE (0)
  ) u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .half_start       (half_start),
    .half_index       (half_index),
    .half_done        (half_done),
    .symbol_read      (),
    .symbol_address   (),
    .symbol_data      (),
    .apriori_read     (),
    .apriori_offset   (),
    .apriori_data     (),
    .extrinsic_write  (),
    .extrinsic_offset (),
    .extrinsic_data   (),
    .alpha_end_valid  (),
    .alpha_end        (),
    .beta_start_valid (),
    .beta_start       (),
    .alpha_init       (),
    .beta_init        ()
  );

endmodule

module done_engine1 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       half_start,
  input  logic [3:0] half_index,
  output logic       half_done
);

  tcd_engine #(
    .ENGINE (1)
  ) u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .half_start       (half_start),
    .half_index       (half_index),
    .half_done        (half_done),
    .symbol_read      (),
    .symbol_address   (),
    .symbol_data      (),
    .apriori_read     (),
    .apriori_offset   (),
    .apriori_data     (),
    .extrinsic_write  (),
    .extrinsic_offset (),
    .extrinsic_data   (),
    .alpha_end_valid  (),
    .alpha_end        (),
    .beta_start_valid (),
    .beta_start       (),
    .alpha_init       (),
    .beta_init        ()
  );

endmodule
