# Timing repair on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPT_DIR)/parasitics.tcl

read_db $::env(ECO_INPUT_ODB)

# With ECO_SDC_FROM_SOURCE the constraints are read from their source once the routed parasitics
# are in, so that the port budgets count from the registers' mean clock arrival on the routed tree
# and not from the reference register that the tree stage chose
set from_source [expr { [info exists ::env(ECO_SDC_FROM_SOURCE)] && $::env(ECO_SDC_FROM_SOURCE) eq "1" }]
if { !$from_source } {
  read_sdc $::env(ECO_INPUT_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { !$from_source } {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
file mkdir $::env(RESULTS_DIR)

# Time the routed wires at each corner from its own extraction
proc read_routed_parasitics { } {
  foreach {corner spef} [write_corner_parasitics $::env(RESULTS_DIR)/eco] {
    if { $corner in $::env(CORNERS) } {
      read_spef -corner $corner $spef
    }
  }
}

# Count what sign-off would fail: setup, hold, slew, capacitance and fanout. With a hold margin of
# its own (ECO_HOLD_MARGIN) the repair also takes hold below that margin as a miss.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_floor 0.0
if { [info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set hold_floor [expr { $hold_margin * 1e-9 }]
}
proc timing_misses { } {
  global hold_floor
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  utl::info FLW 1050 [format "Setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout misses." \
    [expr { $setup * 1e9 }] [expr { $hold * 1e9 }] $slew $capacitance $fanout]
  return [expr { ($setup < 0) + ($hold < $hold_floor) + $slew + $capacitance + $fanout }]
}

read_routed_parasitics
if { $from_source } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
if { [timing_misses] == 0 } {
  # Nothing to repair: hand the routed block on as it is
  utl::info FLW 1051 "Nothing violated; the block goes on unchanged."
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

proc to_microns_eco { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# The pins of every routed net, with their places, to find the nets that the repair touches
proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [net_pins]

# Repair with the fill out of the way
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Strengthen the weak drivers that repair left on the paths within the setup margin. With
# ECO_WEAK_SLEW set, every gate on such a path whose output edge is slower than that many ns takes
# the next drive strength of its own function, or, where the kit has none, a buffer at its output
# that drives the net on.
proc stronger_cell { cell_name } {
  if { ![regexp {^(.*_)(\d+)$} $cell_name -> stem drive] } {
    return ""
  }
  foreach next [list [expr { $drive * 2 }] [expr { $drive * 4 }]] {
    set found [get_lib_cells -quiet */$stem$next]
    if { [llength $found] > 0 } {
      return [get_name [lindex $found 0]]
    }
  }
  return ""
}
if { [info exists ::env(ECO_WEAK_SLEW)] && $::env(ECO_WEAK_SLEW) ne "" } {
  set strengthened {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) -group_path_count 200 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      set inst [get_full_name [get_property $pin instance]]
      if { $slew < $::env(ECO_WEAK_SLEW) || $inst in $strengthened || [string match clk* $inst] } {
        continue
      }
      set cell [get_name [get_property [get_cells $inst] liberty_cell]]
      set stronger [stronger_cell $cell]
      if { $stronger ne "" } {
        replace_cell $inst $stronger
        set done "$cell to $stronger"
      } else {
        set db_inst [$block findInst $inst]
        lassign [$db_inst getLocation] x y
        insert_buffer -buffer_cell $::env(ECO_WEAK_BUFFER) -net [get_nets -of_objects $pin] \
          -location [list [to_microns_eco $x] [to_microns_eco $y]] -buffer_name eco_drive -net_name eco_drive_net
        set done "$cell buffered by $::env(ECO_WEAK_BUFFER)"
      }
      lappend strengthened $inst
      utl::info FLW 1054 [format "%s: %s, output edge %.3f ns." $inst $done $slew]
    }
  }
  utl::info FLW 1055 "Strengthened [llength $strengthened] weak drivers on paths within the setup margin."
}

repair_timing -hold -hold_margin $hold_margin -verbose

# Buffer the hold ends that repair left, one delay cell before each failing pin
set stubborn 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_property $path endpoint] \
    -buffer_name eco_hold -net_name eco_hold_net
  incr stubborn
}
utl::info FLW 1052 "Put $stubborn delay cells before hold ends that repair left."
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, so that they are routed again
set after [net_pins]
set touched 0
dict for {name places} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $places } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 1053 "Routing $touched nets again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route, repair antennas, fill and reconnect the supplies
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_routed_parasitics
timing_misses
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
