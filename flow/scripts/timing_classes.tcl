# Worst setup paths by class

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
if { [env_var_equals CHECK_CLOCKS 1] } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty CHECK_SPEF] } {
  read_spef $::env(CHECK_SPEF)
} elseif { [env_var_equals CHECK_ROUTED 1] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Name a path's end by its unit: the engine's submodule, or the top-level instance, or a port
proc unit_of { name } {
  set name [string map {\\ ""} $name]
  if { [regexp {^(u_engine[01]\.u_[a-z_]+)} $name unit] } {
    return $unit
  }
  if { [regexp {^(u_[a-z_0-9]+)} $name unit] } {
    return $unit
  }
  return port
}

# Collect the worst path to every endpoint at the slow corner
set corner [lindex [sta::corners] 0]
set period $::env(CHECK_PERIOD)
set margin [expr { 0.05 * $period }]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(CHECK_SLACK_MAX)]
set below_zero 0
set below_margin 0
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set class "[unit_of $start] -> [unit_of $end]"
  if { $slack < 0.0 } {
    incr below_zero
  }
  if { $slack < $margin } {
    incr below_margin
  }
  if { ![info exists worst($class)] || $slack < $worst($class) } {
    set worst($class) $slack
    set example($class) "$start -> $end"
    set depth($class) [llength [get_property $path points]]
  }
  incr count($class)
  if { $slack < 0.0 } {
    incr failing($class)
  }
}

# Write the classes, worst first
set rows {}
foreach class [array names worst] {
  lappend rows [list $worst($class) $class]
}
set report [open $::env(CHECK_REPORT) w]
set lines [list \
  [format "corner %s, period %.3f ns, endpoints within %.3f ns reported" [$corner name] $period $::env(CHECK_SLACK_MAX)] \
  "endpoints below 0: $below_zero" \
  [format "endpoints below 5%% of the period (%.3f ns): %d" $margin $below_margin] \
  "" \
  [format "%8s %6s %6s  %-56s %s" slack ends fail class "worst path"]]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack class
  set fail [expr { [info exists failing($class)] ? $failing($class) : 0 }]
  lappend lines [format "%8.3f %6d %6d  %-56s %s" $slack $count($class) $fail $class $example($class)]
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
