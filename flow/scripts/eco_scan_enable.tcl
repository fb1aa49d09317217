# scan_en port buffer on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPT_DIR)/parasitics.tcl

read_db $::env(SCAN_ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
file mkdir $::env(RESULTS_DIR)

# Time the test mode, in which scan_en is data, from the routed extraction
proc read_routed_parasitics { } {
  foreach {corner spef} [write_corner_parasitics $::env(RESULTS_DIR)/eco] {
    if { $corner in $::env(CORNERS) } {
      read_spef -corner $corner $spef
    }
  }
}
read_routed_parasitics
set ::clock_tree_built 1
read_sdc $::env(SCAN_ECO_SDC)

# Report the worst scan_en paths at each corner
proc report_scan_enable { stage } {
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        utl::error FLW 1301 "$stage: no $check path from scan_en at $corner."
      }
      set worst [get_property [lindex $paths 0] slack]
      utl::info FLW 1300 [format "%s: scan_en %s at %s, %d ends, worst %.4f ns to %s." $stage $check $corner \
        [llength $paths] $worst [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
  }
}
report_scan_enable "Before"

# The pins of every routed net, with their places, to find the nets that the change touches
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

# Keep every placed cell where it is while the new cells are legalized
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Buffer the port: the layout left one scan enable and the root of its tree on the pin itself
set port [$block findBTerm scan_en]
set pin_box [lindex [$port getBPins] 0]
set pin_box [$pin_box getBBox]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr { double([$pin_box xCenter]) / $units }]
set y [expr { double(max([$pin_box yMax], [$core yMin])) / $units + 5.0 }]
insert_buffer -buffer_cell $::env(SCAN_ECO_BUFFER) -net [get_nets scan_en] -location [list $x $y] \
  -buffer_name eco_scan_en -net_name eco_scan_en_net
report_scan_enable "Port buffered"

# Buffer each scan_en end that is still short of the hold margin at any corner, since the
# tree holds buffers only
set delayed 0
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner \
                  -slack_max $::env(SCAN_ECO_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
    insert_buffer -buffer_cell $::env(SCAN_ECO_HOLD_CELL) -load_pins [get_property $path endpoint] \
      -buffer_name eco_scan_en_hold -net_name eco_scan_en_hold_net
    incr delayed
  }
}
utl::info FLW 1302 "Put $delayed buffers before scan_en ends short of the hold margin."

detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $statuses [$inst getName]] } {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, so that they are routed again
set after [net_pins]
set touched {}
dict for {name places} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $places } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
utl::info FLW 1303 "Routing [llength $touched] nets again: [join $touched {, }]."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_scan_enable_congestion.rpt

# Route, repair antennas, fill and reconnect the supplies
detailed_route -output_drc $::env(REPORTS_DIR)/eco_scan_enable_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_scan_enable_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_scan_enable_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_routed_parasitics
report_scan_enable "Routed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The block's own constraints go on unchanged
file copy -force $::env(SCAN_ECO_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
