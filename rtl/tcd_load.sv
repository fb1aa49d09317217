// Symbol load unit

module tcd_load
  import tcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  // symbol stream
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [31:0] sym_data,
  input  logic        sym_last,

  // frame control
  input  logic        enable,
  input  logic        frame_release,
  output logic        frame_loaded,
  output logic        load_busy,
  output logic        load_error,

  // symbol RAM writes
  output logic [1:0]  natural_write,
  output logic [8:0]  natural_address,
  output logic [1:0]  interleaved_write,
  output logic [8:0]  interleaved_address,
  output logic [31:0] write_data
);

  localparam logic [9:0] LAST_POSITION = 10'(FRAME_SYMBOLS - 1);

  logic       accept;
  logic       at_last_position;
  logic       frame_end;
  logic       frame_held;
  logic       frame_held_next;
  logic       ready_next;
  logic [9:0] position;

  logic        input_valid;
  logic        input_ready;
  logic        input_accept;
  logic        input_last;
  logic        input_at_end;
  logic [31:0] input_data;
  logic [9:0]  input_position;
  logic [9:0]  permuted_position;

  // classify the transfer at this edge
  assign accept = sym_valid & sym_ready;
  assign at_last_position = position == LAST_POSITION;
  assign frame_end = accept & (sym_last | at_last_position);
  assign frame_held_next = (accept & at_last_position) | (frame_held & ~frame_release);

  // Keep ready high inside a frame and drop it at the edge after the last
  // symbol. sym_valid and sym_last reach sym_ready and the position through
  // a few gates, because the next frame may start only when enable and the
  // RAMs allow, and a registered copy of the port would learn that too late.
  always_comb begin
    if (accept) begin
      ready_next = ~frame_end | (enable & ~frame_held_next);
    end else begin
      ready_next = (position != '0) | (enable & ~frame_held_next);
    end
  end

  // Track the position of the next symbol. These registers drive sym_ready
  // and the busy status, so they take their reset through D, where timing
  // covers it.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      sym_ready <= 1'b0;
      frame_held <= 1'b0;
      position <= '0;
    end else begin
      sym_ready <= ready_next;
      frame_held <= frame_held_next;
      if (frame_end) begin
        position <= '0;
      end else if (accept) begin
        position <= position + 10'd1;
      end
    end
  end

  assign load_busy = (position != '0) | frame_held;

  // register the stream with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= sym_valid;
      input_ready <= sym_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= sym_data;
    input_last <= sym_last;
    input_position <= position;
  end

  assign input_accept = input_valid & input_ready;
  assign input_at_end = input_position == LAST_POSITION;

  // find the interleaved index of the natural position
  tcd_deinterleaver u_deinterleaver (
    .position      (input_position),
    .deinterleaved (permuted_position)
  );

  // write both copies, and flag a misplaced or missing sym_last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      natural_write <= '0;
      interleaved_write <= '0;
      load_error <= 1'b0;
      frame_loaded <= 1'b0;
    end else begin
      natural_write[0] <= input_accept & ~input_position[9];
      natural_write[1] <= input_accept & input_position[9];
      interleaved_write[0] <= input_accept & ~permuted_position[9];
      interleaved_write[1] <= input_accept & permuted_position[9];
      load_error <= input_accept & (input_last ^ input_at_end);
      if (input_accept & input_at_end) begin
        frame_loaded <= 1'b1;
      end else if (frame_release) begin
        frame_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    natural_address <= input_position[8:0];
    interleaved_address <= permuted_position[8:0];
    write_data <= input_data;
  end

endmodule
