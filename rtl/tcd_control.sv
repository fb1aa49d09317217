// Frame control and core-held status

module tcd_control
  import tcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  // load and output units
  input  logic        frame_loaded,
  input  logic        load_busy,
  input  logic        load_error,
  output logic        frame_release,
  output logic        output_start,
  input  logic        sending,
  input  logic        last_accepted,

  // engines
  input  logic [1:0]  half_done,
  output logic        half_start,
  output logic [3:0]  half_index,
  output logic        half_end,

  // status, and the clear handshake with the ctl domain
  input  logic        clear_request,
  output logic        clear_ack,
  output logic        frame_done,
  output logic        loading,
  output logic        decoding,
  output logic [15:0] frame_count,
  output logic [15:0] error_count
);

  localparam logic [3:0] LAST_HALF = 4'(HALF_ITERATIONS - 1);

  logic       decode_start;
  logic       decode_end;

  // end a half-iteration when both engines are done, which they are together
  assign half_end = decoding & half_done[0] & half_done[1];
  assign decode_end = half_end & (half_index == LAST_HALF);
  assign decode_start = frame_loaded & ~decoding & ~sending;

  assign frame_release = decode_end;
  assign output_start = decode_end;

  // sequence the twelve half-iterations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_start <= 1'b0;
      half_index <= '0;
    end else begin
      half_start <= 1'b0;
      if (decode_start) begin
        half_start <= 1'b1;
        half_index <= '0;
      end else if (half_end & ~decode_end) begin
        half_start <= 1'b1;
        half_index <= half_index + 4'd1;
      end
    end
  end

  // decoding is also a status level to the ctl domain, so it takes its reset through D
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      decoding <= 1'b0;
    end else if (decode_start) begin
      decoding <= 1'b1;
    end else if (decode_end) begin
      decoding <= 1'b0;
    end
  end

  assign loading = load_busy & ~decoding;

  // Hold frame_done and the counts here, so that they survive a ctl reset,
  // and reset them through D, because they cross to the ctl domain. A frame
  // that ends in the cycle of a clear leaves frame_done set.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      frame_done <= 1'b0;
      clear_ack <= 1'b0;
      frame_count <= '0;
      error_count <= '0;
    end else begin
      clear_ack <= clear_request;
      if (last_accepted) begin
        frame_done <= 1'b1;
      end else if (clear_request & ~clear_ack) begin
        frame_done <= 1'b0;
      end
      if (last_accepted) begin
        frame_count <= frame_count + 16'd1;
      end
      if (load_error & (error_count != 16'hFFFF)) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // check that both engines finish each half-iteration together
  always @(posedge clk) begin
    if (rst_n) begin
      assert (half_done[0] == half_done[1]);
    end
    if (rst_n && |half_done) begin
      assert (decoding);
    end
  end

endmodule
