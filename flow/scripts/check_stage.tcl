# Stage checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPT_DIR)/geometry.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}
set lines {}

proc note { line } {
  puts $line
  lappend ::lines $line
}

# Read the constraints afresh, counting every object query that finds nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
# Behind the clock tree the constraints time propagated clocks and count port budgets from the tree
if { [env_var_equals CHECK_CLOCKS 1] } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
foreach query $queries {
  rename ::$query ""
  rename ::checked_$query ::$query
}
source $::env(PLATFORM_DIR)/setRC.tcl
note "constraints: [llength $unmatched] queries match nothing"
foreach query $unmatched {
  note "  $query"
}
if { [llength $unmatched] > 0 } {
  lappend failures "constraints that match nothing"
}

# Every endpoint constrained, every input and output delayed, every register clocked
# The placer's timer lists an input port that drives nothing (the unused low AXI address bits) as
# an unconstrained endpoint once the port delays take a reference pin; OpenSTA does not. Such
# ports are noted and every other warning fails the check. A spare flip-flop (spare_*) has its clock
# tied until an ECO uses it, so its clock pin is noted as unclocked and any other such pin fails.
with_output_to_variable setup_text { set setup_clean [check_setup -verbose] }
puts $setup_text
set setup_lines {}
set unloaded {}
set spare_clocks {}
foreach line [split $setup_text \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]
       || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $name] } {
    continue
  }
  if { [regexp {^spare_[^/]+/CLK$} $name] } {
    lappend spare_clocks $name
    continue
  }
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0 } {
    lappend unloaded $name
  } else {
    lappend setup_lines $name
  }
}
if { [llength $unloaded] > 0 } {
  note "check_setup: [llength $unloaded] inputs that drive nothing: $unloaded"
}
if { [llength $spare_clocks] > 0 } {
  note "check_setup: [llength $spare_clocks] spare flip-flops with their clock tied"
}
if { !$setup_clean && [llength $setup_lines] > 0 } {
  lappend failures "check_setup"
  note "check_setup: warnings"
  foreach line [lrange $setup_lines 0 19] {
    note "  $line"
  }
} else {
  note "check_setup: clean"
}

# Macros: fixed, R0 or MX, inside the core, apart from each other and the keep-out
set macro_faults {}
set macro_count 0
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [dict get [floorplan_geometry] keepout] keep_x0 keep_y0 keep_x1 keep_y1
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  incr macro_count
  set name [plain_name [$inst getName]]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if { [$inst getOrient] ni {R0 MX} } {
    lappend macro_faults "$name is [$inst getOrient]"
  }
  if { ![$inst isFixed] } {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if { $x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3 } {
    lappend macro_faults "$name leaves the core"
  }
  if { $x1 > $keep_x0 && $y1 > $keep_y0 } {
    lappend macro_faults "$name enters the keep-out"
  }
  lassign [$inst getLocation] location_x location_y
  if { $location_x % $grid != 0 || $location_y % $grid != 0 } {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend boxes $name $x0 $y0 $x1 $y1
}
if { $macro_count != 8 } {
  lappend macro_faults "$macro_count macros, 8 planned"
}
note "macros: $macro_count, [llength $macro_faults] faults"
foreach fault $macro_faults {
  note "  $fault"
}
if { [llength $macro_faults] > 0 } {
  lappend failures "illegal macros"
}

# Supplies: every supply pin on VDD or VSS, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getName] ni {VDD VSS} } {
        if { [incr open_pins] <= 10 } {
          note "  [plain_name [$inst getName]]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
      }
    }
  }
}
note "supply pins: $open_pins open"
if { $open_pins > 0 } {
  lappend failures "unconnected supply pins"
}
# Before legalization the cells sit off the rails, so only the grid's own shapes are checked.
set grid_mode {}
if { ![env_var_equals CHECK_LEGAL 1] } {
  set grid_mode -floorplanning
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net {*}$grid_mode -error_file $::env(REPORTS_DIR)/grid_$net.rpt } message] } {
    note "grid $net: $message"
    lappend failures "grid $net"
  } else {
    note "grid $net: connected"
  }
}

# Density of each floorplan column, at most 65 % of its free rows before the tree and repair;
# later stages report it only
set limit [expr { 100.0 * $::env(REGION_DENSITY_MAX) }]
dict for {column box} [dict get [floorplan_geometry] columns] {
  lassign [region_density $box] density free
  note [format "density %-8s %5.1f %% of %.0f um2" $column $density $free]
  if { $density > $limit && ![env_var_equals CHECK_CLOCKS 1] } {
    lappend failures "density of $column"
  }
}

# Parasitics: extracted after routing, estimated before
if { [env_var_exists_and_non_empty CHECK_SPEF] } {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Clock tree: spread of the registers' clock arrival at the slow corner, and the slowest clock
# edge at a register. The slow corner's edges are slower than the typical ones that sign-off limits.
if { [env_var_equals CHECK_CLOCKS 1] } {
  set slew_limit [expr { $::env(CLOCK_SLEW_LIMIT) }]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set slew 0.0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        continue
      }
      lappend latencies [get_property $pin arrival_max_rise]
      set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
    }
    if { [llength $latencies] == 0 } {
      note "clock $name: no register"
      lappend failures "clock $name reaches no register"
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
    note [format "clock %-8s %5d registers, arrival %.3f to %.3f ns (mean %.3f), slowest edge %.0f ps" \
      $name [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
      $mean [expr { $slew * 1000.0 }]]
    if { $slew > $slew_limit } {
      lappend failures "clock edge of $name"
    }
  }
}

# Timing, for the record: setup at the slow corner, hold at the fast one
# The timer's own commands give seconds
note [format "setup: worst %.3f ns, total negative %.3f ns" [expr { [sta::worst_slack_cmd max] * 1e9 }] \
  [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]
note [format "hold: worst %.3f ns, total negative %.3f ns" [expr { [sta::worst_slack_cmd min] * 1e9 }] \
  [expr { [sta::total_negative_slack_cmd min] * 1e9 }]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end

set report [open $::env(CHECK_REPORT) w]
puts $report "Stage checks of $::env(CHECK_ODB)"
puts $report [join $lines \n]
puts $report "failures: [llength $failures] $failures"
close $report
if { [llength $failures] > 0 } {
  utl::error FLW 990 "Stage checks failed: [join $failures {, }]."
}
puts "Stage checks passed."
