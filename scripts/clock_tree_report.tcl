# Clock tree latency, skew and delay chain

# Arrivals are the late rising-edge arrivals at each sink, counted from the
# clock port with the port's drive model, the extracted parasitics and the
# constraints' 5% derate. One session times one corner.

foreach name {CLOCK_REPORT_CORNER CLOCK_REPORT_LIBS CLOCK_REPORT_NETLIST CLOCK_REPORT_SPEF CLOCK_REPORT_SDC \
  CLOCK_REPORT_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "clock tree: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_REPORT_CORNER)
set report_file $::env(CLOCK_REPORT_FILE)
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc note { line } {
  global report
  puts $line
  puts $report $line
}

proc fail { reason } {
  global report
  note "clock tree: FAIL, $reason"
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
foreach path [concat $::env(CLOCK_REPORT_LIBS) $::env(CLOCK_REPORT_NETLIST) $::env(CLOCK_REPORT_SPEF) \
  $::env(CLOCK_REPORT_SDC)] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}
note "clock tree: $corner corner, $::env(CLOCK_REPORT_NETLIST)"
note "clock tree: parasitics $::env(CLOCK_REPORT_SPEF)"
foreach lib $::env(CLOCK_REPORT_LIBS) {
  if { [catch { read_liberty $lib } message] } {
    fail "Liberty $lib: $message"
  }
}
if { [catch { read_verilog $::env(CLOCK_REPORT_NETLIST) } message] } {
  fail "netlist: $message"
}
read_clean "link" { link_design madrone_tcd }
set ::clock_tree_built 1
if { [catch { read_sdc $::env(CLOCK_REPORT_SDC) } message] } {
  fail "constraints: $message"
}
read_clean "parasitics" [list read_spef $::env(CLOCK_REPORT_SPEF)]

# Check that every net with a load has parasitics. Unused memory outputs have no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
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
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
}

# Check both clocks, propagated through the built tree
set clocks {core_clk ctl_clk}
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if { $clock eq "" } {
    fail "clock $name is not defined"
  }
  if { ![get_property $clock is_propagated] } {
    fail "clock $name is ideal, not propagated"
  }
}

# Collect each clock's sinks: register clock pins and memory clock pins
set clocked_memories {}
foreach name $clocks {
  set sinks($name,registers) {}
  set sinks($name,memories) {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      fail "no $name arrival at [get_full_name $pin]"
    }
    set cell [get_cells -of_objects $pin]
    set kind registers
    if { [get_property $cell is_memory] } {
      set kind memories
      lappend clocked_memories [get_full_name $cell]
    }
    lappend sinks($name,$kind) [list [get_full_name $pin] $arrival]
  }
  if { [llength $sinks($name,registers)] == 0 } {
    fail "$name reaches no register"
  }
  set sinks($name,all) [concat $sinks($name,registers) $sinks($name,memories)]
}

# Check that every memory takes a clock
set memories [get_cells -quiet -filter "is_memory == 1" *]
if { [llength $memories] == 0 } {
  fail "the netlist has no memory"
}
foreach cell $memories {
  if { [get_full_name $cell] ni $clocked_memories } {
    fail "memory [get_full_name $cell] takes neither clock"
  }
}

# Tabulate latency and skew
proc summary { sinks } {
  set sorted [lsort -real -index 1 $sinks]
  set total 0.0
  foreach sink $sorted {
    set total [expr { $total + [lindex $sink 1] }]
  }
  lassign [lindex $sorted 0] first_pin first
  lassign [lindex $sorted end] last_pin last
  return [list [llength $sorted] $first $last [expr { $total / [llength $sorted] }] \
    [expr { $last - $first }] $first_pin $last_pin]
}

note ""
note [format "%-8s %-9s %6s %8s %8s %8s %8s  %s" clock sinks count min_ns max_ns mean_ns skew_ns \
  "earliest sink / latest sink"]
