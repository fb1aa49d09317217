# Floorplan and scan check

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set failures 0
set report_lines {}

proc result { item ok detail } {
  set line [format "%-4s %-28s %s" [expr { $ok ? "ok" : "FAIL" }] $item $detail]
  puts $line
  lappend ::report_lines $line
  if { !$ok } {
    incr ::failures
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    result settings 0 "$name is not set"
    return ""
  }
  return $::env($name)
}

# Read the design
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS CHECK_DEF} {
  if { [setting $name] eq "" } {
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "Checking $::env(CHECK_DEF)"

# Signal wire shapes as {layer x0 y0 x1 y1} in microns; vias only if asked, under their own name
proc wire_shapes { net { with_vias 0 } } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      if { !$with_vias } {
        continue
      }
      set via [expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia] }]
      set name [$via getName]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    lappend shapes [list $name [to_microns [$shape xMin]] [to_microns [$shape yMin]] \
      [to_microns [$shape xMax]] [to_microns [$shape yMax]]]
  }
  return $shapes
}

proc inside { box x0 y0 x1 y1 } {
  lassign $box bx0 by0 bx1 by1
  return [expr { $x0 >= $bx0 - 1e-3 && $y0 >= $by0 - 1e-3 && $x1 <= $bx1 + 1e-3 && $y1 <= $by1 + 1e-3 }]
}

proc overlaps { box x0 y0 x1 y1 } {
  lassign $box bx0 by0 bx1 by1
  return [expr { $x0 < $bx1 - 1e-3 && $bx0 < $x1 - 1e-3 && $y0 < $by1 - 1e-3 && $by0 < $y1 - 1e-3 }]
}

lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]

# Outline: 1.5 to 1 at 54 % starting utilization, and wide enough for the three columns
set ratio [expr { $die_width / $die_height }]
result outline [expr { abs($ratio - 1.5) < 0.015 }] [format "die %.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]
result outline_width [expr { $die_width >= 1800 }] [format "die width %.1f um, at least 1800" $die_width]
result outline_settings [expr { [setting FLOOR_UTILIZATION] == 0.54 && [setting FLOOR_ASPECT_RATIO] == 1.5 }] \
  "FLOOR_UTILIZATION [setting FLOOR_UTILIZATION], FLOOR_ASPECT_RATIO [setting FLOOR_ASPECT_RATIO]"

# Utilization: cells and macros over the core, keep-out included
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [to_microns [$master getWidth]] * [to_microns [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![string match *fill* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
result utilization [expr { $utilization >= 53.5 }] \
  [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2); the outline was sized at 54 %%" \
    $utilization $cell_area $macro_area $core_area]

# Macros: all eight, fixed, R0 or MX, inside the core, apart from each other
set ok [expr { [llength $macros] == 8 }]
set detail "[llength $macros] macros"
set boxes {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set name [plain_name [$inst getName]]
  if { [$inst getOrient] ni {R0 MX} } {
    set ok 0
    append detail "; $name is [$inst getOrient]"
  }
  if { ![$inst isFixed] } {
    set ok 0
    append detail "; $name is [$inst getPlacementStatus]"
  }
  if { ![inside [list $core_x0 $core_y0 $core_x1 $core_y1] $x0 $y0 $x1 $y1] } {
    set ok 0
    append detail "; $name leaves the core"
  }
  foreach {other box} $boxes {
    if { [overlaps $box $x0 $y0 $x1 $y1] } {
      set ok 0
      append detail "; $name overlaps $other"
    }
  }
  lappend boxes $name [list $x0 $y0 $x1 $y1]
}
result macros $ok $detail

# Keep-out: one fifth of the die height at the northeast corner, empty of cells, pins, wires and grid
set side [expr { $die_height / 5.0 }]
set keepout [list [expr { $die_x1 - $side }] [expr { $die_y1 - $side }] $die_x1 $die_y1]
set intruders {}
foreach inst [$block getInsts] {
  if { [overlaps $keepout {*}[box_microns [$inst getBBox]]] } {
    lappend intruders [plain_name [$inst getName]]
  }
}
result keepout_cells [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] instances in [format {%.2f %.2f %.2f %.2f} {*}$keepout] [lrange $intruders 0 4]"

set intruders {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [overlaps $keepout {*}[box_microns $box]] } {
        lappend intruders [$bterm getName]
      }
    }
  }
}
result keepout_pins [expr { [llength $intruders] == 0 }] "[llength $intruders] pins [lrange $intruders 0 4]"

set special 0
set signal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [overlaps $keepout {*}[box_microns $wire]] } {
        incr special
      }
    }
  }
  foreach shape [wire_shapes $net 1] {
    if { [overlaps $keepout {*}[lrange $shape 1 4]] } {
      incr signal
    }
  }
}
result keepout_grid [expr { $special == 0 }] "$special supply shapes and vias"
result keepout_wires [expr { $signal == 0 }] "$signal signal wires and vias"

