# Hand-off constraints on the hand-off netlist

package require json

# Check the settings
foreach name {VIEWS_CHECK_DIR VIEWS_CHECK_MODE VIEWS_CHECK_CORNER VIEWS_CHECK_LIBS VIEWS_CHECK_SIGNOFF VIEWS_CHECK_WORK} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views constraints: FAIL, $name is not set"
    exit 1
  }
}
set design madrone_tcd
set views $::env(VIEWS_CHECK_DIR)
set mode $::env(VIEWS_CHECK_MODE)
set corner $::env(VIEWS_CHECK_CORNER)
set signoff_dir $::env(VIEWS_CHECK_SIGNOFF)
set work $::env(VIEWS_CHECK_WORK)
file mkdir $work
set stem constraints_${mode}_$corner
set report [open $work/$stem.rpt w]
set failures {}

proc note {line} {
  global report
  puts $line
  puts $report $line
}

proc miss {reason} {
  global failures
  lappend failures $reason
  note "  FAIL: $reason"
}

proc stop {reason} {
  global report
  note "views constraints: FAIL, $reason"
  close $report
  exit 1
}

# Run a command and return what it printed; an error stops the check
proc captured {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if { $failed } {
    note $text
    stop "$label: $message"
  }
  return $text
}

# Read the sign-off figures of this mode and corner
set signoff_report $signoff_dir/report.json
if { ![file readable $signoff_report] } {
  stop "no sign-off report $signoff_report"
}
set stream [open $signoff_report r]
set signoff [json::json2dict [read $stream]]
close $stream
if { ![dict exists $signoff figures period_ns] } {
  stop "$signoff_report has no figure period_ns"
}
set figures [dict get $signoff figures]
set signoff_corner ""
foreach key [dict keys $figures] {
  if { [regexp "^setup_slack_${mode}_(${corner}_.*)_ns\$" $key -> name] } {
    lappend signoff_corner $name
  }
}
if { [llength $signoff_corner] != 1 } {
  stop "$signoff_report has no single setup figure for mode $mode at a corner named ${corner}_* (found: $signoff_corner)"
}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${signoff_corner}_ns
  if { ![dict exists $figures $key] } {
    stop "$signoff_report has no figure $key"
  }
  set signoff_slack($side) [dict get $figures $key]
}
set period [dict get $figures period_ns]
set tolerance [expr {0.02 * $period}]
set layout [lsearch -inline -glob [dict keys [dict get $signoff inputs]] *.def]
note "views constraints: $mode mode at $corner, views in $views"
note "views constraints: sign-off run $signoff_dir (verdict [dict get $signoff verdict], layout $layout), corner $signoff_corner"

# Read the corner, the netlist and the parasitics
foreach lib $::env(VIEWS_CHECK_LIBS) {
  captured "read_liberty $lib" [list read_liberty $lib]
}
captured "read_verilog" [list read_verilog $views/$design.v]
set text [captured "link_design" [list link_design $design]]
if { [regexp -line {^(Warning|Error).*$} $text line] } {
  stop "link_design: $line"
}
set text [captured "read_spef" [list read_spef $views/${design}_$corner.spef]]
if { [regexp -line {^(Warning|Error).*$} $text line] } {
  stop "read_spef: $line"
}

# Read the hand-off constraints; every warning is an object they do not match
set sdc_file $views/${design}_$mode.sdc
set text [captured "read_sdc $sdc_file" [list read_sdc $sdc_file]]
set unmatched [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
note "views constraints: [llength $unmatched] warnings reading $sdc_file"
foreach line [lrange $unmatched 0 9] {
  note "  $line"
}
if { [llength $unmatched] > 0 } {
  miss "constraints: [llength $unmatched] warnings reading $sdc_file, the first: [lindex $unmatched 0]"
}
if { [llength [all_clocks]] == 0 } {
  stop "$sdc_file creates no clock"
}

# Check that every driven net has parasitics. Unused memory outputs drive
# nets without a load, which extraction leaves out.
set text [captured "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
  stop "cannot read report_parasitic_annotation"
}
set open_outputs 0
foreach line [split $text \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } continue
  # A driver is a pin, or an input port, whose net carries the port's name
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    stop "cannot read the unannotated driver '$name'"
  }
  if { $net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2 } {
    incr open_outputs
  } else {
    miss "parasitics: $name drives a net without parasitics"
  }
}
note "views constraints: $unannotated unannotated drivers ($open_outputs without a load), $partial partially annotated"
if { $partial > 0 } {
  miss "parasitics: $partial drivers are partially annotated"
}

