// Engine window sequencer

module tcd_window_sequencer #(
  parameter int ENGINE = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              half_start,
  input  logic [3:0]                        half_index,
  input  logic                              half_done,
  output logic                              busy,
  output logic                              symbol_read,
  output logic [8:0]                        read_offset,
  output logic                              apriori_read,
  output logic                              parity_owned,
  output logic                              zero_apriori,
  output logic                              zero_init,
  output logic                              load_start,
  output logic                              forward_stage_enable,
  output logic [tcd_pkg::WINDOW-1:0]        write_row,
  output logic [$clog2(tcd_pkg::WINDOW)-1:0] gamma_read_row,
  output logic                              gamma_bypass,
  output logic                              load_init,
  output logic                              init_last_window,
  output logic                              step_valid,
  output logic [8:0]                        step_offset,
  output logic [$clog2(tcd_pkg::WINDOW)-1:0] alpha_read_row,
  output logic                              output_valid,
  output logic                              output_last,
  output logic [8:0]                        output_offset,
  output logic                              load_end,
  output logic                              load_alpha,
  output logic                              nii_read,
  output logic                              nii_write,
  output logic [5:0]                        nii_address,
  output logic                              alpha_end_valid,
  output logic                              beta_start_valid
);

  import tcd_pkg::*;

  localparam int ROW_BITS = $clog2(WINDOW);
  localparam int LAST = LAST_WINDOW;

  // the schedule needs at least two offsets in the last window and 64 NII words
  if (LAST_WINDOW < 2 || 2 * WINDOWS > 64) begin : g_window_check
    $error("WINDOW must leave a last window of two or more offsets and at most 32 windows");
  end

  logic constituent;

  logic fetch_valid;
  logic fetch_owned;
  logic metric_valid;
  logic gamma_valid;
  logic forward_valid;
  logic write_valid;
  logic [ROW_BITS-1:0] write_index;
  logic write_descending;

  logic ahead_run;
  logic [5:0] ahead_slot;
  logic [4:0] ahead_position;
  logic [8:0] ahead_offset;
  logic [ROW_BITS-1:0] ahead_row;
  logic ahead_odd;
  logic [9:0] next_top;
  logic ahead_step;
  logic ahead_first;
  logic ahead_bottom;
  logic ahead_last;
  logic slot_end;
  logic entering_last;
  logic last_slot;

  logic step_bottom;
  logic step_last;
  logic [5:0] step_window;
  logic window_end;
  logic alpha_pending;
  logic normalize_input;
  logic normalize_input_alpha;
  logic [5:0] end_window;
  logic normalize_valid;
  logic normalize_alpha;
  logic [5:0] normalize_window;
  logic store_word;
  logic fetch_word;

  // decode the half-iteration
  assign constituent = half_index[0];
  assign zero_apriori = (half_index == 4'd0);
  assign zero_init = (half_index[3:1] == 3'd0);

  // request the engine clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (half_start) begin
      busy <= 1'b1;
    end else if (half_done) begin
      busy <= 1'b0;
    end
  end

  // read one offset per cycle, with no a priori in half-iteration 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_read <= 1'b0;
      apriori_read <= 1'b0;
      read_offset <= '0;
    end else if (half_start) begin
      symbol_read <= 1'b1;
      apriori_read <= ~zero_apriori;
      read_offset <= '0;
    end else if (symbol_read) begin
      symbol_read <= (read_offset != 9'd511);
      apriori_read <= apriori_read & (read_offset != 9'd511);
      read_offset <= read_offset + 9'd1;
    end
  end

  // follow each offset through capture, branch metric and forward step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_owned <= 1'b0;
      metric_valid <= 1'b0;
      parity_owned <= 1'b0;
      gamma_valid <= 1'b0;
      forward_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      fetch_valid <= symbol_read;
      fetch_owned <= (read_offset[0] == constituent);
      metric_valid <= fetch_valid;
      parity_owned <= fetch_owned;
      gamma_valid <= metric_valid;
      forward_valid <= gamma_valid;
      write_valid <= forward_valid;
    end
  end

  assign load_start = gamma_valid & ~forward_valid;
  assign forward_stage_enable = forward_valid | write_valid;

  // step the buffer write row up in even windows and down in odd ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_descending <= 1'b0;
    end else if (!write_valid) begin
      write_index <= '0;
      write_descending <= 1'b0;
    end else if (!write_descending && write_index == ROW_BITS'(WINDOW - 1)) begin
      write_descending <= 1'b1;
    end else if (write_descending && write_index == '0) begin
      write_descending <= 1'b0;
    end else if (write_descending) begin
      write_index <= write_index - 1'b1;
    end else begin
      write_index <= write_index + 1'b1;
    end
  end

  always_comb begin
    for (int row = 0; row < WINDOW; row++) begin
      write_row[row] = write_valid & (write_index == ROW_BITS'(row));
    end
  end

  // The backward slots are counted one cycle ahead of the step, because the
  // branch metrics of a step are read from the buffer in the cycle before.
  // Slot 0 carries no step, and slot i runs the backward recursion of window i - 1.
  assign slot_end = (ahead_position == 5'(WINDOW - 1));
  assign entering_last = (ahead_slot == 6'(WINDOWS - 1));
  assign ahead_step = ahead_run & (ahead_slot != 6'd0);
  assign ahead_first = ahead_step & (ahead_position == 5'd0);
  assign ahead_last = ahead_step & last_slot & (ahead_position == 5'(LAST - 1));
  assign ahead_bottom = ahead_last | (ahead_step & ~last_slot & slot_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_run <= 1'b0;
      ahead_slot <= '0;
      ahead_position <= '0;
      last_slot <= 1'b0;
    end else if (load_start) begin
      ahead_run <= 1'b1;
      ahead_slot <= '0;
      ahead_position <= '0;
      last_slot <= 1'b0;
    end else if (ahead_run) begin
      ahead_run <= ~ahead_last;
      if (slot_end) begin
        ahead_slot <= ahead_slot + 6'd1;
        ahead_position <= '0;
        last_slot <= entering_last;
      end else begin
        ahead_position <= ahead_position + 5'd1;
      end
    end
  end

  // track the offset and buffer row of the step ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_offset <= '0;
      ahead_row <= '0;
      ahead_odd <= 1'b1;
      next_top <= '0;
    end else if (load_start) begin
      ahead_odd <= 1'b1;
      next_top <= 10'(WINDOW - 1);
    end else if (ahead_run && slot_end) begin
      ahead_odd <= ~ahead_odd;
      next_top <= next_top + 10'(WINDOW);
      if (entering_last) begin
        ahead_offset <= 9'd511;
      end else begin
        ahead_offset <= next_top[8:0];
      end
      if (!ahead_odd && entering_last) begin
        ahead_row <= ROW_BITS'(WINDOW - LAST);
      end else if (!ahead_odd) begin
        ahead_row <= '0;
      end else if (entering_last) begin
        ahead_row <= ROW_BITS'(LAST - 1);
      end else begin
        ahead_row <= ROW_BITS'(WINDOW - 1);
      end
    end else if (ahead_step) begin
      ahead_offset <= ahead_offset - 9'd1;
      if (ahead_odd) begin
        ahead_row <= ahead_row + 1'b1;
      end else begin
        ahead_row <= ahead_row - 1'b1;
      end
    end
  end

  assign gamma_read_row = ahead_row;
  assign load_init = ahead_first;
  assign init_last_window = last_slot;

  // The top offset of a window was written in this very cycle, so its branch
  // metrics come from the staging register. A short last window starts later
  // and reads them from the buffer.
  assign gamma_bypass = ahead_first & (~last_slot | (LAST == WINDOW));

  // register the backward step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_bottom <= 1'b0;
      step_last <= 1'b0;
      step_offset <= '0;
      step_window <= '0;
      alpha_read_row <= '0;
    end else begin
      step_valid <= ahead_step;
      step_bottom <= ahead_bottom;
      step_last <= ahead_last;
      step_offset <= ahead_offset;
      step_window <= ahead_slot - 6'd1;
      alpha_read_row <= ahead_row;
    end
  end

  // pass the step to the soft output, with the staging registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_last <= 1'b0;
      output_offset <= '0;
    end else begin
      output_valid <= step_valid;
      output_last <= step_last;
      output_offset <= step_offset;
    end
  end

  // The window-end register takes the last update of each window and, on
  // engine 0, the forward end vector from cycle 518 on. It holds each for the
  // two normalizer stages, so the forward vector waits for a cycle with no
  // window end just before, at or just after it.
  assign window_end = step_valid & step_bottom;
  assign load_end = window_end;
  assign load_alpha = alpha_pending & ~window_end & ~(ahead_step & ahead_bottom) & ~normalize_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_pending <= 1'b0;
    end else if (ENGINE == 0 && write_valid && !forward_valid) begin
      alpha_pending <= 1'b1;
    end else if (load_alpha) begin
      alpha_pending <= 1'b0;
    end
  end

  // follow the normalizer pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize_input <= 1'b0;
      normalize_input_alpha <= 1'b0;
      end_window <= '0;
      normalize_valid <= 1'b0;
      normalize_alpha <= 1'b0;
      normalize_window <= '0;
    end else begin
      normalize_input <= window_end | load_alpha;
      normalize_input_alpha <= load_alpha;
      end_window <= step_window;
      normalize_valid <= normalize_input;
      normalize_alpha <= normalize_input_alpha;
      normalize_window <= end_window;
    end
  end

  // The end of window w is the start word of window w - 1, and the end of
  // window 0 is the crossing word. NII reads come in slot w at position W - 2
  // for window w, and writes at position 3, so they never meet.
  assign store_word = normalize_valid & ~normalize_alpha & (normalize_window != 6'd0);
  assign fetch_word = ahead_run & (ahead_position == 5'(WINDOW - 3)) & (ahead_slot <= 6'(WINDOWS - 2)) & ~zero_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nii_read <= 1'b0;
      nii_write <= 1'b0;
      nii_address <= '0;
      alpha_end_valid <= 1'b0;
      beta_start_valid <= 1'b0;
    end else begin
      nii_read <= fetch_word;
      nii_write <= store_word;
      if (store_word) begin
        nii_address <= 6'(constituent * WINDOWS) + normalize_window - 6'd1;
      end else begin
        nii_address <= 6'(constituent * WINDOWS) + ahead_slot;
      end
      alpha_end_valid <= normalize_valid & normalize_alpha;
      beta_start_valid <= (ENGINE == 1) & normalize_valid & ~normalize_alpha & (normalize_window == 6'd0);
    end
  end

  // check the schedule: no NII read beside a write, no window-end load while
  // the normalizer reads the register, the forward end out before half_done
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetch_word && store_word));
      assert (!((load_end || load_alpha) && normalize_input));
      assert (!(half_done && (alpha_pending || normalize_input || normalize_valid)));
      assert (!(half_start && busy));
    end
  end

endmodule
