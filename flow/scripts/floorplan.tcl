# Outline from the netlist

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_area [expr { [to_microns [$scan_master getWidth]] * [to_microns [$scan_master getHeight]] }]

# Count cell and macro area, each flip-flop at the area of the scan flip-flop
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [to_microns [$master getWidth]] * [to_microns [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  incr cell_count
  if { [dict exists $registers [$inst getName]] || [dict exists $registers [plain_name [$inst getName]]] } {
    incr flop_count
    set area [expr { max($area, $scan_area) }]
  }
  set cell_area [expr { $cell_area + $area }]
}
if { $flop_count == 0 } {
  utl::error FLW 910 "No flip-flop found in the netlist; the outline can't be sized."
}

# Solve (W - 2m)(W/r - 2m) = A for the die width W
set utilization $::env(FLOOR_UTILIZATION)
set ratio $::env(FLOOR_ASPECT_RATIO)
set margin $::env(FLOOR_CORE_MARGIN)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set a [expr { 1.0 / $ratio }]
set b [expr { -2.0 * $margin * (1.0 + 1.0 / $ratio) }]
set c [expr { 4.0 * $margin * $margin - $core_area }]
set die_width [expr { (-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) }]

# Snap the core to whole sites and rows
set site [core_site]
set site_width [expr { double([$site getWidth]) / [$block getDbUnitsPerMicron] }]
set row_height [expr { double([$site getHeight]) / [$block getDbUnitsPerMicron] }]
set margin_x [expr { ceil($margin / $site_width) * $site_width }]
set margin_y [expr { ceil($margin / $row_height) * $row_height }]
set core_width [expr { round(($die_width - 2.0 * $margin) / $site_width) * $site_width }]
set core_height [expr { round(($die_width / $ratio - 2.0 * $margin) / $row_height) * $row_height }]
set derived_die [format "%.2f x %.2f" [expr { $core_width + 2.0 * $margin_x }] [expr { $core_height + 2.0 * $margin_y }]]

# Keep the outline that was fixed at RTL freeze, once there is one
if { [info exists ::env(FLOOR_FROZEN_DIE)] && $::env(FLOOR_FROZEN_DIE) ne "" } {
  lassign $::env(FLOOR_FROZEN_DIE) frozen_x frozen_y
  set core_width [expr { round(($frozen_x - 2.0 * $margin_x) / $site_width) * $site_width }]
  set core_height [expr { round(($frozen_y - 2.0 * $margin_y) / $row_height) * $row_height }]
}
set die_x [expr { $core_width + 2.0 * $margin_x }]
set die_y [expr { $core_height + 2.0 * $margin_y }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x $die_y]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# Write the derivation
set report [open $::env(REPORTS_DIR)/2_floorplan_outline.rpt w]
puts $report "cells                  $cell_count"
puts $report "flip-flops             $flop_count (counted at [format %.3f $scan_area] um2)"
puts $report [format "cell area              %.0f um2" $cell_area]
puts $report [format "macro area             %.0f um2" $macro_area]
puts $report [format "core area at %.0f%%      %.0f um2" [expr { $utilization * 100 }] $core_area]
puts $report "die from this netlist   $derived_die um"
puts $report [format "die                    %.2f x %.2f um (ratio %.3f)" $die_x $die_y [expr { $die_x / $die_y }]]
puts $report "core                   $::env(CORE_AREA)"
puts $report [format "utilization of core    %.2f%%" \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
close $report
utl::info FLW 911 [format "Outline %.2f x %.2f um from %.0f um2 of cells and %.0f um2 of macros." \
  $die_x $die_y $cell_area $macro_area]

# The columns need the width; a narrower die means a new floorplan, not a squeezed one.
if { $die_x < $::env(FLOOR_MIN_WIDTH) } {
  utl::error FLW 912 [format "Die width %.1f um is under %s um: redraw the floorplan." \
    $die_x $::env(FLOOR_MIN_WIDTH)]
}
