# Equal half_done of both engines, against engine 1 with busy never set (must fail)

# elaborate each engine alone, flatten it and turn its clock gate into logic on one global clock
read_slang --top done_engine0 --ignore-timing --ignore-assertions tcd_pkg.sv tcd_acs.sv tcd_backward_recursion.sv tcd_branch_metric.sv tcd_clock_gate.sv tcd_engine.sv tcd_forward_recursion.sv tcd_metric_normalizer.sv tcd_nii_ram.sv tcd_soft_output.sv tcd_window_buffer.sv tcd_window_sequencer.sv sg13g2_slgcp_1.v RM_IHPSG13_1P_64x64_c2_bm_bist.v done_engines.sv
prep -top done_engine0
flatten
hierarchy -top done_engine0
setundef -undriven -anyseq
opt_clean
clk2fflogic
opt_clean
design -stash engine0

read_slang --top done_engine1 --ignore-timing --ignore-assertions tcd_pkg.sv tcd_acs.sv tcd_backward_recursion.sv tcd_branch_metric.sv tcd_clock_gate.sv tcd_engine.sv tcd_forward_recursion.sv tcd_metric_normalizer.sv tcd_nii_ram.sv tcd_soft_output.sv tcd_window_buffer.sv tcd_window_sequencer.sv sg13g2_slgcp_1.v RM_IHPSG13_1P_64x64_c2_bm_bist.v sequencer_busy_set.sv done_engines_mutant.sv
prep -top done_engine1
flatten
hierarchy -top done_engine1
setundef -undriven -anyseq
opt_clean
clk2fflogic
opt_clean
design -copy-from engine0 -as done_engine0 done_engine0

# match the registers by name and prove every match by induction
equiv_make done_engine0 done_engine1 equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