# Check the constraints for missing delays, clocks and unconstrained endpoints. A spare flip-flop
# (spare_*) has its clock tied until an ECO uses it, so its clock pin is noted as unclocked; the
# count line goes only if every pin that it counts is such a spare.
set text [captured "check_setup" {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks}]
set lines {}
set spare_clocks 0
set unclocked_count 0
foreach line [split [string trim $text] \n] {
  set name [string trim $line]
  if { [regexp {^spare_[^/]+/CLK$} $name] } {
    incr spare_clocks
  } elseif { [regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $name -> count] } {
    set unclocked_count $count
  } elseif { $name ne "" } {
    lappend lines $line
  }
}
if { $spare_clocks > 0 } {
  note "views constraints: check_setup notes $spare_clocks spare flip-flops with their clock tied"
}
if { $unclocked_count != $spare_clocks } {
  set lines [linsert $lines 0 "Warning: There are $unclocked_count unclocked register/latch pins, $spare_clocks of them spares."]
}
if { [llength $lines] > 0 } {
  note "views constraints: check_setup reports [llength $lines] lines"
  foreach line [lrange $lines 0 19] {
    note "  $line"
  }
  miss "check_setup: [lindex $lines 0]"
} else {
  note "views constraints: check_setup clean (no missing delay or clock, no unconstrained endpoint, no loop)"
}

# Check that every port delay has both a maximum and a minimum, which
# check_setup does not: a port with only one of them still counts as constrained.
set stream [open $sdc_file r]
set sdc_text [read $stream]
close $stream
regsub -all {\\\n\s*} $sdc_text { } sdc_text
set bounds {}
foreach line [split $sdc_text \n] {
  if { ![regexp {^(set_input_delay|set_output_delay) } $line -> command] } continue
  set sides [expr {[string match "* -max *" "$line "] ? "max" : [string match "* -min *" "$line "] ? "min" : "max min"}]
  foreach {-> names} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
    foreach name $names {
      foreach side $sides {
        dict set bounds "$command $name" $side 1
      }
    }
  }
}
set one_sided 0
dict for {key sides} $bounds {
  if { [dict size $sides] != 2 } {
    incr one_sided
    miss "constraints: [lindex $key 0] on [lindex $key 1] has only a [dict keys $sides] delay"
  }
}
note "views constraints: [dict size $bounds] port delays, $one_sided without both a maximum and a minimum"

# Check that every endpoint that sign-off times has a check here too
set facts_file $signoff_dir/timing/$mode/$signoff_corner/sta.tsv
if { ![file readable $facts_file] } {
  stop "cannot read $facts_file"
}
set stream [open $facts_file r]
set timed {max {} min {}}
set signoff_ends {}
foreach line [split [read $stream] \n] {
  if { ![string match "slack\t*" $line] } continue
  set fields [split $line \t]
  if { [llength $fields] != 7 } {
    stop "cannot read '$line' in $facts_file"
  }
  lassign $fields -> delay role -> value endpoint startpoint
  if { ![string is double -strict $value] } {
    stop "cannot read the slack in '$line' of $facts_file"
  }
  dict set timed $delay $endpoint 1
  lappend signoff_ends [list $delay [string map {" " _} $role] $value $endpoint $startpoint]
}
close $stream

proc clock_name {clock} {
  if { $clock eq "" || $clock eq "NULL" } {
    return unclocked
  }
  return [get_name $clock]
}

# Keep the worst path into each endpoint, with its check and its two clocks
set ends {}
set launch_clock {}
foreach delay {max min} {
  if { [dict size [dict get $timed $delay]] == 0 } {
    stop "$facts_file has no $delay slack lines"
  }
  set here {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set launch [clock_name [get_property $path startpoint_clock]]
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] } {
      stop "cannot read the $delay slack at $endpoint"
    }
    dict set here $endpoint 1
    lappend ends [list $delay [string map {" " _} [$path check_role]] $launch \
      [clock_name [get_property $path endpoint_clock]] $slack $endpoint $startpoint]
    dict set launch_clock $startpoint $launch
  }
  set missing {}
  foreach endpoint [dict keys [dict get $timed $delay]] {
    if { ![dict exists $here $endpoint] } {
      lappend missing $endpoint
    }
  }
  note "views constraints: $delay checks at [dict size $here] endpoints, sign-off at [dict size [dict get $timed $delay]]; [llength $missing] of sign-off's unchecked here"
  foreach endpoint [lrange $missing 0 9] {
    note "  unchecked ($delay): $endpoint"
  }
  if { [llength $missing] > 0 } {
    miss "constraints: [llength $missing] endpoints with a $delay check in sign-off have none here, the first: [lindex $missing 0]"
  }
}

