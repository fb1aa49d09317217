# Abstract of the routed block

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set keepout [dict get [floorplan_geometry] keepout]
set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef

# Block each used layer over the die, then take the keep-out square out of every obstruction, so
# that the chip can place its monitor there
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/work/full.lef

# The parts of a box outside another, as up to four boxes
proc box_minus { box cut } {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if { $cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0 } {
    return [list $box]
  }
  set parts {}
  if { $cy0 > $y0 } {
    lappend parts [list $x0 $y0 $x1 $cy0]
  }
  if { $cy1 < $y1 } {
    lappend parts [list $x0 $cy1 $x1 $y1]
  }
  set low [expr { max($y0, $cy0) }]
  set high [expr { min($y1, $cy1) }]
  if { $cx0 > $x0 } {
    lappend parts [list $x0 $low $cx0 $high]
  }
  if { $cx1 < $x1 } {
    lappend parts [list $cx1 $low $x1 $high]
  }
  return $parts
}

set stream [open $::env(VIEW_DIR)/work/full.lef r]
set lines [split [read $stream] \n]
close $stream
set output {}
set in_obstruction 0
set cut 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
  }
  if { $in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
    set parts [box_minus [list $x0 $y0 $x1 $y1] $keepout]
    if { [llength $parts] != 1 } {
      incr cut
    }
    foreach part $parts {
      lappend output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$part]
    }
    continue
  }
  if { $in_obstruction && [regexp {^\s*POLYGON} $line] } {
    utl::error FLW 1040 "The abstract has a polygon obstruction, which this script cannot cut."
  }
  lappend output $line
}
set stream [open $lef w]
puts -nonewline $stream [join $output \n]
close $stream
utl::info FLW 1041 "Cut the keep-out out of $cut obstructions of the abstract."

# Check the result: no obstruction or pin shape may reach into the keep-out
set stream [open $lef r]
set text [read $stream]
close $stream
set inside 0
foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text] {
  lassign $keepout kx0 ky0 kx1 ky1
  if { $x0 < $kx1 - 1e-3 && $kx0 < $x1 - 1e-3 && $y0 < $ky1 - 1e-3 && $ky0 < $y1 - 1e-3 } {
    incr inside
  }
}
if { $inside > 0 } {
  utl::error FLW 1042 "$inside shapes of the abstract reach into the keep-out."
}
utl::info FLW 1043 [format "Abstract %s leaves the keep-out %.2f %.2f %.2f %.2f free." $lef {*}$keepout]
