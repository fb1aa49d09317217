# Unit regions

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set geometry [floorplan_geometry]
set depth $::env(REGION_FANIN_DEPTH)
set fill $::env(SOFT_OUTPUT_FILL)

# Soft-output units: a square in the east column at the corner nearest the engine and the crossbar
foreach engine {0 1} {
  set pattern [string map [list %d $engine] $::env(SOFT_OUTPUT_PATTERN)]
  set insts [insts_matching [list $pattern]]
  if { [llength $insts] == 0 } {
    utl::error FLW 950 "No cell matches the soft-output pattern $pattern."
  }
  set insts [concat $insts [exclusive_fanin $insts $depth]]
  set area [cell_area $insts]
  set side [expr { ceil(sqrt($area / $fill)) }]
  lassign [dict get $geometry soft$engine] x0 y0 x1 y1
  if { $side > $x1 - $x0 || $side > $y1 - $y0 } {
    utl::error FLW 952 [format "Soft output %d needs %.0f um square, the east column has %.0f x %.0f um." \
      $engine $side [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
  }
  if { $engine == 0 } {
    set box [list $x0 [expr { $y1 - $side }] [expr { $x0 + $side }] $y1]
  } else {
    set box [list $x0 $y0 [expr { $x0 + $side }] [expr { $y0 + $side }]]
  }
  make_region soft_output$engine $box $insts
  utl::info FLW 951 [format "Soft output %d: %d cells, %.0f um2, in %.2f %.2f %.2f %.2f." $engine \
    [llength $insts] $area {*}$box]
}
