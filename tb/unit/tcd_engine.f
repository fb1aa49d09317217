+define+FUNCTIONAL
rtl/tcd_pkg.sv
rtl/tcd_acs.sv
rtl/tcd_branch_metric.sv
rtl/tcd_forward_recursion.sv
rtl/tcd_backward_recursion.sv
rtl/tcd_window_buffer.sv
rtl/tcd_window_sequencer.sv
rtl/tcd_soft_output.sv
rtl/tcd_metric_normalizer.sv
rtl/tcd_nii_ram.sv
rtl/tcd_clock_gate.sv
rtl/tcd_engine.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/unit/tcd_engine_tb.sv
