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
  # Spare cells leave their outputs on no net, which the timer names NULL
  if { $net ne "" && $net ne "NULL" \
    && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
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

# Collect the core_clk clock gates
set gate_sinks {}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if { "core_clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    fail "no core_clk arrival at [get_full_name $pin]"
  }
  lappend gate_sinks [list [get_full_name $pin] $arrival]
  set clock_pin([get_full_name $pin]) $pin
}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set clock_pin([get_full_name $pin]) $pin
}
if { [llength $gate_sinks] == 0 } {
  fail "core_clk reaches no clock gate"
}

# Set the planned-lead registers apart. CLOCK_LEAD_REGISTERS holds glob patterns of instance names,
# and a pattern that matches no sink is an error. The clock gates' own clock pins are branch points
# that lead their registers by the gate and the subtree below it, so they are shown but not judged.
set lead_patterns {}
if { [info exists ::env(CLOCK_LEAD_REGISTERS)] } {
  set lead_patterns $::env(CLOCK_LEAD_REGISTERS)
}
set core_sinks [concat $sinks(core_clk,registers) $gate_sinks]
set leads {}
set timed_sinks {}
set pattern_hits {}
foreach sink $core_sinks {
  regsub {/[^/]*$} [lindex $sink 0] {} instance
  set lead 0
  foreach pattern $lead_patterns {
    if { [string match $pattern $instance] } {
      set lead 1
      dict incr pattern_hits $pattern
    }
  }
  if { $lead } {
    lappend leads $sink
  } elseif { $sink ni $gate_sinks } {
    lappend timed_sinks $sink
  }
}
foreach pattern $lead_patterns {
  if { ![dict exists $pattern_hits $pattern] } {
    fail "planned-lead pattern '$pattern' matches no core_clk register or clock gate"
  }
}
if { [llength $timed_sinks] == 0 } {
  fail "the planned-lead patterns take every core_clk sink"
}

# Tabulate the arrival over registers and clock gates
note ""
note [format "%-8s %-22s %6s %8s %8s %8s %9s  %s" clock sinks count min_ns max_ns mean_ns spread_ns \
  "earliest sink / latest sink"]
foreach {label list} [list "registers and gates" $core_sinks "registers, no lead" $timed_sinks] {
  lassign [summary $list] count first last mean spread first_pin last_pin
  note [format "%-8s %-22s %6d %8.3f %8.3f %8.3f %9.3f  %s" core_clk $label $count $first $last $mean $spread \
    $first_pin]
  note [format "%-8s %-22s %6s %8s %8s %8s %9s  %s" "" "" "" "" "" "" "" $last_pin]
}
set core_spread [lindex [summary $timed_sinks] 4]
if { [llength $lead_patterns] == 0 } {
  note "planned leads: none given"
} else {
  note "planned leads: [llength $leads] sinks, patterns [join $lead_patterns {, }]"
  foreach sink [lsort -real -index 1 $leads] {
    note [format "planned lead %8.3f  %s" [lindex $sink 1] [lindex $sink 0]]
  }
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

# Find the clock gate that a clock pin sits behind, back through the tree's buffers and inverters
proc gate_above { pin } {
  global gate_of_net
  set net [get_nets -of_objects $pin]
  set passed {}
  while { 1 } {
    set name [get_full_name $net]
    if { [info exists gate_of_net($name)] } {
      set gate $gate_of_net($name)
      break
    }
    lappend passed $name
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] == 0 } {
      set gate "no gate"
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if { [regexp {^sg13g2_s?lgcp_} [get_property $cell ref_name]] } {
      set gate [get_full_name $cell]
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] != 1 } {
      fail "clock pin [get_full_name $pin] sits behind [get_full_name $cell] ([get_property $cell ref_name])"
    }
    set net [get_nets -of_objects $inputs]
  }
  foreach name $passed {
    set gate_of_net($name) $gate
  }
  return $gate
}

# Tabulate the groups by unit and by clock gate, latest mean first
foreach sink $core_sinks {
  lassign $sink pin arrival
  regsub {/[^/]*$} $pin {} instance
  dict lappend unit_groups [unit_of $instance] $sink
  dict lappend gate_groups [gate_above $clock_pin($pin)] $sink
}
foreach {label groups} [list unit $unit_groups "clock gate" $gate_groups] {
  set rows {}
  dict for {group members} $groups {
    lassign [summary $members] count first last mean
    lappend rows [list $group $count $first $mean $last]
  }
  note ""
  note [format "%-60s %6s %8s %8s %8s" "core_clk by $label" count min_ns mean_ns max_ns]
  foreach row [lsort -real -decreasing -index 3 $rows] {
    note [format "%-60s %6d %8.3f %8.3f %8.3f" {*}$row]
  }
}