# Compare the worst slack with the sign-off run
set worst(setup) [worst_slack -max]
set worst(hold) [worst_slack -min]
note ""
note "Worst slack, $mode mode, $corner corner (ns); bound is the record tolerance, 2% of period_ns $period"
note [format "  %-6s %12s %12s %10s %8s  %s" check "hand-off" "sign-off" difference bound result]
foreach side {setup hold} {
  if { ![string is double -strict $worst($side)] } {
    stop "no $side slack in the flat session"
  }
  set difference [expr {$worst($side) - $signoff_slack($side)}]
  set result pass
  if { abs($difference) > $tolerance } {
    set result FAIL
  }
  note [format "  %-6s %12.4f %12.4f %10.4f %8.4f  %s" $side $worst($side) $signoff_slack($side) $difference $tolerance $result]
  if { $result ne "pass" } {
    miss "worst $side slack [format %.4f $worst($side)] ns lies [format %.4f $difference] ns from sign-off's"
  }
}

# Class each endpoint's worst path by its check and its launch and capture clocks, here and in
# sign-off. Sign-off lists the worst path into each endpoint with its startpoint, so its paths are
# classed with the clocks that this session finds at the same startpoint and endpoint.
set capture_clock {}
set groups {}
proc add_path {side check launch capture slack endpoint} {
  global groups
  set key [list $check $launch $capture]
  if { ![dict exists $groups $key $side] || [lindex [dict get $groups $key $side] 0] > $slack } {
    dict set groups $key $side [list $slack $endpoint]
  }
}
foreach end $ends {
  lassign $end delay check launch capture slack endpoint
  dict set capture_clock $delay $endpoint $capture
  add_path hand-off $check $launch $capture $slack $endpoint
}
set queried 0
foreach end $signoff_ends {
  lassign $end delay check slack endpoint startpoint
  if { ![dict exists $capture_clock $delay $endpoint] } continue
  if { ![dict exists $launch_clock $startpoint] } {
    set object [get_pins -quiet $startpoint]
    if { $object eq "" } {
      set object [get_ports -quiet $startpoint]
    }
    if { $object eq "" } {
      stop "sign-off's startpoint $startpoint is not in the netlist"
    }
    set paths [find_timing_paths -from $object -path_delay $delay -group_path_count 1]
    if { [llength $paths] == 0 } {
      stop "no $delay path from sign-off's startpoint $startpoint"
    }
    dict set launch_clock $startpoint [clock_name [get_property [lindex $paths 0] startpoint_clock]]
    incr queried
  }
  add_path sign-off $check [dict get $launch_clock $startpoint] [dict get $capture_clock $delay $endpoint] $slack $endpoint
}
note "views constraints: [llength $ends] endpoint paths here and [llength $signoff_ends] in sign-off, in [dict size $groups] groups ($queried of sign-off's startpoints looked up alone)"

