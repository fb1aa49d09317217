// Decision output unit

module tcd_output
  import tcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  // frame control
  input  logic        output_start,
  output logic        sending,
  output logic        last_accepted,

  // decision reads through the crossbar
  output logic        output_read,
  output logic [9:0]  output_position,
  input  logic [1:0]  output_decision,

  // decision stream
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [15:0] dec_data,
  output logic        dec_last
);

  localparam logic [9:0] LAST_POSITION = 10'(FRAME_SYMBOLS - 1);
  localparam logic [6:0] LAST_BEAT = 7'(FRAME_SYMBOLS / 8 - 1);

  // Decisions read but not yet moved into the output register. The packer
  // and the pending beat hold 16, so reads stop there and nothing overflows
  // while the sink stalls.
  localparam logic [4:0] READ_CREDIT = 5'd16;

  logic        reading;
  logic [9:0]  next_position;
  logic        issue;
  logic [4:0]  outstanding;
  logic [2:0]  arrival;
  logic        decision_valid;

  logic [15:0] pack_data;
  logic [2:0]  pack_index;
  logic        pack_full;
  logic        pack_last;
  logic [6:0]  pack_beat;
  logic        beat_complete;
  logic [15:0] complete_data;

  logic        pending_valid;
  logic [15:0] pending_data;
  logic        pending_last;
  logic        move_out;
  logic        moved;

  logic        ready_sample;
  logic        valid_sample;
  logic        last_sample;

  // issue one read per cycle while credit remains
  assign issue = reading & (outstanding < READ_CREDIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      next_position <= '0;
      output_read <= 1'b0;
      outstanding <= '0;
    end else begin
      output_read <= issue;
      if (output_start) begin
        reading <= 1'b1;
        next_position <= '0;
      end else if (issue) begin
        next_position <= next_position + 10'd1;
        if (next_position == LAST_POSITION) begin
          reading <= 1'b0;
        end
      end
      if (moved) begin
        outstanding <= outstanding + {4'd0, issue} - 5'd8;
      end else begin
        outstanding <= outstanding + {4'd0, issue};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      output_position <= next_position;
    end
  end

  // follow each read to its decision three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      arrival <= {arrival[1:0], output_read};
    end
  end

  assign decision_valid = arrival[2];
  assign beat_complete = decision_valid & (pack_index == 3'd7);
  assign complete_data = {output_decision, pack_data[13:0]};

  // pack eight decisions per beat and pass each beat to the pending register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_index <= '0;
      pack_full <= 1'b0;
      pack_beat <= '0;
      pending_valid <= 1'b0;
    end else begin
      if (output_start) begin
        pack_beat <= '0;
      end else if (beat_complete) begin
        pack_beat <= pack_beat + 7'd1;
      end
      if (decision_valid) begin
        pack_index <= pack_index + 3'd1;
      end
      if (beat_complete & pending_valid) begin
        pack_full <= 1'b1;
      end else if (~pending_valid) begin
        pack_full <= 1'b0;
      end
      if (pending_valid) begin
        pending_valid <= ~move_out;
      end else begin
        pending_valid <= beat_complete | pack_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    // Decode pack_index rather than use a variable part-select, which the
    // mutation flow's simulator misplaces once it is read back as a shift.
    for (int position = 0; position < 8; position++) begin
      if (decision_valid && pack_index == 3'(position)) begin
        pack_data[2 * position +: 2] <= output_decision;
      end
    end
    if (beat_complete) begin
      pack_last <= pack_beat == LAST_BEAT;
    end
    if (~pending_valid & beat_complete) begin
      pending_data <= complete_data;
      pending_last <= pack_beat == LAST_BEAT;
    end else if (~pending_valid & pack_full) begin
      pending_data <= pack_data;
      pending_last <= pack_last;
    end
  end

  // load the output register when it is empty or being accepted
  assign move_out = pending_valid & (~dec_valid | dec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= move_out;
    end
  end

  // Reset the port registers through D, so that timing covers the reset's
  // edges at the port
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
      dec_last <= 1'b0;
    end else begin
      if (move_out) begin
        dec_valid <= 1'b1;
        dec_data <= pending_data;
        dec_last <= pending_last;
      end else if (dec_ready) begin
        dec_valid <= 1'b0;
        dec_last <= 1'b0;
      end
    end
  end

  // see the last beat accepted through registered samples of the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
      valid_sample <= 1'b0;
      last_sample <= 1'b0;
    end else begin
      ready_sample <= dec_ready;
      valid_sample <= dec_valid;
      last_sample <= dec_last;
    end
  end

  assign last_accepted = ready_sample & valid_sample & last_sample;

  // reset the status level to the ctl domain through D
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      sending <= 1'b0;
    end else if (output_start) begin
      sending <= 1'b1;
    end else if (last_accepted) begin
      sending <= 1'b0;
    end
  end

endmodule
