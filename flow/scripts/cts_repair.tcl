# Clock balance and timing repair behind the clock tree

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

# Mean late clock arrival at a clock's edge-triggered registers, macros left out
proc mean_register_latency { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 1010 "Clock $clock reaches no register."
  }
  return [expr { $total / $count }]
}

# Delay ctl_clk at its root until its registers see the clock with core_clk's. The two are timed as
# one synchronous pair, and a short ctl_clk tree against the long core_clk tree costs setup one way
# and hold buffers the other.
set block [ord::get_db_block]
set delay_cell $::env(CLOCK_DELAY_BUFFER)
estimate_parasitics -placement
set core_latency [mean_register_latency core_clk]
set ctl_latency [mean_register_latency ctl_clk]
utl::info FLW 1011 [format "Mean register clock arrival: core_clk %.3f ns, ctl_clk %.3f ns." $core_latency $ctl_latency]
set port [$block findBTerm ctl_clk]
lassign [box_microns [[lindex [$port getBPins] 0] getBBox]] port_x0 port_y0 port_x1 port_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set delay_x [expr { min(max(($port_x0 + $port_x1) / 2.0, $core_x0 + 2.0), $core_x1 - 10.0) }]
set delay_y [expr { min(max(($port_y0 + $port_y1) / 2.0, $core_y0 + 2.0), $core_y1 - 10.0) }]
set stages 0
set step 0.0
while { $core_latency - $ctl_latency > $step / 2.0 && $stages < $::env(CLOCK_DELAY_STAGES_MAX) } {
  set root_net [get_nets -of_objects [get_ports ctl_clk]]
  insert_buffer -buffer_cell $delay_cell -net $root_net -location [list $delay_x $delay_y] \
    -buffer_name ctl_clock_delay -net_name ctl_clock_delayed
  incr stages
  estimate_parasitics -placement
  set latency [mean_register_latency ctl_clk]
  set step [expr { $latency - $ctl_latency }]
  set ctl_latency $latency
}
utl::info FLW 1012 [format "ctl_clk delayed by %d stages of %s: core_clk %.3f ns, ctl_clk %.3f ns." \
  $stages $delay_cell $core_latency $ctl_latency]
if { abs($core_latency - $ctl_latency) > $::env(CLOCK_BALANCE_TOLERANCE) } {
  utl::error FLW 1013 [format "ctl_clk stays %.3f ns from core_clk after %d stages." \
    [expr { $ctl_latency - $core_latency }] $stages]
}
detailed_placement

# Read the constraints again against the built tree, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
