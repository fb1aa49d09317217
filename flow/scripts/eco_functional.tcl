# Functional ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPT_DIR)/geometry.tcl
source $::env(FLOW_SCRIPT_DIR)/parasitics.tcl

read_db $::env(ECO_INPUT_ODB)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $::env(RESULTS_DIR)
file mkdir $::env(REPORTS_DIR)
source $::env(ECO_PLAN)

set fanout_limit [env_or ECO_FANOUT_LIMIT 8]
set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
proc log { line } {
  puts $::report $line
  flush $::report
  utl::info FLW 1100 $line
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1101 "Instance $name of the ECO plan is not in the routed database."
  }
  return $inst
}

proc inst_centre { inst } {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Loads of a net, its driver aside
proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [$iterm getIoType] eq "INPUT" } {
      incr loads
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Record every start cell with its place and status, and the pins of every net
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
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

# Take the fill out, so that new cells find free sites
remove_fillers
set fill_left 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    incr fill_left
  }
}
if { $fill_left } {
  utl::error FLW 1102 "$fill_left filler cells are left after remove_fillers."
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Remove the cells that only the old cones needed. Each must drive only other removed cells or
# register inputs that the plan moves to a new cone.
set reconnected {}
foreach entry $eco_reconnect {
  lappend reconnected "[[find_inst [lindex $entry 0]] getName]/[lindex $entry 1]"
}
set removed_names [lmap name $eco_remove { [find_inst $name] getName }]
foreach name $eco_remove {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set owner [[$load getInst] getName]
      set pin "$owner/[[$load getMTerm] getName]"
      if { [$load getIoType] ne "OUTPUT" && $owner ni $removed_names && $pin ni $reconnected } {
        utl::error FLW 1103 "Removed cell $name still drives $pin, which the plan does not move."
      }
    }
  }
}
set removed {}
set emptied {}
foreach name $eco_remove {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend emptied [[$iterm getNet] getName]
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  lappend removed $name
}
log "Removed [llength $removed] cells of the old cones."

# Nets: new ones by name, routed ones by the pin, port or tie that drives them
set new_nets {}
proc plan_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::new_nets $name
  }
  return $net
}

set tie_count 0
set tie_owner [dict create]
set like_pins [dict create]
set new_cells {}
proc tie_net { level owner } {
  set master [[ord::get_db] findMaster [expr { $level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo" }]]
  set pin [expr { $level eq "high" ? "L_HI" : "L_LO" }]
  set name "eco_tie[incr ::tie_count]"
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [plan_net "${name}_net"]
  [$inst findITerm $pin] connect $net
  lappend ::new_cells $name
  dict set ::tie_owner $name $owner
  return $net
}

# A routed source pin and the copies of its net behind buffers and inverter pairs
proc source_nets { net } {
  set queue [list [list $net 0]]
  set seen [list [$net getName]]
  set copies {}
  set index 0
  while { $index < [llength $queue] } {
    lassign [lindex $queue $index] current inverted
    incr index
    if { !$inverted } {
      lappend copies $current
    }
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        set out [[$inst findITerm X] getNet]
        set flip 0
      } elseif { [regexp {^sg13g2_inv_} $master] } {
        set out [[$inst findITerm Y] getNet]
        set flip 1
      } else {
        continue
      }
      if { $out ne "NULL" && [$out getName] ni $seen } {
        lappend seen [$out getName]
        lappend queue [list $out [expr { $inverted ^ $flip }]]
      }
    }
  }
  return $copies
}

proc resolve { spec owner } {
  set block [ord::get_db_block]
  switch -- [lindex $spec 0] {
    net {
      return [list [plan_net [lindex $spec 1]]]
    }
    pin {
      set inst [find_inst [lindex $spec 1]]
      set iterm [$inst findITerm [lindex $spec 2]]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [plan_net "eco_[plain_name [$inst getName]]_[lindex $spec 2]"]
        $iterm connect $net
      }
      return [source_nets $net]
    }
    port {
      set bterm [$block findBTerm [lindex $spec 1]]
      if { $bterm eq "NULL" } {
        utl::error FLW 1104 "Port [lindex $spec 1] is not in the routed database."
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if { [llength $loads] == 1 && [string match "sg13g2_buf*" [[[[lindex $loads 0] getInst] getMaster] getName]] } {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return [source_nets $net]
    }
    tie {
      return [list [tie_net [lindex $spec 1] $owner]]
    }
    default {
      utl::error FLW 1105 "Unknown source '$spec' in the ECO plan."
    }
  }
}

# Create the new cone cells, each input on a source net for now
set pending {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell_master [$db findMaster $master]
  if { $cell_master eq "NULL" } {
    utl::error FLW 1106 "Cell $master is not in the libraries."
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  lappend new_cells $name
  foreach {pin spec} $pins {
    set nets [resolve $spec $name]
    [$inst findITerm $pin] connect [lindex $nets 0]
    if { [llength $nets] > 1 } {
      lappend pending [list $name $pin $nets]
    }
  }
}

# Move the changed registers' inputs to their new cones
foreach entry $eco_reconnect {
  lassign $entry name pin spec
  set iterm [[find_inst $name] findITerm $pin]
  lappend emptied [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [lindex [resolve $spec $name] 0]
}
log "Added [llength $eco_cells] cone cells and moved [llength $eco_reconnect] register inputs."

# New registers as scan flip-flops, clock and scan pins joined after placement
set scan_cell [$db findMaster $::env(SCAN_CELL)]
set scan_cell_with_qn [$db findMaster $::env(SCAN_CELL_WITH_QN)]
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set cell [expr { [string match "sg13g2_dfrbp_*" $master] ? $scan_cell_with_qn : $scan_cell }]
  set inst [odb::dbInst_create $block $cell $name]
  lappend new_cells $name
  lappend new_registers $name
  foreach {pin spec} $pins {
    if { [lindex $spec 0] eq "like" } {
      dict set like_pins $name $pin [lrange $spec 1 end]
      continue
    }
    set nets [resolve $spec $name]
    [$inst findITerm $pin] connect [lindex $nets 0]
    if { [llength $nets] > 1 } {
      lappend pending [list $name $pin $nets]
    }
  }
}
log "Added [llength $new_registers] registers as [$scan_cell getName]."

# Place each new cell at the mean of the placed cells it connects to, a few rounds so that
# chains of new cells settle between their ends
proc connected_centre { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer eq $inst || [$peer getPlacementStatus] eq "NONE" } {
        continue
      }
      lassign [inst_centre $peer] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        lassign [box_microns [$pin getBBox]] x0 y0 x1 y1
        lappend xs [expr { ($x0 + $x1) / 2.0 }]
        lappend ys [expr { ($y0 + $y1) / 2.0 }]
      }
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}
for { set round 0 } { $round < 8 } { incr round } {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set centre [connected_centre $inst]
    if { $centre eq {} } {
      continue
    }
    lassign $centre x y
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
  }
}
foreach name $new_cells {
  if { [[$block findInst $name] getPlacementStatus] eq "NONE" } {
    utl::error FLW 1107 "New cell $name connects to nothing placed."
  }
}