set rows 0
foreach row [$block getRows] {
  if { [overlaps $keepout {*}[box_microns [$row getBBox]]] } {
    incr rows
  }
}
result keepout_rows [expr { $rows == 0 }] "$rows rows"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [inside [box_microns [$blockage getBBox]] [lindex $keepout 0] [lindex $keepout 1] \
         [expr { min($core_x1, [lindex $keepout 2]) }] [expr { min($core_y1, [lindex $keepout 3]) }]] } {
    set placement_blocked 1
  }
}
set routing_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [inside [box_microns $box] {*}$keepout] } {
    lappend routing_blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if { $layer ni $routing_blocked } {
    lappend missing $layer
  }
}
result keepout_blockages [expr { $placement_blocked && $missing eq "" }] \
  "placement blockage [expr { $placement_blocked ? {present} : {missing} }], routing blockage missing on {$missing}"

# Pin sides, against the placed macros
set nii_x1 0.0
set channel_y0 $die_y0
set channel_y1 $die_y1
set extrinsic {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_1P_64x64* $master] && $y0 < ($die_y0 + $die_y1) / 2.0 } {
    set nii_x1 $x1
  }
  if { [string match RM_IHPSG13_2P_512x32* $master] } {
    lappend extrinsic [list $y0 $y1]
  }
}
if { [llength $extrinsic] == 2 } {
  set extrinsic [lsort -real -index 0 $extrinsic]
  set channel_y0 [lindex $extrinsic 0 1]
  set channel_y1 [lindex $extrinsic 1 0]
}
set sides {
  sym_*     left   {$y > ($die_y0 + $die_y1) / 2.0 - 0.15 * $die_height && $y < ($die_y0 + $die_y1) / 2.0 + 0.15 * $die_height}
  dec_*     right  {$y > $channel_y0 && $y < $channel_y1}
  s_axi_*   top    {$x < [lindex $keepout 0]}
  irq       top    {$x < [lindex $keepout 0]}
  ctl_*     top    {$x < [lindex $keepout 0]}
  scan_*    bottom {$x > $nii_x1}
  core_*    bottom {$x > $nii_x1}
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set side ""
  foreach {pattern edge rule} $sides {
    if { [string match $pattern $name] } {
      set side $edge
      break
    }
  }
  incr counted
  set pins [$bterm getBPins]
  if { $side eq "" || [llength $pins] == 0 } {
    lappend wrong "$name (no side or not placed)"
    continue
  }
  lassign [box_microns [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set x [expr { ($x0 + $x1) / 2.0 }]
  set y [expr { ($y0 + $y1) / 2.0 }]
  set on_edge [dict create left [expr { $x0 <= $die_x0 + 1e-3 }] right [expr { $x1 >= $die_x1 - 1e-3 }] \
    bottom [expr { $y0 <= $die_y0 + 1e-3 }] top [expr { $y1 >= $die_y1 - 1e-3 }]]
  if { ![dict get $on_edge $side] || ![expr $rule] } {
    lappend wrong [format "%s at %.1f %.1f" $name $x $y]
  }
}
result pin_sides [expr { [llength $wrong] == 0 }] "$counted ports, [llength $wrong] misplaced [lrange $wrong 0 4]"

# Layers: signals and grid within Metal1 to TopMetal1, and the flow's routing range inside it
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
result routing_settings [expr { $low in $allowed && $high in $allowed }] "routing $low to $high"
set outside {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { $layer ni $allowed } {
        dict incr outside "[$net getName]/$layer"
      }
    }
  }
  foreach shape [wire_shapes $net] {
    if { [lindex $shape 0] ni $allowed } {
      dict incr outside "[$net getName]/[lindex $shape 0]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] ni $allowed } {
        dict incr outside "[$bterm getName]/[[$box getTechLayer] getName]"
      }
    }
  }
}
result layers [expr { [dict size $outside] == 0 }] "[dict size $outside] nets or pins outside Metal1 to TopMetal1 [lrange [dict keys $outside] 0 4]"

