# Scan chains in clock tree order

set block [ord::get_db_block]

proc inst_xy { inst } {
  lassign [$inst getLocation] x y
  return [list [to_microns $x] [to_microns $y]]
}

# Walk a clock's tree depth first from its port and list its scan flip-flops in the order met.
# At each net the nearest load to the last flip-flop listed goes first, so that neighbours in the
# list hang on one leaf net, or on leaf nets with a common driver close above them.
proc tree_order { port_name start_x start_y } {
  set ::tree_cursor [list $start_x $start_y]
  set ::tree_flops {}
  tree_walk [[[ord::get_db_block] findBTerm $port_name] getNet] 0
  return $::tree_flops
}

proc tree_walk { net depth } {
  if { $depth > 64 } {
    utl::error FLW 1090 "Clock tree deeper than 64 levels at [$net getName]."
  }
  set pending {}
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
      lappend pending [list flop $inst]
    } elseif { [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL" } {
      lappend pending [list branch $inst]
    }
  }
  while { [llength $pending] > 0 } {
    lassign $::tree_cursor cursor_x cursor_y
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $pending {
      lassign [inst_xy [lindex $entry 1]] x y
      set distance [expr { abs($x - $cursor_x) + abs($y - $cursor_y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $pending $best] kind inst
    set pending [lreplace $pending $best $best]
    if { $kind eq "flop" } {
      lappend ::tree_flops $inst
      set ::tree_cursor [inst_xy $inst]
    } else {
      tree_walk [[$inst getFirstOutput] getNet] [expr { $depth + 1 }]
    }
  }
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

# Cut each clock's list into its chains, of equal length but for one flip-flop, without splitting
# a synchronizer, and stitch them between the scan ports' buffers
set chain_index 0
set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s %10s  %s" chain clock flops wire_um "first .. last"]
foreach {clock chains} $::env(SCAN_CHAINS) {
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set order {}
  set seen {}
  foreach inst [tree_order $clock $core_x0 $core_y0] {
    if { [string match spare_* [$inst getName]] || [dict exists $seen $inst] } {
      continue
    }
    set unit [list $inst]
    if { [dict exists $segment_of $inst] } {
      set unit [dict get $segment_of $inst]
    }
    foreach member $unit {
      dict set seen $member 1
      lappend order $member
    }
  }
  set total [llength $order]
  if { $total < $chains } {
    utl::error FLW 1092 "$clock has $total scan flip-flops for $chains chains."
  }
  set start 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set end [expr { ($chain + 1) * $total / $chains }]
    if { $end < $total && [dict exists $segment_of [lindex $order [expr { $end - 1 }]]]
         && [lindex [dict get $segment_of [lindex $order [expr { $end - 1 }]]] 0] eq [lindex $order [expr { $end - 1 }]] } {
      incr end
    }
    set flops [lrange $order $start [expr { $end - 1 }]]
    set start $end

    # End the chain on a register without a clear, so that no reset reaches a scan output through
    # a clear pin: the nearest one before the end moves to the end
    set last [expr { [llength $flops] - 1 }]
    set pick $last
    while { $pick >= 0 && ([dict exists $segment_of [lindex $flops $pick]] || ![without_clear [lindex $flops $pick]]) } {
      incr pick -1
    }
    if { $pick < 0 } {
      utl::error FLW 1096 "Chain $chain_index has no register without a clear to end on."
    }
    if { $pick != $last } {
      set moved [lindex $flops $pick]
      set flops [concat [lreplace $flops $pick $pick] [list $moved]]
    }

    set in_buffer [$block findInst scan_in_buffer$chain_index]
    set out_buffer [$block findInst scan_out_buffer$chain_index]
    if { $in_buffer eq "NULL" || $out_buffer eq "NULL" } {
      utl::error FLW 1093 "Scan port buffers of chain $chain_index not found."
    }
    set head [[$in_buffer findITerm X] getNet]
    set wire 0.0
    lassign [inst_xy $in_buffer] last_x last_y
    foreach inst $flops {
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $head
      set head [q_net $inst]
      lassign [inst_xy $inst] x y
      set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
      set last_x $x
      set last_y $y
    }
    set tail [$out_buffer findITerm A]
    $tail disconnect
    $tail connect $head

    # Keep the port buffers at their pins: a chain now starts and ends far from its ports, and
    # repair would otherwise move a port's buffer toward the chain and leave the pin on a long net
    $in_buffer setDoNotTouch 1
    $out_buffer setDoNotTouch 1
    lassign [inst_xy $out_buffer] x y
    set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
    puts $report [format "%-6d %-10s %7d %10.0f  %s .. %s" $chain_index $clock [llength $flops] $wire \
      [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]]
    utl::info FLW 1094 [format "Scan chain %d on %s: %d flip-flops in tree order, %.0f um." $chain_index $clock \
      [llength $flops] $wire]
    incr chain_index
  }
}
close $report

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
