+define+FUNCTIONAL
rtl/tcd_pkg.sv
rtl/tcd_interleaver.sv
rtl/tcd_deinterleaver.sv
rtl/tcd_reset_sync.sv
rtl/tcd_symbol_ram.sv
rtl/tcd_extrinsic_ram.sv
rtl/tcd_load.sv
rtl/tcd_crossbar.sv
rtl/tcd_metric_crossing.sv
rtl/tcd_output.sv
rtl/tcd_control.sv
rtl/tcd_registers.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