foreach name $clocks {
  foreach kind {registers memories all} {
    if { [llength $sinks($name,$kind)] == 0 } {
      note [format "%-8s %-9s %6d %8s %8s %8s %8s  %s" $name $kind 0 - - - - "no memory on this clock"]
      continue
    }
    lassign [summary $sinks($name,$kind)] count first last mean skew first_pin last_pin
    note [format "%-8s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $name $kind $count $first $last $mean $skew $first_pin]
    note [format "%-8s %-9s %6s %8s %8s %8s %8s  %s" "" "" "" "" "" "" "" $last_pin]
  }
}
set core_mean [lindex [summary $sinks(core_clk,registers)] 3]
set ctl_mean [lindex [summary $sinks(ctl_clk,registers)] 3]
note [format "mean register arrival, ctl_clk less core_clk: %.3f ns" [expr { $ctl_mean - $core_mean }]]

# Trace the ctl_clk delay chain from the port. Each stage must drive only the next one, and
# cts_repair.tcl names the stages ctl_clock_delay*.
set chain_cells [get_cells -quiet ctl_clock_delay*]
if { [llength $chain_cells] == 0 } {
  fail "no ctl_clock_delay* cell in the netlist"
}
set net [get_nets -quiet ctl_clk]
if { $net eq "" } {
  fail "no net on the ctl_clk port"
}
set stages {}
while { 1 } {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $loads] != 1 } {
    break
  }
  set cell [get_cells -of_objects $loads]
  if { ![string match ctl_clock_delay* [get_full_name $cell]] } {
    break
  }
  lappend stages $cell
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if { $net eq "" } {
    fail "delay stage [get_full_name $cell] drives nothing"
  }
}
if { [llength $stages] != [llength $chain_cells] } {
  fail "[llength $chain_cells] ctl_clock_delay* cells, but [llength $stages] in series from the ctl_clk port"
}
set tree_loads [get_pins -quiet -of_objects $net -filter "direction == input"]
if { [llength $tree_loads] == 0 } {
  fail "the delay chain ends on a net without loads"
}
set masters {}
foreach cell $stages {
  dict incr masters [get_property $cell ref_name]
}
set chain_in [get_pins -of_objects [lindex $stages 0] -filter "direction == input"]
set chain_out [get_pins -of_objects [lindex $stages end] -filter "direction == output"]
set arrival_in [get_property $chain_in arrival_max_rise]
set arrival_out [get_property $chain_out arrival_max_rise]
if { $arrival_in eq "" || $arrival_out eq "" } {
  fail "no ctl_clk arrival along the delay chain"
}
set delay [expr { $arrival_out - $arrival_in }]
note ""
note [format "ctl_clk delay chain: %d stages (%s), %s to %s" [llength $stages] [join [dict keys $masters] {, }] \
  [get_full_name [lindex $stages 0]] [get_full_name [lindex $stages end]]]
note [format "ctl_clk delay chain: arrival %.3f ns at its input, %.3f ns at its output, delay %.3f ns (%.3f ns a stage)" \
  $arrival_in $arrival_out $delay [expr { $delay / [llength $stages] }]]
note [format "ctl_clk delay chain: its output drives %d pins, first %s" [llength $tree_loads] \
  [get_full_name [lindex $tree_loads 0]]]

# List the worst path each way between the clocks, setup and hold, with its data cells
note ""
note [format "%-18s %-5s %8s %6s %5s  %s" "launch -> capture" check slack_ns cells hold "startpoint -> endpoint"]
set details {}
foreach {launch capture} {core_clk ctl_clk ctl_clk core_clk} {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
      -group_path_count 1]
    if { [llength $paths] == 0 } {
      fail "no $check path from $launch to $capture"
    }
    set path [lindex $paths 0]
    set cells {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" } {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set delay_cells [llength [lsearch -all $cells hold*]]
    incr delay_cells [llength [lsearch -all $cells eco_hold*]]
    note [format "%-18s %-5s %8.3f %6d %5d  %s -> %s" "$launch -> $capture" $check [get_property $path slack] \
      [llength $cells] $delay_cells [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    with_output_to_variable text [list report_checks -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} -digits 3]
    lappend details $text
  }
}
puts $report ""
puts $report [join $details \n]
note "clock tree: PASS, $corner corner measured"
close $report
exit 0
