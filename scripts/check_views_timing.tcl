# Hand-off timing view in a stand-in top

# Check the settings
foreach name {VIEWS_CHECK_DIR VIEWS_CHECK_CORNER VIEWS_CHECK_LIBS VIEWS_CHECK_SIGNOFF VIEWS_CHECK_WORK} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views timing: FAIL, $name is not set"
    exit 1
  }
}
set design madrone_tcd
set mode func
set views $::env(VIEWS_CHECK_DIR)
set corner $::env(VIEWS_CHECK_CORNER)
set signoff_dir $::env(VIEWS_CHECK_SIGNOFF)
set work $::env(VIEWS_CHECK_WORK)
set liberty $views/${design}_$corner.lib
set sdc_file $views/${design}_$mode.sdc
file mkdir $work
set report [open $work/timing_$corner.rpt w]
set failures {}

proc note {line} {
  global report
  puts $line
  puts $report $line
}

proc record {line} {
  global report
  puts $report $line
}

proc miss {reason} {
  global failures
  lappend failures $reason
  note "  FAIL: $reason"
}

proc stop {reason} {
  global report
  note "views timing: FAIL, $reason"
  close $report
  exit 1
}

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

proc read_lines {path} {
  if { ![file readable $path] } {
    stop "cannot read $path"
  }
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return [split $text \n]
}

note "views timing: $liberty in a stand-in top, $mode mode at $corner"

# Read the flat figures that check_views_constraints.tcl wrote for this corner. They stand in
# wherever sign-off's report has no figure of its own.
set flat_file $work/flat_${mode}_$corner.tsv
set references {}
set flat {}
set flat_lines [read_lines $flat_file]
if { ![regexp {^run\t(\S+)\t(\S+)$} [lindex $flat_lines 0] -> flat_run signoff_corner] } {
  stop "cannot read the first line of $flat_file"
}
if { [file normalize $flat_run] ne [file normalize $signoff_dir] } {
  stop "$flat_file was written against the sign-off run $flat_run, not $signoff_dir"
}
foreach line [lrange $flat_lines 1 end] {
  if { $line eq "" } continue
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    port {
      lassign $fields -> port direction quantity value other
      if { ![string is double -strict $value] } {
        stop "cannot read '$line' in $flat_file"
      }
      dict set flat $port $quantity [list $value $other]
    }
    reference {
      lassign $fields -> clock pin early late
      dict set references $pin [list $early $late]
    }
    default {
      stop "cannot read '$line' in $flat_file"
    }
  }
}
if { [dict size $flat] == 0 } {
  stop "$flat_file holds no port figures"
}
note "views timing: flat figures from $flat_file (sign-off corner $signoff_corner)"

# Read sign-off's slack at every endpoint of this mode and corner
set facts_file $signoff_dir/timing/$mode/$signoff_corner/sta.tsv
set signoff {}
set slack_lines 0
foreach line [read_lines $facts_file] {
  if { ![string match "slack\t*" $line] } continue
  set fields [split $line \t]
  if { [llength $fields] != 7 } {
    stop "cannot read '$line' in $facts_file"
  }
  lassign $fields -> delay role is_port value endpoint startpoint
  set side [dict get {max setup min hold} $delay]
  if { ![string is double -strict $value] } {
    stop "cannot read the slack in '$line' of $facts_file"
  }
  if { [dict exists $signoff $side $endpoint] && [lindex [dict get $signoff $side $endpoint] 0] <= $value } continue
  dict set signoff $side $endpoint [list $value $startpoint]
  incr slack_lines
}
if { $slack_lines == 0 } {
  stop "$facts_file has no slack lines"
}
note "views timing: sign-off endpoint slack from $facts_file ($slack_lines endpoints)"

