# Hold buffers by endpoint and clock skew

foreach name {HOLD_REPORT_CORNER HOLD_REPORT_LIBS HOLD_REPORT_NETLIST HOLD_REPORT_SPEF HOLD_REPORT_SDC \
  HOLD_REPORT_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "hold buffers: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(HOLD_REPORT_CORNER)
file mkdir $::env(HOLD_REPORT_DIR)
set report_file $::env(HOLD_REPORT_DIR)/$corner.rpt
set table_file $::env(HOLD_REPORT_DIR)/$corner.tsv
set report [open $report_file w]

proc note { line } {
  global report
  puts $line
  puts $report $line
}

proc fail { reason } {
  global report
  note "hold buffers: FAIL, $reason"
  close $report
  exit 1
}

# Run a command and fail on an error or on any warning that it prints
proc read_clean { label command } {
  if { [catch { with_output_to_variable messages $command } result] } {
    fail "$label: $result"
  }
  foreach line [split $messages \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      fail "$label: $line"
    }
  }
}

# Read the corner, the netlist, the functional constraints and the parasitics
foreach path [concat $::env(HOLD_REPORT_LIBS) $::env(HOLD_REPORT_NETLIST) $::env(HOLD_REPORT_SPEF) \
  $::env(HOLD_REPORT_SDC)] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}
note "hold buffers: $corner corner, $::env(HOLD_REPORT_NETLIST)"
note "hold buffers: parasitics $::env(HOLD_REPORT_SPEF)"
note "hold buffers: constraints $::env(HOLD_REPORT_SDC)"
foreach lib $::env(HOLD_REPORT_LIBS) {
  if { [catch { read_liberty $lib } message] } {
    fail "Liberty $lib: $message"
  }
}
if { [catch { read_verilog $::env(HOLD_REPORT_NETLIST) } message] } {
  fail "netlist: $message"
}
read_clean "link" { link_design madrone_tcd }
set ::clock_tree_built 1
if { [catch { read_sdc $::env(HOLD_REPORT_SDC) } message] } {
  fail "constraints: $message"
}
read_clean "parasitics" [list read_spef $::env(HOLD_REPORT_SPEF)]

# Check that every net with a load has parasitics. Unused memory outputs have no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    fail "parasitics: cannot read the annotation line '$name'"
  }
  # Spare cells leave their outputs on no net, which the timer names NULL
  if { $net ne "" && $net ne "NULL" \
    && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr missing
  }
}
if { $missing > 0 } {
  fail "$missing loaded nets have no parasitics"
}

# Sort the cells: hold buffers, delay cells under other names, memories, clock gates, registers.
# Hold repair names its buffers hold<n>, and the ECO's own pass names them eco_hold*. Delay cells
# under other names are port and repair buffers that were resized later. They are listed apart and
# not counted.
set hold_patterns {{^hold\d+$} {^eco_hold}}
set hold_cells {}
set other_delay_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set is_hold 0
  foreach pattern $hold_patterns {
    if { [regexp $pattern $name] } {
      set is_hold 1
    }
  }
  if { $is_hold } {
    lappend hold_cells $cell
  } elseif { [regexp {^sg13g2_dly} $master] } {
    regsub {_?\d+$} $name {} prefix
    dict incr other_delay_cells $prefix
  }
  if { [get_property $cell is_memory] } {
    set kind($name) memory
  } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
    set kind($name) gate
  }
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if { ![info exists kind($name)] } {
    set kind($name) register
  }
}
note "hold buffers: [llength $hold_cells] cells named [join $hold_patterns { or }]"
if { [dict size $other_delay_cells] > 0 } {
  set names {}
  dict for {prefix count} $other_delay_cells {
    lappend names "$prefix $count"
  }
  note "hold buffers: delay cells under other names, left out: [join $names {, }]"
}

# Unit of an instance: the first level of hierarchy, and the second inside an engine
proc unit_of { name } {
  set levels [split $name .]
  if { [llength $levels] == 1 } {
    return top
  }
  if { [string match u_engine* [lindex $levels 0]] && [llength $levels] > 2 } {
    return [join [lrange $levels 0 1] .]
  }
  return [lindex $levels 0]
}

