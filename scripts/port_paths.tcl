# Port paths of a final layout

set corner $::env(PORT_PATHS_CORNER)
set release $::env(PORT_PATHS_RELEASE)
array set cell_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the corner's libraries, the netlist, its parasitics and the func constraints
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_lib($corner).lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_$sram_lib($corner).lib
}
read_verilog $::env(PORT_PATHS_NETLIST)
link_design madrone_tcd
read_spef $::env(PORT_PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PORT_PATHS_SDC)
puts "port paths: release $release corner $corner netlist $::env(PORT_PATHS_NETLIST)\
  spef $::env(PORT_PATHS_SPEF) sdc $::env(PORT_PATHS_SDC)"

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
