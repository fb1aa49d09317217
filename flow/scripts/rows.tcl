# Rows

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

# Cut the rows round the macros, leaving room for pin access at the macro edges
cut_rows -halo_width_x 2.88 -halo_width_y 3.78 -row_min_width 10

# End each row that reaches the keep-out at its west edge; the row cutter sees macros only.
set block [ord::get_db_block]
lassign [dict get [floorplan_geometry] keepout] keep_x0 keep_y0 keep_x1 keep_y1
set cut 0
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  if { $x1 <= $keep_x0 || $y1 <= $keep_y0 || $y0 >= $keep_y1 } {
    continue
  }
  set site [$row getSite]
  set sites [expr { int(floor(($keep_x0 - $x0) / [to_microns [$site getWidth]] + 1e-6)) }]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites * [to_microns [$site getWidth]] >= 10.0 } {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
  incr cut
}
utl::info FLW 980 "Cut $cut rows at the keep-out."