# Read the corner's cells, for the driving cells, and the block's view
foreach lib $::env(VIEWS_CHECK_LIBS) {
  captured "read_liberty $lib" [list read_liberty $lib]
}
set text [captured "read_liberty $liberty" [list read_liberty $liberty]]
if { [regexp -line {^(Warning|Error).*$} $text line] } {
  stop "read_liberty $liberty: $line"
}
set cell [lindex [get_lib_cells -quiet */$design] end]
if { $cell eq "" } {
  stop "$liberty has no cell $design"
}

# Write the stand-in top, which holds the block alone and has its ports
set declarations {}
set connections {}
set ports {}
set iterator [$cell liberty_port_iterator]
while { [$iterator has_next] } {
  set port [$iterator next]
  set direction [sta::liberty_port_direction $port]
  if { $direction ni {input output} } continue
  set name [get_full_name $port]
  set range ""
  if { [$port is_bus] } {
    if { ![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb] } {
      stop "cannot read the range of bus [$port bus_name]"
    }
    set range "\[$msb:$lsb\] "
  }
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$iterator finish
set top ${design}_stand_in
set stream [open $work/$top.v w]
puts $stream "module $top ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design u_block (\n[join $connections ,\n]\n  );"
puts $stream "endmodule"
close $stream
captured "read_verilog" [list read_verilog $work/$top.v]
set text [captured "link_design" [list link_design $top]]
if { [regexp -line {^(Warning|Error).*$} $text line] } {
  stop "link_design $top: $line"
}

# Write the stand-in constraints. A delay that counts from a register's
# clock arrival inside the block counts here from the clock edge, moved by
# that register's early or late arrival in the flat session.
proc shifted {command value reference bound} {
  global references
  if { ![dict exists $references $reference] } {
    stop "the flat session gives no arrival for the reference pin $reference"
  }
  lassign [dict get $references $reference] early late
  set arrival [expr {$bound eq "-max" ? $late : $early}]
  return [format %.6f [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]]
}

set stand_in {}
set moved 0
set text [join [read_lines $sdc_file] \n]
regsub -all {\\\n\s*} $text { } text
foreach line [split $text \n] {
  set line [string trim $line]
  if { $line eq "" || [string match #* $line] || [string match current_design* $line] } continue
  if { [regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value before reference after] } {
    if { [regexp {(^| )(-max|-min)( |$)} $before -> -> bound] } {
      lappend stand_in "$command [shifted $command $value $reference $bound] $before $after"
    } else {
      foreach bound {-max -min} {
        lappend stand_in "$command [shifted $command $value $reference $bound] $before $bound $after"
      }
    }
    incr moved
    continue
  }
  if { [regexp {get_pins|get_cells|get_nets} $line] } {
    stop "the stand-in top cannot take '$line'"
  }
  lappend stand_in $line
}

# Take the block's arcs as the view gives them. The view holds the block's own variation, so
# the chip's derates stay on the driving cells and the chip's own nets.
foreach side {-early -late} {
  foreach kind {-cell_delay -cell_check} {
    lappend stand_in "set_timing_derate $side $kind 1.0 \[get_cells u_block\]"
  }
}
set stream [open $work/${top}_$corner.sdc w]
puts $stream [join $stand_in \n]
close $stream
note "views timing: stand-in constraints $work/${top}_$corner.sdc ($moved port delays moved off their reference pin, no derate on the block's arcs)"
set text [captured "read_sdc" [list read_sdc $work/${top}_$corner.sdc]]
foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $text] {
  miss "stand-in constraints: $line"
}

# Find each port's figures in the stand-in top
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
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] } {
      stop "cannot read the $side slack of [get_full_name $port]: $slack"
    }
    dict set found $side $slack
    if { $direction eq "output" } {
      set points [get_property $path points]
      set first [get_property [lindex $points 0] arrival]
      set last [get_property [lindex $points end] arrival]
      dict set found clock_to_output_$delay [expr {$last - [launch_edge $path $first]}]
    }
  }
  return $found
}