# Check that the groups hold the worst slack of each check that sign-off reports
if { ![dict exists $signoff checks slack items] } {
  stop "$signoff_report has no items of the slack check"
}
set reported {}
foreach item [dict get $signoff checks slack items] {
  dict set reported [dict get $item name] [dict get $item text]
}
set checks [lsort -unique [lmap key [dict keys $groups] { lindex $key 0 }]]
foreach check $checks {
  set name $check/$mode/$signoff_corner
  if { ![dict exists $reported $name] } {
    stop "$signoff_report has no slack item $name"
  }
  if { ![regexp {^(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns} [dict get $reported $name] -> value] } {
    stop "cannot read the slack item $name: [dict get $reported $name]"
  }
  set lowest Inf
  dict for {key sides} $groups {
    if { [lindex $key 0] eq $check && [dict exists $sides sign-off] } {
      set lowest [expr {min($lowest, [lindex [dict get $sides sign-off] 0])}]
    }
  }
  if { abs($lowest - $value) > max(0.0005, 1e-4 * abs($value)) } {
    stop "the worst $check slack in $facts_file, $lowest ns, is not the $value ns of $name in $signoff_report"
  }
}
note "views constraints: each check's worst group in sign-off equals its item in $signoff_report ([join $checks {, }])"

# Compare each group with the sign-off run
proc by_group {left right} {
  set order {setup hold recovery removal output_setup output_hold}
  set difference [expr {[lsearch $order [lindex $left 0]] - [lsearch $order [lindex $right 0]]}]
  if { $difference != 0 } {
    return $difference
  }
  return [string compare [lrange $left 1 2] [lrange $right 1 2]]
}

proc shown {sides side} {
  if { ![dict exists $sides $side] } {
    return -
  }
  return [format %.4f [lindex [dict get $sides $side] 0]]
}

note ""
note "Slack per group, $mode mode, $corner corner (ns): each check from one clock to another; bound is the record tolerance"
note [format "  %-12s %-9s %-9s %10s %10s %10s %7s  %-6s %s" check launch capture "hand-off" "sign-off" difference bound result endpoint]
set table [open $work/groups_${mode}_$corner.tsv w]
puts $table [join {check launch capture hand-off sign-off difference bound result} \t]
foreach key [lsort -command by_group [dict keys $groups]] {
  lassign $key check launch capture
  set sides [dict get $groups $key]
  set difference -
  set result FAIL
  if { [dict exists $sides hand-off] && [dict exists $sides sign-off] } {
    set difference [format %.4f [expr {[lindex [dict get $sides hand-off] 0] - [lindex [dict get $sides sign-off] 0]}]]
    if { $difference == 0 } {
      set difference 0.0000
    }
    if { abs($difference) <= $tolerance } {
      set result pass
    }
  }
  set endpoint [lindex [dict get $sides [expr {[dict exists $sides sign-off] ? "sign-off" : "hand-off"}]] 1]
  note [format "  %-12s %-9s %-9s %10s %10s %10s %7.4f  %-6s %s" $check $launch $capture [shown $sides hand-off] \
    [shown $sides sign-off] $difference $tolerance $result $endpoint]
  puts $table [join [list $check $launch $capture [shown $sides hand-off] [shown $sides sign-off] $difference \
    [format %.4f $tolerance] $result] \t]
  if { $difference eq "-" } {
    miss "$check from $launch to $capture: paths only in [expr {[dict exists $sides sign-off] ? "sign-off" : "the hand-off session"}], at $endpoint"
  } elseif { $result ne "pass" } {
    miss "$check from $launch to $capture: the hand-off slack lies $difference ns from sign-off's"
  }
}
close $table

# Write each port's figures for check_views_timing.tcl
proc launch_edge {path time} {
  set clock [get_property $path startpoint_clock]
  if { $clock eq "" } {
    return 0.0
  }
  set period [get_property $clock period]
  return [expr {floor($time / $period) * $period}]
}

proc port_figures {port direction} {
  set found {}
  foreach {side delay} {setup max hold min} {
    if { $direction eq "input" } {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if { [llength $paths] == 0 } {
      continue
    }
    set path [lindex $paths 0]
    if { ![string is double -strict [get_property $path slack]] } {
      stop "cannot read the $side slack of [get_full_name $port]"
    }
    set other [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    lappend found $side [get_property $path slack] $other
    if { $direction eq "output" } {
      set points [get_property $path points]
      set first [get_property [lindex $points 0] arrival]
      set last [get_property [lindex $points end] arrival]
      lappend found clock_to_output_$delay [expr {$last - [launch_edge $path $first]}] $other
    }
  }
  return $found
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table [open $work/flat_${mode}_$corner.tsv w]
puts $table "run\t$signoff_dir\t$signoff_corner"
set port_count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $name in $clock_ports || $direction ni {input output} } {
    continue
  }
  foreach {quantity value other} [port_figures $port $direction] {
    puts $table [join [list port $name $direction $quantity [format %.6f $value] $other] \t]
  }
  incr port_count
}

# Record each reference pin's early and late clock arrival
set references {}
foreach {-> clock pin_name} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict set references $clock $pin_name 1
}
dict for {clock pins} $references {
  foreach pin_name [dict keys $pins] {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      stop "no clock arrival at the reference pin $pin_name"
    }
    puts $table [join [list reference $clock $pin_name [format %.6f $early] [format %.6f $late]] \t]
    note [format "views constraints: reference pin of %s is %s, arrival %.4f early, %.4f late" $clock $pin_name $early $late]
  }
}
close $table
note "views constraints: figures of $port_count ports in $work/flat_${mode}_$corner.tsv"

# Judge
if { [llength $failures] > 0 } {
  note "views constraints: FAIL, $mode at $corner: [llength $failures] problems"
  close $report
  exit 1
}
note "views constraints: PASS, $mode at $corner: every object matched, every endpoint constrained, worst slack and every group's within [format %.4f $tolerance] ns of sign-off"
close $report
exit 0
