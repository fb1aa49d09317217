# Port paths of a final layout

set corner $::env(PORT_PATHS_CORNER)
set release $::env(PORT_PATHS_RELEASE)
set platform $::env(PORT_PATHS_PLATFORM)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
array set cell_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Read the corner's libraries
# The cell libraries are the platform's (revision 0.1.3), which the layout flow and sign-off read.
# The kit's libs.ref copies are revision 0.1.4, whose input pins carry capacitance ranges of real
# width (2.38 to 2.69 fF where 0.1.3 gives 2.56 fF for both ends), and the timer takes the top of a
# range on late paths and the bottom on early ones. On the 2.1 layout that cost 0.198 ns of core_clk
# setup at slow and 33 ps of AXI input hold at fast against sign-off (run 022).
read_liberty $platform/lib/sg13g2_stdcell_$cell_lib($corner).lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_$sram_lib($corner).lib
}

# Read the final netlist and the hand-off parasitics of the corner
# The views' parasitics are extracted as sign-off extracts its own, so the session times the block
# as sign-off does and as a chip's timer reads the views.
read_verilog $::env(PORT_PATHS_NETLIST)
link_design madrone_tcd
set spef $::env(PORT_PATHS_SPEF)
read_spef $spef

# Read the func constraints with the tree built
# The constraints set the output loads and ask for the mean clock arrival, after which a new load is
# timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
source $::env(PORT_PATHS_SDC)
read_spef $spef
puts "port paths: release $release corner $corner netlist $::env(PORT_PATHS_NETLIST) spef $spef sdc $::env(PORT_PATHS_SDC)"

# Clock arrival at the registers and minimum periods
foreach clock {core_clk ctl_clk} {
  puts "port paths: mean clock arrival $clock [format %.4f [mean_clock_arrival $clock]]"
}
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Worst ctl_clk register-to-register paths, which set the minimum period of ctl_clk
set ctl_starts [all_registers -clock ctl_clk -clock_pins]
set ctl_ends [all_registers -clock ctl_clk -data_pins]
puts "port paths: BEGIN ctl_clk register to register"
report_checks -path_delay max -from $ctl_starts -to $ctl_ends -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3
report_checks -path_delay max -from $ctl_starts -to $ctl_ends -format full_clock_expanded -fields {input_pins} \
  -digits 3
puts "port paths: END ctl_clk register to register"

# Latest and earliest path at every port
foreach port_object [all_outputs] {
  set port [get_full_name $port_object]
  foreach side {max min} {
    puts "port paths: BEGIN output $port $side"
    report_checks -path_delay $side -to [get_ports $port] -format full_clock_expanded -fields {input_pins slew cap} \
      -digits 3
    puts "port paths: END output $port $side"
  }
}
foreach port_object [all_inputs] {
  set port [get_full_name $port_object]
  if { $port in {core_clk ctl_clk} } {
    continue
  }
  foreach side {max min} {
    puts "port paths: BEGIN input $port $side"
    report_checks -path_delay $side -from [get_ports $port] -format full_clock_expanded \
      -fields {input_pins slew cap} -digits 3
    puts "port paths: END input $port $side"
  }
}

# Print the worst core_clk setup, the worst hold and the AXI inputs' worst hold on one line
proc worst_slack { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "port paths: no path for find_timing_paths $args"
  }
  format %.4f [get_property [lindex $paths 0] slack]
}
set core_setup [worst_slack -path_delay max -path_group core_clk]
set hold [format %.4f [expr { [sta::worst_slack_cmd min] * 1e9 }]]
set axi_hold [worst_slack -path_delay min -from [get_ports -filter "direction == input" s_axi_*]]
puts "port paths: SUMMARY release $release corner $corner core_clk_setup $core_setup hold $hold s_axi_hold $axi_hold"
