// Engine control with induction helpers

`define ORIGINAL u_control.u_original.u_sequencer
`define MUTANT u_control.u_mutant.u_sequencer
`define ORIGINAL_OUTPUT u_control.u_original.u_soft_output
`define MUTANT_OUTPUT u_control.u_mutant.u_soft_output

module engine_helpers (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        half_start,
  input logic [3:0]  half_index,
  input logic [31:0] symbol_data,
  input logic [27:0] apriori_data,
  input logic [63:0] alpha_init,
  input logic [63:0] beta_init
);

  import tcd_pkg::*;

  engine_control u_control (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .half_start   (half_start),
    .half_index   (half_index),
    .symbol_data  (symbol_data),
    .apriori_data (apriori_data),
    .alpha_init   (alpha_init),
    .beta_init    (beta_init)
  );

  logic       in_reset;
  logic       constituent;
  logic       original_active;
  logic       idle_core;
  logic       idle;
  logic [5:0] idle_nii_address;
  logic [5:0] last_slot_index;
  logic [10:0] ahead_count;

  assign in_reset = ~u_control.async_rst_n;

  // half_index of the last edge, which the control unit keeps until half_start
  assign constituent = u_control.previous_index[0];
  assign idle_nii_address = 6'(constituent * WINDOWS) + `ORIGINAL.ahead_slot;
  assign last_slot_index = `ORIGINAL.ahead_slot - 6'd1;

  // offsets read so far by the fetch side, seen from the backward slot counter
  assign ahead_count = 11'(`ORIGINAL.ahead_slot) * 11'(WINDOW) + 11'(`ORIGINAL.ahead_position) + 11'd4;

  assign original_active = `ORIGINAL.symbol_read | `ORIGINAL.fetch_valid | `ORIGINAL.metric_valid
                         | `ORIGINAL.gamma_valid | `ORIGINAL.forward_valid | `ORIGINAL.write_valid
                         | `ORIGINAL.ahead_run | `ORIGINAL.step_valid | `ORIGINAL.step_bottom
                         | `ORIGINAL.step_last | `ORIGINAL.output_valid | `ORIGINAL.output_last
                         | `ORIGINAL.normalize_input | `ORIGINAL.normalize_input_alpha
                         | `ORIGINAL.normalize_valid | `ORIGINAL.normalize_alpha | `ORIGINAL.alpha_pending
                         | `ORIGINAL.nii_read | `ORIGINAL.nii_write
                         | `ORIGINAL.alpha_end_valid | `ORIGINAL.beta_start_valid
                         | `ORIGINAL_OUTPUT.valid_2 | `ORIGINAL_OUTPUT.last_2
                         | `ORIGINAL_OUTPUT.valid_3 | `ORIGINAL_OUTPUT.last_3
                         | `ORIGINAL_OUTPUT.extrinsic_write | `ORIGINAL_OUTPUT.done;

  // Every register of the sequencer and the soft-output flags at the value
  // that one more edge would load again, except done, the last write and offset_4
  assign idle_core = !`ORIGINAL.symbol_read
                   && `ORIGINAL.fetch_owned == (`ORIGINAL.read_offset[0] == constituent)
                   && `ORIGINAL.parity_owned == `ORIGINAL.fetch_owned
                   && !`ORIGINAL.fetch_valid && !`ORIGINAL.metric_valid && !`ORIGINAL.gamma_valid
                   && !`ORIGINAL.forward_valid && !`ORIGINAL.write_valid
                   && `ORIGINAL.write_index == '0 && !`ORIGINAL.write_descending
                   && !`ORIGINAL.ahead_run
                   && !`ORIGINAL.step_valid && !`ORIGINAL.step_bottom && !`ORIGINAL.step_last
                   && `ORIGINAL.step_offset == `ORIGINAL.ahead_offset
                   && `ORIGINAL.step_window == last_slot_index
                   && `ORIGINAL.alpha_read_row == `ORIGINAL.ahead_row
                   && !`ORIGINAL.output_valid && !`ORIGINAL.output_last
                   && `ORIGINAL.output_offset == `ORIGINAL.step_offset
                   && !`ORIGINAL.alpha_pending
                   && !`ORIGINAL.normalize_input && !`ORIGINAL.normalize_input_alpha
                   && `ORIGINAL.end_window == `ORIGINAL.step_window
                   && !`ORIGINAL.normalize_valid && !`ORIGINAL.normalize_alpha
                   && `ORIGINAL.normalize_window == `ORIGINAL.end_window
                   && !`ORIGINAL.nii_read && !`ORIGINAL.nii_write
                   && `ORIGINAL.nii_address == idle_nii_address
                   && !`ORIGINAL.alpha_end_valid && !`ORIGINAL.beta_start_valid
                   && !`ORIGINAL_OUTPUT.valid_2 && !`ORIGINAL_OUTPUT.last_2
                   && !`ORIGINAL_OUTPUT.valid_3 && !`ORIGINAL_OUTPUT.last_3
                   && `ORIGINAL_OUTPUT.offset_2 == `ORIGINAL.output_offset
                   && `ORIGINAL_OUTPUT.offset_3 == `ORIGINAL_OUTPUT.offset_2;

  assign idle = idle_core && !`ORIGINAL_OUTPUT.extrinsic_write && !`ORIGINAL_OUTPUT.done
              && `ORIGINAL_OUTPUT.offset_4 == `ORIGINAL_OUTPUT.offset_3;

  // Compare the registers pair by pair. Each assertion is written out,
  // because the front end drops an assertion that comes from a macro with arguments.
  always_comb begin
`ifndef BUSY_HELPERS
    assert (`ORIGINAL.busy == `MUTANT.busy);
`endif
    assert (`ORIGINAL.symbol_read == `MUTANT.symbol_read);
    assert (`ORIGINAL.apriori_read == `MUTANT.apriori_read);
    assert (`ORIGINAL.read_offset == `MUTANT.read_offset);
    assert (`ORIGINAL.fetch_valid == `MUTANT.fetch_valid);
    assert (`ORIGINAL.fetch_owned == `MUTANT.fetch_owned);
    assert (`ORIGINAL.metric_valid == `MUTANT.metric_valid);
    assert (`ORIGINAL.parity_owned == `MUTANT.parity_owned);
`ifndef GAMMA_VALID_HELPERS
    assert (`ORIGINAL.gamma_valid == `MUTANT.gamma_valid);
`endif
    assert (`ORIGINAL.forward_valid == `MUTANT.forward_valid);
    assert (`ORIGINAL.write_valid == `MUTANT.write_valid);
    assert (`ORIGINAL.write_index == `MUTANT.write_index);
    assert (`ORIGINAL.write_descending == `MUTANT.write_descending);
    assert (`ORIGINAL.ahead_run == `MUTANT.ahead_run);
    assert (`ORIGINAL.ahead_slot == `MUTANT.ahead_slot);
    assert (`ORIGINAL.ahead_position == `MUTANT.ahead_position);
    assert (`ORIGINAL.last_slot == `MUTANT.last_slot);
    assert (`ORIGINAL.ahead_offset == `MUTANT.ahead_offset);
    assert (`ORIGINAL.ahead_row == `MUTANT.ahead_row);
    assert (`ORIGINAL.ahead_odd == `MUTANT.ahead_odd);
    assert (`ORIGINAL.next_top == `MUTANT.next_top);
    assert (`ORIGINAL.step_valid == `MUTANT.step_valid);
    assert (`ORIGINAL.step_bottom == `MUTANT.step_bottom);
    assert (`ORIGINAL.step_last == `MUTANT.step_last);
    assert (`ORIGINAL.step_offset == `MUTANT.step_offset);
    assert (`ORIGINAL.step_window == `MUTANT.step_window);
    assert (`ORIGINAL.alpha_read_row == `MUTANT.alpha_read_row);
    assert (`ORIGINAL.output_valid == `MUTANT.output_valid);
    assert (`ORIGINAL.output_last == `MUTANT.output_last);
    assert (`ORIGINAL.output_offset == `MUTANT.output_offset);
    assert (`ORIGINAL.alpha_pending == `MUTANT.alpha_pending);
    assert (`ORIGINAL.normalize_input == `MUTANT.normalize_input);
    assert (`ORIGINAL.normalize_input_alpha == `MUTANT.normalize_input_alpha);
    assert (`ORIGINAL.end_window == `MUTANT.end_window);
    assert (`ORIGINAL.normalize_valid == `MUTANT.normalize_valid);
    assert (`ORIGINAL.normalize_alpha == `MUTANT.normalize_alpha);
    assert (`ORIGINAL.normalize_window == `MUTANT.normalize_window);
    assert (`ORIGINAL.nii_read == `MUTANT.nii_read);
    assert (`ORIGINAL.nii_write == `MUTANT.nii_write);
    assert (`ORIGINAL.nii_address == `MUTANT.nii_address);
    assert (`ORIGINAL.alpha_end_valid == `MUTANT.alpha_end_valid);
    assert (`ORIGINAL.beta_start_valid == `MUTANT.beta_start_valid);
    assert (`ORIGINAL_OUTPUT.valid_2 == `MUTANT_OUTPUT.valid_2);
    assert (`ORIGINAL_OUTPUT.last_2 == `MUTANT_OUTPUT.last_2);
    assert (`ORIGINAL_OUTPUT.valid_3 == `MUTANT_OUTPUT.valid_3);
    assert (`ORIGINAL_OUTPUT.last_3 == `MUTANT_OUTPUT.last_3);
    assert (`ORIGINAL_OUTPUT.extrinsic_write == `MUTANT_OUTPUT.extrinsic_write);
    assert (`ORIGINAL_OUTPUT.done == `MUTANT_OUTPUT.done);
    assert (`ORIGINAL_OUTPUT.offset_2 == `MUTANT_OUTPUT.offset_2);
    assert (`ORIGINAL_OUTPUT.offset_3 == `MUTANT_OUTPUT.offset_3);
    assert (`ORIGINAL_OUTPUT.offset_4 == `MUTANT_OUTPUT.offset_4);
  end

`ifdef BUSY_HELPERS
  // Relate the extra busy state to an original engine at rest. The original
  // is busy while any stage runs, and after its last soft output only done,
  // the last write and offset_4 still move.
  always_comb begin
    if (`ORIGINAL.busy != `MUTANT.busy) begin
      assert (!`ORIGINAL.busy && idle);
    end
    if (original_active) begin
      assert (`ORIGINAL.busy);
    end
    if (`ORIGINAL_OUTPUT.done) begin
      assert (idle_core);
    end
    assert (`ORIGINAL.ahead_position < 5'(WINDOW));
    assert (`ORIGINAL.ahead_slot <= 6'(WINDOWS + 1));
    assert (`ORIGINAL.last_slot == (`ORIGINAL.ahead_slot == 6'(WINDOWS)));
    if (`ORIGINAL.ahead_run) begin
      assert (`ORIGINAL.ahead_slot <= 6'(WINDOWS));
    end
    if (`ORIGINAL.ahead_run && `ORIGINAL.symbol_read) begin
      assert (11'(`ORIGINAL.read_offset) == ahead_count);
    end
  end
`endif

`ifdef GAMMA_VALID_HELPERS
  // the mutant's gamma_valid differs only while the engine is held in reset
  always_comb begin
    if (`ORIGINAL.gamma_valid != `MUTANT.gamma_valid) begin
      assert (in_reset);
    end
  end
`endif

`ifdef DATA_SIDE
`define ORIGINAL_ENGINE u_control.u_original
`define MUTANT_ENGINE u_control.u_mutant
`include "engine_data.svh"
`endif

endmodule