# Supply: every cell and macro supply pin on VDD or VSS
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getName] ni {VDD VSS} } {
        lappend open_supply "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supply_pins [expr { [llength $open_supply] == 0 }] "[llength $open_supply] open [lrange $open_supply 0 4]"

# Region density: cells over the free rows of each column, at most 65 %
set limit [expr { 100.0 * [env_or REGION_DENSITY_MAX 0.65] }]
if { [catch { floorplan_geometry } geometry] } {
  result region_density 0 "floorplan geometry: $geometry"
} else {
  dict for {column box} [dict get $geometry columns] {
    lassign [region_density $box] density free
    result density_$column [expr { $density <= $limit }] [format "%.1f %% of %.0f um2 free, limit %.0f %%" $density $free $limit]
  }
}

# Scan chains: trace each from scan_in to scan_out through buffers
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc input_of { inst } {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# Follow a net back through buffers, inverters and clock gates to its port
proc source_port { net } {
  for { set depth 0 } { $depth < 64 && $net ne "" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set net [input_of [$driver getInst]]
  }
  return ""
}

# Follow a net forward through buffers, the delay cells of hold repair and inverters to the scan
# pins it feeds. Timing repair may split a buffer into two inverters, so a load counts only where
# an even number of inversions reaches it; an odd number is a chain fault.
proc scan_loads { net } {
  set loads {}
  set nets [list [list $net 0]]
  set seen {}
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $pin eq "SCD" } {
        lappend loads [list [expr { $inverted ? "inverted" : "inst" }] $inst]
      } elseif { $pin eq "A" && [regexp {_(buf|dlygate\w*)_\d+$} $master] } {
        set out [[$inst findITerm X] getNet]
        if { $out ne "NULL" } {
          lappend nets [list $out $inverted]
        }
      } elseif { $pin eq "A" && [regexp {_inv_\d+$} $master] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend nets [list $out [expr { !$inverted }]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend loads [list [expr { $inverted ? "inverted" : "port" }] [$bterm getName]]
      }
    }
  }
  return $loads
}

# Spare flip-flops (spare_*) stay out of the chains until an ECO uses them
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spare_flops
  } else {
    dict set scan_flops $inst 0
  }
}
set chain_clocks {}
set chain_faults {}
set chain_orders {}
set bad_enable 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
    lappend chain_faults "chain $chain has no scan_in"
    lappend chain_clocks ""
    continue
  }
  set net [$scan_in getNet]
  set clocks {}
  set length 0
  set previous ""
  set order {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend chain_faults "chain $chain forks or breaks after $length flip-flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if { $kind eq "inverted" } {
      lappend chain_faults "chain $chain is inverted after $length flip-flops"
      break
    }
    if { $kind eq "port" } {
      if { $object ne "scan_out\[$chain\]" } {
        lappend chain_faults "chain $chain ends on $object"
      } else {
        dict set chain_orders $chain $order
      }
      if { [string match *stage1* [plain_name [$previous getName]]] } {
        lappend chain_faults "chain $chain ends on a first synchronizer stage"
      }
      break
    }
    set inst $object
    if { [dict get $scan_flops $inst] } {
      lappend chain_faults "[plain_name [$inst getName]] is in two chains"
      break
    }
    dict set scan_flops $inst 1
    incr length
    lappend order $inst
    dict set clocks [source_port [[$inst findITerm CLK] getNet]] 1
    if { [source_port [[$inst findITerm SCE] getNet]] ne "scan_en" } {
      incr bad_enable
    }
    set name [plain_name [$inst getName]]
    if { $previous ne "" && [regexp {^(.*)\.stage2} $name -> prefix]
         && ![string match "$prefix.stage1*" [plain_name [$previous getName]]] } {
      lappend chain_faults "$name does not follow its first stage"
    }
    set previous $inst
    set net [[$inst findITerm Q] getNet]
    if { $net eq "NULL" } {
      lappend chain_faults "[plain_name [$inst getName]] has no Q net"
      break
    }
  }
  lappend chain_clocks [join [dict keys $clocks] ,]
  puts [format "  chain %d: %d flip-flops on %s" $chain $length [join [dict keys $clocks] ,]]
}
set unchained 0
dict for {inst seen} $scan_flops {
  if { !$seen } {
    incr unchained
  }
}
set expected [list core_clk core_clk core_clk core_clk core_clk core_clk core_clk ctl_clk]
result scan_chains [expr { [llength $chain_faults] == 0 && $unchained == 0 }] \
  "[dict size $scan_flops] scan flip-flops, $unchained unchained, $spare_flops spares [lrange $chain_faults 0 3]"
result scan_clocks [expr { $chain_clocks eq $expected }] "chains on {$chain_clocks}"
result scan_enable [expr { $bad_enable == 0 }] "$bad_enable scan flip-flops whose SCE is not on scan_en"

# Length, wire and port distances of each chain
# Wire is the Manhattan distance between centres from the scan_in pin through every flip-flop to the
# scan_out pin, so port buffers and hold delay cells are not points of it. The ctl_clk chain is
# exempt from the port limit, because its registers sit by the AXI pins on the north edge.
proc limit_setting { name } {
  set value [env_or $name ""]
  if { $value ne "" && (![string is double -strict $value] || $value <= 0) } {
    result settings 0 "$name '$value' is not a positive number"
    return invalid
  }
  return $value
}

