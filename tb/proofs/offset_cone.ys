# Output cone of engine 1's window top
read_slang -G ENGINE=1 --top tcd_engine --ignore-timing tcd_pkg.sv tcd_acs.sv tcd_backward_recursion.sv tcd_branch_metric.sv tcd_clock_gate.sv tcd_engine.sv tcd_forward_recursion.sv tcd_metric_normalizer.sv tcd_nii_ram.sv tcd_reset_sync.sv tcd_soft_output.sv tcd_window_buffer.sv tcd_window_sequencer.sv sg13g2_slgcp_1.v RM_IHPSG13_1P_64x64_c2_bm_bist.v
hierarchy -top tcd_engine
proc
flatten
chformal -remove
opt_clean

# fail unless the cone reaches extrinsic_offset and no other output
select -assert-any w:u_sequencer.next_top %co* o:extrinsic_offset %i
select -assert-none w:u_sequencer.next_top %co* o:* %i o:extrinsic_offset %d