# Class of an endpoint pin or port
proc endpoint_class { endpoint } {
  global kind output_port
  if { [info exists output_port([get_full_name $endpoint])] } {
    return "output port"
  }
  set cell [get_cells -of_objects $endpoint]
  set name [get_full_name $cell]
  set pin [get_property $endpoint lib_pin_name]
  switch $kind($name) {
    memory {
      regsub {\.u_macro$} $name {} memory
      if { [regexp {ADDR} $pin] } {
        set group address
      } elseif { [regexp {DIN|BM} $pin] } {
        set group data
      } elseif { [regexp {EN$} $pin] } {
        set group enable
      } else {
        set group other
      }
      return "memory $memory $group"
    }
    gate {
      return "clock gate enable [unit_of $name]"
    }
    register {
      if { $pin in {D SCD} } {
        return "$pin [unit_of $name]"
      }
      return "register $pin [unit_of $name]"
    }
  }
}

# Follow a hold buffer forward through buffers, inverters and delay cells to its endpoints. Repair
# can also put a buffer ahead of logic, so logic is followed too and flagged.
proc trace_endpoints { cell } {
  global kind output_port
  set endpoints {}
  set through_logic 0
  set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [get_full_name $net] in $seen } {
      continue
    }
    lappend seen [get_full_name $net]
    if { [llength $seen] > 200 } {
      fail "[get_full_name $cell] reaches over 200 nets forward"
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if { [get_property $port direction] eq "output" } {
        set output_port([get_full_name $port]) 1
        lappend endpoints $port
      }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if { [info exists kind([get_full_name $load_cell])] } {
        lappend endpoints $load
        continue
      }
      set lib_cell [get_lib_cells -of_objects $load_cell]
      if { ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter] } {
        set through_logic 1
      }
      foreach output [get_pins -of_objects $load_cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if { $next ne "" } {
          lappend nets $next
        }
      }
    }
  }
  return [list $endpoints $through_logic]
}

# Take the last pin and arrival of a clock path out of a path report. The list ends on a line of its
# own, because pin names hold brackets too.
proc clock_end { text key } {
  set start [string first "\"$key\": \[" $text]
  if { $start < 0 } {
    return {}
  }
  if { ![regexp -indices -start $start {\n\s*\],?\s*\n} $text close] } {
    return {}
  }
  set path [string range $text $start [lindex $close 0]]
  set pins [regexp -all -inline {"pin": "([^"]*)"} $path]
  set arrivals [regexp -all -inline {"arrival": ([-+.e0-9]+)} $path]
  if { [llength $arrivals] == 0 || [llength $pins] == 0 } {
    return {}
  }
  return [list [lindex $pins end] [expr { [lindex $arrivals end] * 1e9 }]]
}

# Worst hold path into an endpoint: slack, launch and capture clocks and arrivals, and the
# pessimism removed. An endpoint without a hold check returns an empty list.
proc worst_hold { endpoint } {
  global output_port
  set endpoint_name [get_full_name $endpoint]
  with_output_to_variable text [list report_checks -to $endpoint -path_delay min -format json]
  if { ![regexp {"slack": ([-+.e0-9]+)} $text -> slack] } {
    return {}
  }
  if { ![regexp {"startpoint": "([^"]*)"} $text -> startpoint] || ![regexp {"crpr": ([-+.e0-9]+)} $text -> crpr] } {
    fail "cannot read the hold path into $endpoint_name"
  }
  set launch_clock -
  set capture_clock -
  regexp {"source_clock": "([^"]*)"} $text -> launch_clock
  regexp {"target_clock": "([^"]*)"} $text -> capture_clock

  # Check that the capture clock path ends at the endpoint's own cell
  lassign [clock_end $text target_clock_path] capture_pin capture
  if { $capture eq "" } {
    fail "cannot read the capture clock of the hold path into $endpoint_name"
  }
  if { ![info exists output_port($endpoint_name)] } {
    regsub {/[^/]*$} $endpoint_name {} endpoint_cell
    if { ![string equal -length [string length "$endpoint_cell/"] "$endpoint_cell/" $capture_pin] } {
      fail "the capture clock path into $endpoint_name ends at $capture_pin"
    }
  }

  # A register launches at its clock pin, and an input port at the clock arrival that its input
  # delay counts from, which only the expanded text report shows, as the time before the delay
  lassign [clock_end $text source_clock_path] launch_pin launch
  if { $launch ne "" } {
    regsub {/[^/]*$} $startpoint {} start_cell
    if { ![string equal -length [string length "$start_cell/"] "$start_cell/" $launch_pin] } {
      fail "the launch clock path of $startpoint ends at $launch_pin"
    }
  } else {
    with_output_to_variable expanded [list report_checks -to $endpoint -path_delay min \
      -format full_clock_expanded -digits 6]
    if { ![regexp -line {^\s*([-.0-9]+)\s+([-.0-9]+)\s+\S*\s*input external delay} $expanded -> delay time] } {
      fail "cannot read the launch of the hold path into $endpoint_name"
    }
    set launch [expr { $time - $delay }]
  }
  return [list [expr { $slack * 1e9 }] $launch $capture [expr { $crpr * 1e9 }] $launch_clock $capture_clock \
    $startpoint]
}