# Name the port groups that the constraints define
set groups {
  sym_* {sym_*}
  dec_* {dec_*}
  s_axi_* {s_axi_*}
  irq {irq}
  scan_* {scan_*}
  resets {core_rst_n ctl_rst_n}
}
proc group_of {port} {
  global groups
  set found {}
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if { [string match $pattern $port] } {
        lappend found $group
      }
    }
  }
  return $found
}

# Find the ports bounded by set_max_delay -ignore_clock_latency. Their
# setup arcs in the view hold the block's clock latency, which the bound
# leaves out, so they are shown and not judged.
set latency_free {}
foreach line $stand_in {
  if { [string match "set_max_delay *-ignore_clock_latency*" $line] } {
    foreach {-> port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
      dict set latency_free $port 1
    }
  }
}

# Clock of each port's delays, for its bound
set clock_of {}
foreach line $stand_in {
  if { [regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port] } {
    dict set clock_of $port $clock 1
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  set period_of([get_name $clock]) [get_property $clock period]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Check that the view has every port of the netlist
foreach port [dict keys $flat] {
  if { [get_ports -quiet $port] eq "" } {
    miss "port $port of the netlist is not in $liberty"
  }
}

# Compare each port with the flat timing. An input's flat figure is sign-off's
# where sign-off names that input as the start of the worst path into the same
# endpoint, and an output's is always sign-off's.
set quantities {setup hold clock_to_output_max clock_to_output_min}
set details {}
set untimed {}
foreach port_object [get_ports *] {
  set port [get_full_name $port_object]
  set direction [get_property $port_object direction]
  if { $port in $clock_ports } continue
  set group [group_of $port]
  if { [llength $group] != 1 } {
    miss "port $port lies in [llength $group] groups"
    continue
  }
  if { ![dict exists $clock_of $port] } {
    if { [dict exists $flat $port] } {
      miss "port $port has flat figures but no delay in the stand-in"
    }
    continue
  }
  set bound Inf
  foreach clock [dict keys [dict get $clock_of $port]] {
    set bound [expr {min($bound, 0.02 * $period_of($clock))}]
  }
  set figures [port_figures $port_object $direction]
  if { [dict size $figures] == 0 && ![dict exists $flat $port] } {
    lappend untimed $port
    continue
  }
  foreach quantity $quantities {
    set has_flat [dict exists $flat $port $quantity]
    set has_view [dict exists $figures $quantity]
    if { !$has_flat && !$has_view } continue
    if { $has_flat != $has_view } {
      miss "$port $quantity: [expr {$has_flat ? "no path in the stand-in top" : "no path in the flat session"}]"
      continue
    }
    lassign [dict get $flat $port $quantity] flat_value other
    set session_value $flat_value
    set source flat
    set side [expr {$quantity eq "hold" ? "hold" : "setup"}]
    if { $quantity in {setup hold} } {
      set endpoint [expr {$direction eq "output" ? $port : $other}]
      if { [dict exists $signoff $side $endpoint] } {
        lassign [dict get $signoff $side $endpoint] signoff_value startpoint
        if { $direction eq "output" || $startpoint eq $port } {
          set flat_value $signoff_value
          set source sign-off
        }
      }
    }
    set view_value [dict get $figures $quantity]
    set judged [expr {!($quantity eq "setup" && [dict exists $latency_free $port])}]
    lappend details [list [lindex $group 0] $direction $quantity $port $source $flat_value $view_value \
      [expr {$view_value - $flat_value}] $bound $judged $session_value]
  }
}
if { [llength $details] == 0 } {
  stop "no port figure to compare"
}

# Judge every port on its own
foreach row [lsort -index 3 $details] {
  lassign $row group direction quantity port source flat_value view_value difference bound judged
  if { $judged && abs($difference) > $bound } {
    miss [format "%s %s: the view gives %.4f ns, the flat timing %.4f ns (%s), difference %.4f, bound %.4f" \
      $port $quantity $view_value $flat_value $source $difference $bound]
  }
}

# Print every port, then the largest difference of each group
record ""
record "Ports, $corner corner (ns): flat figure from sign-off's report, or else from the flat session"
record [format "  %-20s %-20s %-9s %10s %10s %10s %10s" port quantity source flat view difference session]
set agreement 0.0
set agreement_at ""
foreach row [lsort -index 3 $details] {
  lassign $row group direction quantity port source flat_value view_value difference bound judged session_value
  record [format "  %-20s %-20s %-9s %10.4f %10.4f %10.4f %10.4f%s" $port $quantity $source $flat_value $view_value \
    $difference $session_value [expr {$judged ? "" : "  not judged"}]]
  if { $source eq "sign-off" && abs($session_value - $flat_value) > abs($agreement) } {
    set agreement [expr {$session_value - $flat_value}]
    set agreement_at "$port $quantity"
  }
}
note "views timing: every port in $work/timing_$corner.rpt"
note "views timing: no path in either, so not compared: [join $untimed {, }]"
note [format "views timing: the flat session lies at most %.4f ns from sign-off where both have a figure (%s)" $agreement $agreement_at]

proc by_difference {a b} {
  set left [expr {abs([lindex $a 7]) / [lindex $a 8]}]
  set right [expr {abs([lindex $b 7]) / [lindex $b 8]}]
  expr {$left < $right ? -1 : $left > $right}
}

note ""
note "Largest difference per group, $corner corner (ns); bound 2% of the period of the port's clock"
note [format "  %-8s %-3s %-19s %7s %9s %9s %10s  %-15s %6s  %s" group dir quantity sign-off "flat" "view" difference "at port" bound result]
set unjudged {}
foreach {group patterns} $groups {
  foreach direction {input output} {
    foreach quantity $quantities {
      set rows [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $details $group] $direction] $quantity]
      if { [llength $rows] == 0 } continue
      set counted [llength [lsearch -all -index 4 $rows sign-off]]
      set pick [expr {$quantity eq "clock_to_output_max" ? "max" : "min"}]
      set flat_worst [tcl::mathfunc::$pick {*}[lmap row $rows { lindex $row 5 }]]
      set view_worst [tcl::mathfunc::$pick {*}[lmap row $rows { lindex $row 6 }]]
      set judged_rows [lsearch -all -inline -index 9 $rows 1]
      set result pass
      if { [llength $judged_rows] == 0 } {
        set result "not judged"
        set judged_rows $rows
        lappend unjudged "$group $direction $quantity"
      }
      lassign [lindex [lsort -decreasing -command by_difference $judged_rows] 0] -> -> -> port -> -> -> difference bound
      set missed 0
      foreach row $judged_rows {
        if { abs([lindex $row 7]) > [lindex $row 8] } {
          incr missed
        }
      }
      if { $result eq "pass" && $missed > 0 } {
        set result "FAIL ($missed ports)"
      }
      note [format "  %-8s %-3s %-19s %3d/%-3d %9.4f %9.4f %10.4f  %-15s %6.4f  %s" $group [string range $direction 0 2] \
        $quantity $counted [llength $rows] $flat_worst $view_worst $difference $port $bound $result]
    }
  }
}
note "  sign-off: ports whose flat figure is sign-off's own, of the ports in the row; the others, and every"
note "  clock-to-output, come from the flat session on the hand-off netlist, parasitics and constraints."
note "  flat, view: the worst figure of the group in each; difference: that of the port nearest to or"
note "  farthest over its bound. Every port over its bound has a FAIL line above."
foreach row $unjudged {
  note "  not judged: $row, bounded by set_max_delay -ignore_clock_latency, which the view's setup arc cannot follow"
}

# Judge
if { [llength $failures] > 0 } {
  note "views timing: FAIL, $corner: [llength $failures] problems"
  close $report
  exit 1
}
note "views timing: PASS, $corner: every port within its bound of the flat timing"
close $report
exit 0
