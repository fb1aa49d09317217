# Scan chains in place order

set block [ord::get_db_block]

proc inst_xy { inst } {
  set box [$inst getBBox]
  return [list [to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Early clock arrival at a register, the least over the corners, which is the hold corner's
proc clock_arrival { inst } {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  if { $arrival eq "" } {
    utl::error FLW 1265 "No clock arrival at [$inst getName]."
  }
  return [format %.4f $arrival]
}

# Clock nets from a register's leaf up to the clock port, each with the early arrival at its driver,
# as id:arrival pairs
set ::branch_arrival {}
proc clock_branches { inst } {
  global branch_arrival
  set points {}
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      lappend points "[$net getId]:0.0"
      break
    }
    set cell [$driver getInst]
    if { ![dict exists $branch_arrival [$net getId]] } {
      set arrival [get_property [get_pins [$cell getName]/[[$driver getMTerm] getName]] arrival_min_rise]
      if { $arrival eq "" } {
        utl::error FLW 1266 "No clock arrival at the driver of [$net getName]."
      }
      dict set branch_arrival [$net getId] [format %.4f $arrival]
    }
    lappend points "[$net getId]:[dict get $branch_arrival [$net getId]]"
    set input [$cell findITerm CLK]
    if { $input eq "NULL" } {
      set input [$cell findITerm A]
    }
    if { $input eq "NULL" || [llength $points] > 64 } {
      utl::error FLW 1267 "Clock branch of [$inst getName] does not lead to a port."
    }
    set net [$input getNet]
  }
  return [join $points ,]
}

# Scan flip-flops of a clock, found by following its tree down from the port
proc clock_flops { port_name } {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  set depth 0
  while { [llength $nets] > 0 } {
    if { [incr depth] > 100000 } {
      utl::error FLW 1260 "Clock tree of $port_name does not end."
    }
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master getType] eq "BLOCK" } {
        continue
      }
      if { [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm SCD] ne "NULL" } {
        if { ![string match spare_* [$inst getName]] } {
          lappend flops $inst
        }
      } elseif { [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL" } {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $flops
}

# A register without a clear has its RESET_B tied high
proc without_clear { inst } {
  set net [[$inst findITerm RESET_B] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi" } {
      return 1
    }
  }
  return 0
}

proc q_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_scan_Q"]
    $iterm connect $net
  }
  return $net
}

proc port_xy { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 1261 "Scan port $name not found."
  }
  lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

# Reset synchronizers stay whole, first stage ahead of the second
set segment_of {}
foreach prefix $::env(SCAN_SEGMENTS) {
  set first [registers_matching [list "$prefix.stage1*"]]
  set second [registers_matching [list "$prefix.stage2*"]]
  if { [llength $first] != 1 || [llength $second] != 1 } {
    utl::error FLW 1091 "Synchronizer $prefix needs one first and one second stage."
  }
  dict set segment_of $first [list $first $second]
  dict set segment_of $second [list $first $second]
}

# Units to order: a flip-flop, or a synchronizer's two stages, with the clock arrival and branches
# of its first and last stage
estimate_parasitics -placement
set units_file $::env(OBJECTS_DIR)/scan_units.tsv
set chains_file $::env(OBJECTS_DIR)/scan_chains.tsv
set order_file $::env(OBJECTS_DIR)/scan_order.tsv
set units [open $units_file w]
set chains [open $chains_file w]
set chain_index 0
foreach {clock count} $::env(SCAN_CHAINS) {
  set seen {}
  set flops [clock_flops $clock]
  if { [llength $flops] < $count } {
    utl::error FLW 1092 "$clock has [llength $flops] scan flip-flops for $count chains."
  }
  foreach inst $flops {
    if { [dict exists $seen $inst] } {
      continue
    }
    set members [list $inst]
    if { [dict exists $segment_of $inst] } {
      set members [dict get $segment_of $inst]
    }
    foreach member $members {
      dict set seen $member 1
    }
    set first [lindex $members 0]
    set last [lindex $members end]
    lassign [inst_xy $first] x y
    set clear_free [expr { [llength $members] == 1 && [without_clear $first] }]
    puts $units [join [list $clock [join [lmap member $members {$member getName}] { }] [format %.3f $x] [format %.3f $y] \
      [clock_arrival $first] [clock_arrival $last] $clear_free \
      [join [lmap member $members {clock_branches $member}] { }]] "\t"]
  }
  for { set chain $chain_index } { $chain < $chain_index + $count } { incr chain } {
    puts $chains [concat $chain $clock [port_xy "scan_in\[$chain\]"] [port_xy "scan_out\[$chain\]"]]
  }
  incr chain_index $count
}
close $units
close $chains

# Order each clock's flip-flops into chains: compact sectors between the ports, each a short path
# whose steps keep their hold skew within the allowance
if { [catch { exec [env_or SCAN_ORDER_PYTHON python3] $::env(FLOW_SCRIPT_DIR)/scan_order.py --units $units_file \
  --chains $chains_file --out $order_file --allowance $::env(SCAN_ORDER_ALLOWANCE) \
  --penalty $::env(SCAN_ORDER_PENALTY) --derate-ratio $::env(SCAN_ORDER_DERATE_RATIO) \
  --port-margin $::env(SCAN_ORDER_PORT_MARGIN) 2>@1 } output] } {
  utl::error FLW 1262 "Scan order failed: $output"
}
puts $output

# Stitch each chain from its scan-in buffer through the flip-flops to its scan-out buffer
set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s %10s  %s" chain clock flops wire_um "first .. last"]
set order [open $order_file r]
set stitched 0
while { [gets $order line] >= 0 } {
  lassign [split $line "\t"] chain clock names
  set in_buffer [$block findInst scan_in_buffer$chain]
  set out_buffer [$block findInst scan_out_buffer$chain]
  if { $in_buffer eq "NULL" || $out_buffer eq "NULL" } {
    utl::error FLW 1093 "Scan port buffers of chain $chain not found."
  }
  set flops {}
  foreach name [split $names " "] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 1263 "Scan order names $name, which is not in the block."
    }
    lappend flops $inst
  }
  set head [[$in_buffer findITerm X] getNet]
  set wire 0.0
  set cursor [inst_xy $in_buffer]
  foreach inst $flops {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $head
    set head [q_net $inst]
    set wire [expr { $wire + [distance $cursor [inst_xy $inst]] }]
    set cursor [inst_xy $inst]
  }
  set tail [$out_buffer findITerm A]
  $tail disconnect
  $tail connect $head
  set wire [expr { $wire + [distance $cursor [inst_xy $out_buffer]] }]

  # Keep the port buffers at their pins, so that repair never moves one toward its chain and
  # leaves the pin on a long net
  $in_buffer setDoNotTouch 1
  $out_buffer setDoNotTouch 1
  puts $report [format "%-6d %-10s %7d %10.0f  %s .. %s" $chain $clock [llength $flops] $wire \
    [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]]
  utl::info FLW 1094 [format "Scan chain %d on %s: %d flip-flops in place order, %.0f um." $chain $clock \
    [llength $flops] $wire]
  incr stitched
}
close $order
close $report
if { $stitched != $chain_index } {
  utl::error FLW 1264 "Scan order gave $stitched chains for $chain_index."
}

# Remove the buffers that served only the old scan connections
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if { $output eq "NULL" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
         || [string match clk* [$inst getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set net [$output getNet]
    if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 1095 "Removed $removed buffers left without a load by the new chains."