# Count in a dict, zero when absent
proc count_of { counts key } {
  if { [dict exists $counts $key] } {
    return [dict get $counts $key]
  }
  return 0
}

# Bin of a skew
set bins {"< 0" "0-0.05" "0.05-0.1" "0.1-0.2" "0.2-0.3" "> 0.3" unchecked}
proc skew_bin { skew } {
  if { $skew eq "" } {
    return unchecked
  }
  foreach {limit bin} {0 "< 0" 0.05 "0-0.05" 0.1 "0.05-0.1" 0.2 "0.1-0.2" 0.3 "0.2-0.3"} {
    if { $skew < $limit } {
      return $bin
    }
  }
  return "> 0.3"
}

# Trace and time every hold buffer. An endpoint is timed once, however many buffers feed it.
note "hold buffers: tracing [llength $hold_cells] cells to their endpoints"
set rows {}
set total_area 0.0
set masters {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set area [get_property [get_lib_cells -of_objects $cell] area]
  set total_area [expr { $total_area + $area }]
  dict incr masters $master
  lassign [trace_endpoints $cell] endpoints through_logic
  if { [llength $endpoints] == 0 } {
    lappend rows [list $name $master $area "no endpoint" 0 - 0 {}]
    continue
  }
  set worst ""
  set worst_timing {}
  foreach endpoint $endpoints {
    set endpoint_name [get_full_name $endpoint]
    if { ![info exists timing($endpoint_name)] } {
      set timing($endpoint_name) [worst_hold $endpoint]
    }
    set slack [lindex $timing($endpoint_name) 0]
    if { $worst eq "" || ($slack ne "" && ([lindex $worst_timing 0] eq "" || $slack < [lindex $worst_timing 0])) } {
      set worst $endpoint
      set worst_timing $timing($endpoint_name)
    }
  }
  lappend rows [list $name $master $area [endpoint_class $worst] [llength $endpoints] [get_full_name $worst] \
    $through_logic $worst_timing]
}
note "hold buffers: timed [array size timing] endpoints"

# Write one line a hold buffer
set class_count {}
set class_area {}
set class_bin {}
set bin_count {}
set table [open $table_file w]
puts $table [join {buffer master area_um2 class endpoints worst_endpoint through_logic hold_slack_ns launch_clock \
  launch_ns capture_clock capture_ns crpr_ns skew_ns skew_bin startpoint} \t]
foreach row $rows {
  lassign $row name master area class count endpoint through_logic worst_timing
  lassign $worst_timing slack launch capture crpr launch_clock capture_clock startpoint
  set skew ""
  if { $slack ne "" } {
    set skew [expr { $capture - $launch + $crpr }]
  }
  set bin [skew_bin $skew]
  dict incr class_count $class
  dict set class_area $class [expr { [count_of $class_area $class] + $area }]
  dict incr class_bin [list $class $bin]
  dict incr bin_count $bin
  set fields [list $name $master [format %.3f $area] $class $count $endpoint [expr { $through_logic ? "yes" : "no" }]]
  if { $slack eq "" } {
    lappend fields - - - - - - - $bin -
  } else {
    lappend fields [format %.3f $slack] $launch_clock [format %.3f $launch] $capture_clock [format %.3f $capture] \
      [format %.3f $crpr] [format %.3f $skew] $bin $startpoint
  }
  puts $table [join $fields \t]
}
close $table
note "hold buffers: every buffer in $table_file"

