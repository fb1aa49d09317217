# Bit-slice placement

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set geometry [floorplan_geometry]
set bits $::env(SLICE_BITS)
set fill $::env(SLICE_FILL)
set site_width [dict get $geometry site_width]
set register_sets {SLICE_STATE_METRIC SLICE_FORWARD_BUFFER SLICE_BRANCH_BUFFER}
set report [open $::env(REPORTS_DIR)/2_bit_slices.rpt w]

foreach engine {0 1} {
  # Find the registers of each set and read the metric bit from the last index of the name
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set members($bit) {}
  }
  foreach set_name $register_sets {
    set patterns [string map [list %d $engine] $::env($set_name)]
    set insts [registers_matching $patterns]
    if { [llength $insts] == 0 } {
      utl::error FLW 960 "No register matches $set_name ($patterns)."
    }
    for { set bit 0 } { $bit < $bits } { incr bit } {
      set count($set_name,$bit) 0
    }
    foreach inst $insts {
      if { ![regexp {\[(\d+)\][^\[]*$} [plain_name [$inst getName]] -> bit] || $bit >= $bits } {
        utl::error FLW 962 "No metric bit in the name [plain_name [$inst getName]]."
      }
      lappend members($bit) $inst
      incr count($set_name,$bit)
    }
  }

  # Size each column as a register strip and a lane beside it for the logic that serves that bit
  # alone; the lanes stay open to all cells, so the compare logic of the loop can sit among the bits.
  lassign [dict get $geometry engine$engine] x0 y0 x1 y1
  set row_height [dict get $geometry row_height]
  set full_height [expr { $y1 - $y0 }]
  set height [expr { ceil($full_height * $::env(SLICE_HEIGHT_SHARE) / $row_height) * $row_height }]
  set y0 [snap_near [expr { $y0 + ($full_height - $height) / 2.0 }] [lindex [dict get $geometry core] 1] $row_height]
  set y1 [expr { $y0 + $height }]
  set register_count 0
  set register_width 0.0
  set logic_area 0.0
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set logic($bit) [exclusive_fanin $members($bit) $::env(REGION_FANIN_DEPTH)]
    set register_count [expr { max($register_count, [llength $members($bit)]) }]
    foreach inst $members($bit) {
      set register_width [expr { max($register_width, [to_microns [[$inst getMaster] getWidth]]) }]
    }
    set logic_area [expr { max($logic_area, [cell_area $logic($bit)]) }]
  }

  # Count whole registers per row: a strip sized by area alone can leave no row with room for one more
  set rows [expr { int(floor($height / $row_height + 1e-6)) }]
  set per_row [expr { int(ceil($register_count / ($rows * $fill))) }]
  set strip [expr { $per_row * $register_width + 2 * $site_width }]
  set lane [expr { ceil($logic_area / ($height * $::env(SLICE_LANE_FILL)) / $site_width) * $site_width }]
  set pitch [expr { $strip + $lane }]
  set slice_x0 [snap_down [expr { $x1 - $bits * $pitch }] [lindex [dict get $geometry core] 0] $site_width]
  if { $slice_x0 < $x0 } {
    utl::error FLW 963 [format "Engine %d needs %.1f um for its slices, %.1f um are free." \
      $engine [expr { $bits * $pitch }] [expr { $x1 - $x0 }]]
  }

  # One inclusive region per bit, bit 0 to the west, each strip in the middle of its pitch
  puts $report [format "engine %d: pitch %.2f um (strip %.2f, lane %.2f) from x %.2f, y %.2f to %.2f" \
    $engine $pitch $strip $lane $slice_x0 $y0 $y1]
  puts $report [format "  %-4s %8s %8s %8s %10s %10s %8s %8s" bit state forward branch registers logic strip lane]
  set offset [snap_near [expr { $lane / 2.0 }] 0 $site_width]
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set column_x0 [expr { $slice_x0 + $bit * $pitch + $offset }]
    set box [list $column_x0 $y0 [expr { $column_x0 + $strip }] $y1]
    make_region slice_engine${engine}_bit$bit $box $members($bit)
    set area [cell_area $members($bit)]
    set logic_cells [cell_area $logic($bit)]
    puts $report [format "  %-4d %8d %8d %8d %10.0f %10.0f %7.1f%% %7.1f%%" $bit \
      $count(SLICE_STATE_METRIC,$bit) $count(SLICE_FORWARD_BUFFER,$bit) $count(SLICE_BRANCH_BUFFER,$bit) \
      $area $logic_cells [expr { 100.0 * $area / ($strip * $height) }] \
      [expr { 100.0 * $logic_cells / ($lane * $height) }]]
  }
  utl::info FLW 964 [format "Engine %d: %d bit columns at %.2f um pitch, strips %.2f um, from x %.2f." \
    $engine $bits $pitch $strip $slice_x0]
}
close $report
