# Madrone-TCD clocks and port budgets

# The mode file sets core_period and ctl_period and holds the test controls
# by case analysis before it sources this file.

# core_clk and ctl_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Add the skew that the chip may leave between the two clock pins, 100 ps,
# to every path between the clocks. These settings replace the ones above
# for such paths, so they carry the base uncertainty too.
set interclock_skew 0.10
foreach {launch capture} {core_clk ctl_clk ctl_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {0.25 + $interclock_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {0.05 + $interclock_skew}]
}

# Time the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive every input, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the outputs
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" {dec_* s_axi_* irq scan_*}]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# Symbol input, west edge
set symbol_inputs [get_ports -filter "direction == input" sym_*]
set_input_delay {*}$core_outside -max 3.8 $symbol_inputs
set_input_delay {*}$core_outside -min 0.0 $symbol_inputs
set_output_delay {*}$core_outside -max 3.8 [get_ports sym_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports sym_ready]

# Decision output, east edge
set decision_outputs [get_ports -filter "direction == output" dec_*]
set_input_delay {*}$core_outside -max 3.3 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 3.3 $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs

# AXI4-Lite port and interrupt, north edge
set control_inputs [get_ports -filter "direction == input" s_axi_*]
set control_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$ctl_outside -max 8.3 $control_inputs
set_input_delay {*}$ctl_outside -min 0.0 $control_inputs
set_output_delay {*}$ctl_outside -max 8.3 $control_outputs
set_output_delay {*}$ctl_outside -min 0.0 $control_outputs

# Scan pins, south edge: chains 0 to 6 on core_clk, chain 7 on ctl_clk
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set ctl_scan_budget [expr {0.3 * $ctl_period}]
set_input_delay {*}$ctl_outside -max $ctl_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ctl_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctl_outside -max $ctl_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ctl_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets, asynchronous at the pins. In func mode each pin reaches only the D
# pin of its synchronizer's first stage. In shift mode it bypasses the
# synchronizer and clears every register of its domain directly, while the
# tester holds the clocks still around its edges.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ctl_outside 0.0 [get_ports ctl_rst_n]

# Bound core_rst_n to one core_clk period, so that every register it reaches
# sees a change within a cycle. No clock relation exists to time it by.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]

# Drop the hold and removal checks of core_rst_n, which changes at any time against core_clk
set_false_path -hold -from [get_ports core_rst_n]

# Bound ctl_rst_n to one ctl_clk period, for the same reason as core_rst_n
set_max_delay $ctl_period -ignore_clock_latency -from [get_ports ctl_rst_n]

# Drop the hold and removal checks of ctl_rst_n, which changes at any time against ctl_clk
set_false_path -hold -from [get_ports ctl_rst_n]