# Tabulate by class, largest first
set pairs {}
dict for {class count} $class_count {
  lappend pairs [list $class $count]
}
set classes {}
foreach pair [lsort -integer -decreasing -index 1 [lsort -index 0 $pairs]] {
  lappend classes [lindex $pair 0]
}
note ""
note [format "%-48s %6s %10s" class count area_um2]
foreach class $classes {
  note [format "%-48s %6d %10.1f" $class [dict get $class_count $class] [dict get $class_area $class]]
}
note [format "%-48s %6d %10.1f" total [llength $hold_cells] $total_area]

# Sum the classes by pin kind, whatever the unit
set pin_kinds {"SCD *" "scan input SCD" "D *" "data input D" "register *" "other register pin" "clock gate *" \
  "clock gate enable" "memory *" "memory pin" "output port" "output port" "no endpoint" "no endpoint"}
note ""
note [format "%-48s %6s %10s" kind count area_um2]
set kind_count {}
foreach {pattern label} $pin_kinds {
  set count 0
  set area 0.0
  foreach class $classes {
    if { [string match $pattern $class] } {
      incr count [dict get $class_count $class]
      set area [expr { $area + [dict get $class_area $class] }]
    }
  }
  dict set kind_count $label $count
  note [format "%-48s %6d %10.1f" $label $count $area]
}

# Tabulate by class and skew. The pessimism that reconvergence removes is a credit, so it is
# taken off the skew.
note ""
note "skew of the worst hold path into the endpoint: capture less launch clock arrival, less CRPR, ns"
set header [format "%-48s" class]
foreach bin $bins {
  append header [format " %9s" $bin]
}
note $header
foreach class $classes {
  set line [format "%-48s" $class]
  foreach bin $bins {
    append line [format " %9d" [count_of $class_bin [list $class $bin]]]
  }
  note $line
}
set line [format "%-48s" total]
foreach bin $bins {
  append line [format " %9d" [count_of $bin_count $bin]]
}
note $line

# Totals
set master_counts {}
foreach master [lsort [dict keys $masters]] {
  set count [dict get $masters $master]
  lappend master_counts "$master $count"
}
note ""
note [format "hold buffers: %d cells, %.1f um2, %d endpoints, %s" [llength $hold_cells] $total_area \
  [array size timing] [join $master_counts {, }]]

# Judge the count against its limit when one is given
if { [info exists ::env(HOLD_BUFFERS_MAX)] && $::env(HOLD_BUFFERS_MAX) ne "" } {
  if { ![string is integer -strict $::env(HOLD_BUFFERS_MAX)] } {
    fail "HOLD_BUFFERS_MAX '$::env(HOLD_BUFFERS_MAX)' is not a count"
  }
  if { [llength $hold_cells] > $::env(HOLD_BUFFERS_MAX) } {
    fail "[llength $hold_cells] hold buffers exceed HOLD_BUFFERS_MAX $::env(HOLD_BUFFERS_MAX)"
  }
  note "hold buffers: PASS, $corner corner, [llength $hold_cells] hold buffers within HOLD_BUFFERS_MAX\
    $::env(HOLD_BUFFERS_MAX)"
} else {
  note "hold buffers: PASS, $corner corner measured, no limit given"
}

# Judge the buffers on scan inputs against their own limit when one is given
if { [info exists ::env(HOLD_SCAN_BUFFERS_MAX)] && $::env(HOLD_SCAN_BUFFERS_MAX) ne "" } {
  if { ![string is integer -strict $::env(HOLD_SCAN_BUFFERS_MAX)] } {
    fail "HOLD_SCAN_BUFFERS_MAX '$::env(HOLD_SCAN_BUFFERS_MAX)' is not a count"
  }
  set scan_count [dict get $kind_count "scan input SCD"]
  if { $scan_count > $::env(HOLD_SCAN_BUFFERS_MAX) } {
    fail "$scan_count hold buffers on scan inputs exceed HOLD_SCAN_BUFFERS_MAX $::env(HOLD_SCAN_BUFFERS_MAX)"
  }
  note "hold buffers: PASS, $corner corner, $scan_count on scan inputs within HOLD_SCAN_BUFFERS_MAX\
    $::env(HOLD_SCAN_BUFFERS_MAX)"
}
close $report
exit 0