proc centre { box } {
  lassign [box_microns $box] x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

proc manhattan { from to } {
  return [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
}

set wire_limit [limit_setting SCAN_WIRE_MAX]
set port_limit [limit_setting SCAN_PORT_DISTANCE_MAX]
set total_wire 0.0
set measured 0
set lengths {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set clock [lindex $chain_clocks $chain]
  set ports {}
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $name]
    if { $bterm ne "NULL" && [llength [$bterm getBPins]] > 0 } {
      lappend ports [centre [[lindex [$bterm getBPins] 0] getBBox]]
    }
  }
  if { ![dict exists $chain_orders $chain] || [llength $ports] != 2 } {
    result scan_chain_$chain 0 "not traced from a placed scan_in\[$chain\] to a placed scan_out\[$chain\], no figures"
    continue
  }
  set order [dict get $chain_orders $chain]
  set points [list [lindex $ports 0]]
  foreach inst $order {
    lappend points [centre [$inst getBBox]]
  }
  lappend points [lindex $ports 1]
  set wire 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set wire [expr { $wire + [manhattan $from $to] }]
  }
  set in_distance [manhattan [lindex $points 0] [lindex $points 1]]
  set out_distance [manhattan [lindex $points end-1] [lindex $points end]]
  set total_wire [expr { $total_wire + $wire }]
  incr measured
  dict lappend lengths $clock [llength $order]

  set ok 1
  if { $clock ne "core_clk" } {
    set rule "exempt from the port limit"
  } elseif { $port_limit eq "" } {
    set rule "no port limit (SCAN_PORT_DISTANCE_MAX unset)"
  } elseif { $port_limit eq "invalid" } {
    set ok 0
    set rule "port limit unreadable"
  } else {
    set ok [expr { $in_distance <= $port_limit && $out_distance <= $port_limit }]
    set rule [format "port limit %.0f um" $port_limit]
  }
  result scan_chain_$chain $ok [format "%s, %d flip-flops, wire %.0f um, scan_in to first %.0f um, last to scan_out %.0f um, %s" \
    $clock [llength $order] $wire $in_distance $out_distance $rule]
}

# Chains of one clock within one flip-flop of each other
set ok [expr { $measured == 8 }]
set spans {}
dict for {clock counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if { $longest - $shortest > 1 } {
    set ok 0
  }
  lappend spans "[llength $counts] on $clock of $shortest to $longest flip-flops"
}
result scan_balance $ok "chains [join $spans {, }], [expr { 8 - $measured }] not measured"

# Total wire of the chains
if { $measured < 8 } {
  result scan_wire 0 [format "%.0f um over %d of 8 chains, the rest not measured" $total_wire $measured]
} elseif { $wire_limit eq "" } {
  result scan_wire 1 [format "%.0f um over 8 chains, no limit (SCAN_WIRE_MAX unset)" $total_wire]
} elseif { $wire_limit eq "invalid" } {
  result scan_wire 0 [format "%.0f um over 8 chains, limit unreadable" $total_wire]
} else {
  result scan_wire [expr { $total_wire <= $wire_limit }] [format "%.0f um over 8 chains, limit %.0f um" $total_wire $wire_limit]
}

# The scan enable has a tree of its own: buffers and inverters that feed only test-enable pins
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
set strangers {}
set enables 0
set diodes 0
while { [llength $tree_nets] > 0 && $depth < 64 } {
  set next {}
  foreach net $tree_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { $pin eq "SCE" } {
        incr enables
      } elseif { [string match sg13g2_antenna* $master] } {
        # an antenna diode that the router's repair put on the net
        incr diodes
      } elseif { $pin eq "A" && [regexp {_(buf|inv)_} $master] } {
        foreach output {X Y} {
          set out [$inst findITerm $output]
          if { $out ne "NULL" && [$out getNet] ne "NULL" } {
            lappend next [$out getNet]
          }
        }
      } else {
        lappend strangers "[plain_name [$inst getName]]/$pin"
      }
    }
    set widest [expr { max($widest, $loads) }]
  }
  set tree_nets $next
  incr depth
}
result scan_enable_tree [expr { [llength $strangers] == 0 && $widest <= 8 }] \
  "$enables test-enable pins, $diodes antenna diodes, $depth levels, fanout up to $widest, [llength $strangers] other loads [lrange $strangers 0 3]"

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"
       && [$master getType] ne "BLOCK" } {
    incr plain
  }
}
result scan_cells [expr { $plain == 0 }] "$plain flip-flops without scan"

# Summary
set report_file [env_or CHECK_REPORT ""]
if { $report_file ne "" } {
  set stream [open $report_file w]
  puts $stream "Checked $::env(CHECK_DEF)"
  puts $stream [join $report_lines \n]
  close $stream
}
if { $failures > 0 } {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
