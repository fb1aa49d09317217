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

# Register clock pins in the tree below a clock buffer
proc clock_pins_below { buffer } {
  set pins {}
  set nets [list [[$buffer findITerm X] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set inst [$load getInst]
      set output [$inst getFirstOutput]
      if { [[$load getMTerm] getName] eq "CLK" } {
        lappend pins [get_pins [$inst getName]/CLK]
      } elseif { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
  return $pins
}

# Delay the capture registers of each memory that must read ahead of them until they see the clock
# the role's lead (RAM_CLOCK_LEAD) after the memory's clock pins. A read takes most of the period at
# the slow corner, and the lead is taken from the paths that start at the capture registers.
set capture_lead_roles [env_or RAM_CLOCK_LEAD_ROLES {}]
if { [env_or RAM_CLOCK_LEAD_AT capture] eq "memory" } {
  # Take the lead at the memories' clock pins instead
  set capture_lead_roles {}
  source $::env(FLOW_SCRIPT_DIR)/ram_clock_tap.tcl
}
foreach role $capture_lead_roles {
  if { ![dict exists [env_or RAM_CLOCK_LEAD {}] $role] } {
    utl::error FLW 1018 "RAM_CLOCK_LEAD names no lead for $role."
  }
  set target [dict get $::env(RAM_CLOCK_LEAD) $role]
  set macro [find_role_macro $role]
  set macro_name [$macro getName]
  set macro_pins [get_pins -quiet [list $macro_name/A_CLK $macro_name/B_CLK]]
  if { [llength $macro_pins] == 0 } {
    utl::error FLW 1017 "No clock pin found on $macro_name."
  }
  set lead 0.0
  set stages 0
  while { $stages <= $::env(CLOCK_DELAY_STAGES_MAX) } {
    estimate_parasitics -placement
    set macro_arrival 0.0
    foreach pin $macro_pins {
      set macro_arrival [expr { max($macro_arrival, [get_property $pin arrival_max_rise]) }]
    }
    set total 0.0
    set count 0
    foreach pin [clock_pins_below [$block findInst clock_capture_buffer_$role]] {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival ne "" } {
        set total [expr { $total + $arrival }]
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 1014 "No capture register of $role behind its capture buffer."
    }
    set lead [expr { $total / $count - $macro_arrival }]
    if { $lead >= $target } {
      break
    }
    set location [[sta::sta_to_db_inst [get_cells clock_capture_buffer_$role]] getLocation]
    set capture_net [get_nets -of_objects [get_pins clock_capture_buffer_$role/X]]
    insert_buffer -buffer_cell $::env(RAM_LEAD_BUFFER) -net $capture_net \
      -location [list [to_microns [lindex $location 0]] [to_microns [lindex $location 1]]] \
      -buffer_name ram_lead_$role -net_name clock_capture_lead_$role
    incr stages
  }
  utl::info FLW 1015 [format "%s: capture registers %.3f ns behind the memory after %d stages of %s." \
    $role $lead $stages $::env(RAM_LEAD_BUFFER)]
  if { $lead < $target } {
    utl::error FLW 1016 [format "%s: capture registers only %.3f ns behind the memory." $role $lead]
  }
}

# Scripts of the variant that work on the built tree
foreach script [env_or POST_TREE_TCL {}] {
  source $script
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

# Scripts of the variant that work on the repaired tree
foreach script [env_or POST_REPAIR_TCL {}] {
  source $script
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
