// Window buffer

module tcd_window_buffer #(
  parameter int FIRST_FIELD = 0,
  parameter int FIELDS = 8,
  parameter int BITS = 7
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [tcd_pkg::WINDOW-1:0]        write_row,
  input  logic [FIELDS-1:0][BITS-1:0]       write_data,
  input  logic [$clog2(tcd_pkg::WINDOW)-1:0] read_row,
  output logic [FIELDS-1:0][BITS-1:0]       read_data
);

  localparam int ROWS = tcd_pkg::WINDOW;
  localparam int LAST_FIELD = FIRST_FIELD + FIELDS - 1;

  logic [BITS-1:0] stored [ROWS][FIRST_FIELD:LAST_FIELD];
  logic [ROWS-1:0] row_clk;

  // One clock gate per row, opened by the row's write enable. Each entry is
  // its own vector, so that every flip-flop is named by row, field and bit.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    tcd_clock_gate u_row_gate (
      .clk(clk),
      .enable(write_row[row]),
      .scan_en(scan_en),
      .gated_clk(row_clk[row])
    );

    for (genvar field = FIRST_FIELD; field <= LAST_FIELD; field++) begin : g_field
      logic [BITS-1:0] entry;

      always_ff @(posedge row_clk[row]) begin
        entry <= write_data[field - FIRST_FIELD];
      end

      assign stored[row][field] = entry;
    end
  end

  // read one row
  always_comb begin
    for (int field = FIRST_FIELD; field <= LAST_FIELD; field++) begin
      read_data[field - FIRST_FIELD] = stored[read_row][field];
    end
  end

endmodule