# Ties sit by their register
dict for {tie owner} $tie_owner {
  [$block findInst $tie] setLocation {*}[[$block findInst $owner] getLocation]
}

# Join each input to the nearest copy of its source that has room for one more load
foreach entry $pending {
  lassign $entry name pin nets
  set inst [$block findInst $name]
  set here [inst_centre $inst]
  set best ""
  foreach net $nets {
    set driver [net_driver $net]
    set there [expr { $driver eq "NULL" ? $here : [inst_centre $driver] }]
    set room [expr { [net_loads $net] < $fanout_limit }]
    set score [expr { (1 - $room) * 1e6 + [distance $here $there] }]
    if { $best eq "" || $score < [lindex $best 0] } {
      set best [list $score $net]
    }
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [lindex $best 1]
}

# Clock and other shared pins of the new registers: the nearest leaf of a like register, counted
# again after each register so that no leaf passes the fanout limit. Only scan flip-flops give
# their leaf, so that no new register sits behind a clock gate.
dict for {name pins} $like_pins {
  set inst [$block findInst $name]
  set here [inst_centre $inst]
  dict for {pin likes} $pins {
    set best ""
    foreach like $likes {
      lassign $like other other_pin
      set peer [$block findInst $other]
      if { $peer eq "NULL" || [[$peer getMaster] findMTerm SCD] eq "NULL" } {
        continue
      }
      set net [[$peer findITerm $other_pin] getNet]
      if { $net eq "NULL" || [net_loads $net] >= $fanout_limit } {
        continue
      }
      set driver [net_driver $net]
      set score [distance $here [expr { $driver eq "NULL" ? [inst_centre $peer] : [inst_centre $driver] }]]
      if { $best eq "" || $score < [lindex $best 0] } {
        set best [list $score $net]
      }
    }
    if { $best eq "" } {
      utl::error FLW 1108 "No net of a like register has room for $name/$pin."
    }
    [$inst findITerm $pin] connect [lindex $best 1]
    log "$name/$pin on [[lindex $best 1] getName], [net_loads [lindex $best 1]] loads, driver [format %.1f [lindex $best 0]] um away."
  }
}

# Scan chains: follow each from its scan input through the SCD pins
proc scan_successor { net } {
  foreach net [source_nets $net] {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        return $iterm
      }
    }
  }
  return "NULL"
}
proc trace_chain { index } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while { 1 } {
    set iterm [scan_successor $net]
    if { $iterm eq "NULL" } {
      break
    }
    set inst [$iterm getInst]
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
    if { [llength $flops] > 20000 } {
      utl::error FLW 1109 "Scan chain $index does not end."
    }
  }
  return $flops
}
set chain_clocks {}
foreach {clock chains} $::env(SCAN_CHAINS) {
  for { set i 0 } { $i < $chains } { incr i } {
    lappend chain_clocks $clock
  }
}
proc flop_clock { inst } {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  return [lsort -unique [lmap clock $clocks { get_name $clock }]]
}
set segment_patterns {}
foreach prefix $::env(SCAN_SEGMENTS) {
  lappend segment_patterns "$prefix.stage*"
}
proc in_segment { inst } {
  foreach pattern $::segment_patterns {
    if { [string match $pattern [plain_name [$inst getName]]] } {
      return 1
    }
  }
  return 0
}

