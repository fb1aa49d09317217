# Macro placement and keep-out

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set geometry [floorplan_geometry]
set errors [check_geometry $geometry]
if { $errors ne "" } {
  utl::error FLW 940 "Floorplan does not fit: [join $errors {; }]"
}

# Place the eight memories at their planned positions and fix them
dict for {role placement} [dict get $geometry macros] {
  lassign $placement x y orient
  set inst [find_role_macro $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 941 [format "%-12s %-40s %9.2f %9.2f %s" $role [plain_name [$inst getName]] $x $y $orient]
}

# Check the result against the plan, since the placer may round the location
dict for {role placement} [dict get $geometry macros] {
  lassign $placement x y orient
  set inst [find_role_macro $role]
  lassign [box_microns [$inst getBBox]] x0 y0
  if { abs($x0 - $x) > 0.01 || abs($y0 - $y) > 0.01 || [$inst getOrient] ne $orient } {
    utl::error FLW 942 "Macro $role landed at $x0 $y0 [$inst getOrient], planned $x $y $orient."
  }
}

# Keep-out: no cells, and no wires or grid on Metal1 to TopMetal1
lassign [dict get $geometry keepout] keep_x0 keep_y0 keep_x1 keep_y1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
create_blockage -region [list $keep_x0 $keep_y0 [expr { min($keep_x1, $core_x1) }] [expr { min($keep_y1, $core_y1) }]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  create_obstruction -region [list $keep_x0 $keep_y0 $keep_x1 $keep_y1] -layer $layer
}
utl::info FLW 943 [format "Keep-out %.2f %.2f %.2f %.2f on Metal1 to TopMetal1." $keep_x0 $keep_y0 $keep_x1 $keep_y1]
