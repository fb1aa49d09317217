# Half-iteration ends in the unit of half_end.sby, by simulation

# Hold the reset pin high and frame_loaded set, so that frames decode one after another from power-up.
read_slang --top half_end_proof --ignore-timing --ignore-assertions tcd_pkg.sv tcd_acs.sv tcd_backward_recursion.sv tcd_branch_metric.sv tcd_clock_gate.sv tcd_control.sv tcd_engine.sv tcd_forward_recursion.sv tcd_metric_normalizer.sv tcd_nii_ram.sv tcd_reset_sync.sv tcd_soft_output.sv tcd_window_buffer.sv tcd_window_sequencer.sv sg13g2_slgcp_1.v sg13g2_mux2_1.v RM_IHPSG13_1P_64x64_c2_bm_bist.v half_end_proof.sv
hierarchy -top half_end_proof
setattr -set keep 1 half_end_proof/w:half_end half_end_proof/w:other_half_end
prep -top half_end_proof
flatten
setundef -undriven -zero
delete -port w:core_rst_n w:frame_loaded w:load_busy w:load_error w:sending w:last_accepted w:clear_request
connect -set core_rst_n 1'1
connect -set frame_loaded 1'1
connect -set load_busy 1'0
connect -set load_error 1'0
connect -set sending 1'0
connect -set last_accepted 1'0
connect -set clear_request 1'0

# run 8,000 core cycles from zeros
sim -clock core_clk -n 8000 -zinit -vcd half_end_reach.vcd