# List the memory clock pins apart
note ""
note [format "%-8s %8s  %s" clock arrival "memory clock pin"]
foreach name $clocks {
  foreach sink [lsort -real -index 1 $sinks($name,memories)] {
    note [format "%-8s %8.3f  %s" $name [lindex $sink 1] [lindex $sink 0]]
  }
}

# Compare the clocks' mean register arrivals
set ctl_offset [expr { $ctl_mean - $core_mean }]
note ""
note [format "mean arrival: core_clk registers %.3f ns, with clock gates %.3f ns, ctl_clk registers %.3f ns" \
  $core_mean [lindex [summary $core_sinks] 3] $ctl_mean]
note [format "mean arrival: ctl_clk less core_clk registers %.3f ns" $ctl_offset]

# Tabulate the slack at the decision outputs and sym_ready
note ""
note [format "%-22s %6s %12s %12s %13s %13s" outputs ports hold_min_ns hold_max_ns setup_min_ns setup_max_ns]
set port_groups {}
foreach port [get_ports -filter "direction == output" {dec_* sym_ready}] {
  set hold [get_property $port slack_min]
  set setup [get_property $port slack_max]
  if { $hold eq "" || $setup eq "" || abs($hold) > 1e10 || abs($setup) > 1e10 } {
    fail "output [get_full_name $port] is not timed"
  }
  regsub {\[\d+\]$} [get_full_name $port] {} group
  dict lappend port_groups $group [list $hold $setup]
  dict lappend port_groups "dec_* and sym_ready" [list $hold $setup]
}
foreach group {dec_data dec_valid dec_last sym_ready "dec_* and sym_ready"} {
  if { ![dict exists $port_groups $group] } {
    fail "no output $group"
  }
  set slacks [dict get $port_groups $group]
  set holds [lsort -real [lmap pair $slacks { lindex $pair 0 }]]
  set setups [lsort -real [lmap pair $slacks { lindex $pair 1 }]]
  note [format "%-22s %6d %12.3f %12.3f %13.3f %13.3f" $group [llength $slacks] [lindex $holds 0] [lindex $holds end] \
    [lindex $setups 0] [lindex $setups end]]
  if { $group eq "dec_* and sym_ready" } {
    set output_hold_min [lindex $holds 0]
    set output_hold_max [lindex $holds end]
  }
}

puts $report ""
puts $report [join $details \n]

# Judge the limits that are given: the spread and the clocks' offset at the slow corner, the
# output hold slack at the fast corner
set limits [list \
  CLOCK_SPREAD_MAX slow $core_spread "core_clk register spread apart from planned leads" max \
  CLOCK_OFFSET_MAX slow [expr { abs($ctl_offset) }] "mean arrival of ctl_clk from core_clk" max \
  OUTPUT_HOLD_SLACK_MIN fast $output_hold_min "hold slack of dec_* and sym_ready" min \
  OUTPUT_HOLD_SLACK_MAX fast $output_hold_max "hold slack of dec_* and sym_ready" max]
set failures {}
foreach {limit judged value label side} $limits {
  if { ![info exists ::env($limit)] || $::env($limit) eq "" } {
    continue
  }
  if { $corner ne $judged } {
    note "clock tree: $limit is judged at the $judged corner only"
    continue
  }
  set bound $::env($limit)
  if { ![string is double -strict $bound] } {
    fail "$limit '$bound' is not a number"
  }
  if { ($side eq "max" && $value > $bound) || ($side eq "min" && $value < $bound) } {
    lappend failures [format "%s %.3f ns against %s %s ns" $label $value $limit $bound]
  } else {
    note [format "clock tree: %s %.3f ns within %s %s ns" $label $value $limit $bound]
  }
}
foreach failure $failures {
  note "clock tree: FAIL, $failure"
}
if { [llength $failures] > 0 } {
  close $report
  exit 1
}
note "clock tree: PASS, $corner corner measured"
close $report
exit 0
