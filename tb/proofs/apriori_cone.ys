# Output cone of engine 0's a priori request
read_slang -G ENGINE=0 --top tcd_engine --ignore-timing tcd_pkg.sv tcd_acs.sv tcd_backward_recursion.sv tcd_branch_metric.sv tcd_clock_gate.sv tcd_engine.sv tcd_forward_recursion.sv tcd_metric_normalizer.sv tcd_nii_ram.sv tcd_reset_sync.sv tcd_soft_output.sv tcd_window_buffer.sv tcd_window_sequencer.sv sg13g2_slgcp_1.v RM_IHPSG13_1P_64x64_c2_bm_bist.v
hierarchy -top tcd_engine
proc
flatten
chformal -remove
opt_clean

# fail unless the cone reaches the request output and no other
select -assert-any w:u_sequencer.apriori_read %co* o:apriori_read %i
select -assert-none w:u_sequencer.apriori_read %co* o:* %i o:apriori_read %d