# Splice each new register between two neighbouring flip-flops of its clock's shortest chain,
# never after a chain's last flip-flop and never inside a reset synchronizer
foreach name $new_registers {
  set inst [$block findInst $name]
  set clock [flop_clock $inst]
  if { [llength $clock] != 1 } {
    utl::error FLW 1110 "New register $name has clocks '$clock'."
  }
  set best_chain -1
  set best_length 0
  foreach index [lsearch -all -exact $chain_clocks $clock] {
    set length [llength [trace_chain $index]]
    if { $best_chain < 0 || $length < $best_length } {
      set best_chain $index
      set best_length $length
    }
  }
  set flops [trace_chain $best_chain]
  set here [inst_centre $inst]
  set best ""
  for { set i 0 } { $i < [llength $flops] - 1 } { incr i } {
    set from [lindex $flops $i]
    set to [lindex $flops [expr { $i + 1 }]]
    if { [in_segment $from] || [in_segment $to] } {
      continue
    }
    set score [expr { [distance $here [inst_centre $from]] + [distance $here [inst_centre $to]] }]
    if { $best eq "" || $score < [lindex $best 0] } {
      set best [list $score $from $to]
    }
  }
  lassign $best score from to
  set into [$to findITerm SCD]
  set scan_net [$into getNet]
  $into disconnect
  [$inst findITerm SCD] connect $scan_net
  $into connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$from findITerm SCE] getNet]
  log "$name spliced into chain $best_chain ($clock, $best_length flip-flops) between [$from getName] and [$to getName]."
}

# Nets that the change left with no pins
set deleted {}
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    lappend deleted $name
  }
}
log "Deleted [llength $deleted] nets left without pins."

# Write the chains as the stitch report does, for the scan shift simulation
set chain_report [open $::env(REPORTS_DIR)/eco_scan_chains.rpt w]
puts $chain_report [format "%-6s %-10s %7s %10s  %s" chain clock flops wire_um "first .. last"]
for { set index 0 } { $index < [llength $chain_clocks] } { incr index } {
  set flops [trace_chain $index]
  set wire 0.0
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    set wire [expr { $wire + [distance [inst_centre [lindex $flops [expr { $i - 1 }]]] [inst_centre [lindex $flops $i]]] }]
  }
  puts $chain_report [format "%-6d %-10s %7d %10.0f  %s .. %s" $index [lindex $chain_clocks $index] [llength $flops] $wire \
    [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]]
}
close $chain_report

# Legalize the new cells with every start cell locked
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
  }
}
check_placement -verbose

# Repair the new logic only. Start cells keep their masters, and nets whose pins the change left
# alone keep their wires, so that repair, which sees placement estimates here, cannot rework routed
# release 1.0 logic.
estimate_parasitics -placement
set changed [net_pins]
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni {POWER GROUND} && [dict exists $before $name] && [dict exists $changed $name] \
    && [dict get $before $name] eq [dict get $changed $name] } {
    $net setDoNotTouch 1
    incr held_nets
  }
}
log "Held $held_cells start cells and $held_nets unchanged nets for repair."
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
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
dict for {name places} $before {
  if { ![dict exists $after $name] } {
    lappend touched $name
  }
}
log "Routing [llength $touched] nets again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route, repair antennas, fill and reconnect the supplies
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Name every cell that repair and antenna repair added, so that the ECO's cells are told apart
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] && ![string match "eco_*" $name] && $name ni $new_registers } {
    $inst rename "eco_$name"
    incr renamed
  }
}
log "Renamed $renamed repair cells with the prefix eco_."
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count the change against the start database
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  if { ![dict exists $start_cells $name] } {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location status master
  if { [$inst getLocation] ne $location } {
    incr moved
    log "moved: $name"
  }
  if { [[$inst getMaster] getName] ne $master } {
    incr resized
    log "resized: $name"
  }
}
log "Change: $added cells added, [llength $removed] removed, $moved moved, $resized resized, [llength $touched] nets rerouted."

# Time the result at each corner from its own extraction
foreach {corner spef} [write_corner_parasitics $::env(RESULTS_DIR)/eco] {
  if { $corner in $::env(CORNERS) } {
    read_spef -corner $corner $spef
  }
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
log [format "Setup %.3f ns, hold %.3f ns after the ECO." [expr { [sta::worst_slack_cmd max] * 1e9 }] \
  [expr { [sta::worst_slack_cmd min] * 1e9 }]]
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
