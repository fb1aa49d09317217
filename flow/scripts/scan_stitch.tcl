# Scan stitch by placement

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set block [ord::get_db_block]
set ::port_buffer [[ord::get_db] findMaster [env_or SCAN_PORT_BUFFER sg13g2_buf_2]]

proc inst_centre { inst } {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

proc port_centre { bterm } {
  foreach pin [$bterm getBPins] {
    lassign [box_microns [$pin getBBox]] x0 y0 x1 y1
    return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
  }
  utl::error FLW 970 "Port [$bterm getName] is not placed."
}

# A new buffer goes just inside the core, next to its port; legalization finishes it.
proc add_port_buffer { name input_net output_net bterm } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::port_buffer $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  lassign [port_centre $bterm] x y
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set x [expr { min(max($x, $core_x0 + 1.0), $core_x1 - 5.0) }]
  set y [expr { min(max($y, $core_y0 + 1.0), $core_y1 - 5.0) }]
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Order units in bands across y, alternating in x from band to band, northward or southward
proc serpentine { units southward } {
  set band_height [env_or SCAN_BAND_HEIGHT 20.0]
  set keyed {}
  foreach unit $units {
    lassign $unit insts x y
    set band [expr { int(floor($y / $band_height)) }]
    if { $southward } {
      set band [expr { -$band }]
    }
    set along [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $along $unit]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Sort scan flip-flops into clocks; each must have exactly one. Spare flip-flops (spare_*) have
# their clock tied and stay out of the chains until an ECO uses them.
set clock_of [dict create]
set chain_plan $::env(SCAN_CHAINS)
foreach {clock chains} $chain_plan {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { $inst eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]] } {
      continue
    }
    if { [dict exists $clock_of $inst] } {
      utl::error FLW 971 "[plain_name [$inst getName]] is clocked by [dict get $clock_of $inst] and $clock."
    }
    dict set clock_of $inst $clock
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $clock_of $inst]
       && ![string match spare_* [$inst getName]] } {
    utl::error FLW 972 "Scan flip-flop [plain_name [$inst getName]] has no scan clock."
  }
}

# Keep each reset synchronizer as one unit, first stage then second
set in_segment [dict create]
set units [dict create]
foreach prefix $::env(SCAN_SEGMENTS) {
  set first [registers_matching [list "$prefix.stage1*"]]
  set second [registers_matching [list "$prefix.stage2*"]]
  if { [llength $first] != 1 || [llength $second] != 1 } {
    utl::error FLW 973 "Synchronizer $prefix needs one first and one second stage."
  }
  set clock [dict get $clock_of $first]
  if { [dict get $clock_of $second] ne $clock } {
    utl::error FLW 974 "Synchronizer $prefix spans two clocks."
  }
  dict set in_segment $first 1
  dict set in_segment $second 1
  dict lappend units $clock [list [list $first $second] {*}[inst_centre $second]]
}
dict for {inst clock} $clock_of {
  if { ![dict exists $in_segment $inst] } {
    dict lappend units $clock [list [list $inst] {*}[inst_centre $inst]]
  }
}

# Order each clock's units: stripes by x, one per chain; in each stripe north along its west
# half and back south along its east half, so that both ends lie near the south scan pins.
set chain_index 0
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s %10s  %s" chain clock flops wire_um "first .. last"]
foreach {clock chains} $chain_plan {
  set sorted [lsort -real -index 1 [dict get $units $clock]]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 0]]
  }
  set done 0
  for { set stripe 0 } { $stripe < $chains } { incr stripe } {
    set stripe_units($stripe) {}
  }
  foreach unit $sorted {
    set size [llength [lindex $unit 0]]
    set stripe [expr { min($chains - 1, int(($done + $size / 2.0) * $chains / $total)) }]
    lappend stripe_units($stripe) $unit
    incr done $size
  }
  for { set stripe 0 } { $stripe < $chains } { incr stripe } {
    set members $stripe_units($stripe)
    set half [expr { [llength $members] / 2 }]
    set order [concat [serpentine [lrange $members 0 [expr { $half - 1 }]] 0] \
      [serpentine [lrange $members $half end] 1]]

    # Stitch: scan_in, each flip-flop's SCD from the previous Q, scan_out
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      utl::error FLW 975 "Scan ports of chain $chain_index not found."
    }
    set in_net [$scan_in getNet]
    if { $in_net eq "NULL" } {
      set in_net [odb::dbNet_create $block "scan_chain${chain_index}_port"]
      $scan_in connect $in_net
    }
    set loads [$in_net getITerms]
    if { [llength $loads] == 0 } {
      set head [odb::dbNet_create $block "scan_chain${chain_index}_in"]
      add_port_buffer "scan_in_buffer$chain_index" $in_net $head $scan_in
    } elseif { [llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      set head [output_net [[lindex $loads 0] getInst] X]
    } else {
      utl::error FLW 976 "scan_in\[$chain_index\] already has loads."
    }
    if { [llength [$head getITerms]] > 1 } {
      utl::error FLW 978 "The buffer of scan_in\[$chain_index\] already has loads."
    }
    set flops {}
    set wire 0.0
    lassign [port_centre $scan_in] last_x last_y
    foreach unit $order {
      foreach inst [lindex $unit 0] {
        [$inst findITerm SCD] connect $head
        set head [output_net $inst Q]
        lappend flops $inst
        lassign [inst_centre $inst] x y
        set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
        set last_x $x
        set last_y $y
      }
    }

    # The RTL ties scan_out low; take the tie cell away once no port is left on it
    set old_net [$scan_out getNet]
    if { $old_net ne "NULL" } {
      $scan_out disconnect
      if { [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
    set out_net [odb::dbNet_create $block "scan_chain${chain_index}_out"]
    $scan_out connect $out_net
    add_port_buffer "scan_out_buffer$chain_index" $head $out_net $scan_out
    lassign [port_centre $scan_out] x y
    set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]

    puts $report [format "%-6d %-10s %7d %10.0f  %s .. %s" $chain_index $clock [llength $flops] $wire \
      [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]]
    utl::info FLW 977 "Scan chain $chain_index on $clock: [llength $flops] flip-flops."
    incr chain_index
  }
}
close $report

# Connect the supplies of the new buffers and of those that placement added
global_connect
