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

# Outline for the chip's placer: the die less the keep-out, as OVERLAP shapes. The abstract is
# written in die coordinates, so the die must start at the origin.
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
if { abs($die_x0) > 1e-3 || abs($die_y0) > 1e-3 } {
  utl::error FLW 1044 "The die starts at $die_x0 $die_y0, not at the origin of the abstract."
}
set outline [box_minus [list $die_x0 $die_y0 $die_x1 $die_y1] $keepout]

set stream [open $::env(VIEW_DIR)/work/full.lef r]
set lines [split [read $stream] \n]
close $stream
set output {}
set in_obstruction 0
set obstructions 0
set cut 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
    incr obstructions
  } elseif { $in_obstruction && [regexp {^(\s*)END\s*$} $line -> indent] } {
    set in_obstruction 0
    lappend output "$indent  LAYER OVERLAP ;"
    foreach part $outline {
      lappend output [format "%s    RECT %.3f %.3f %.3f %.3f ;" $indent {*}$part]
    }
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
if { $obstructions != 1 } {
  utl::error FLW 1045 "The abstract has $obstructions OBS sections, where one was expected."
}
set stream [open $lef w]
puts -nonewline $stream [join $output \n]
close $stream
utl::info FLW 1041 "Cut the keep-out out of $cut obstructions of the abstract."
utl::info FLW 1046 "Gave the abstract [llength $outline] OVERLAP shapes around the keep-out."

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

# Check the outline: SIZE is the die, and the OVERLAP shapes cover it but for the keep-out
if { ![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]
     || abs($width - ($die_x1 - $die_x0)) > 1e-3 || abs($height - ($die_y1 - $die_y0)) > 1e-3 } {
  utl::error FLW 1047 [format "The SIZE of the abstract is not the die, %.3f by %.3f um." \
    [expr { $die_x1 - $die_x0 }] [expr { $die_y1 - $die_y0 }]]
}
if { ![regexp {\n\s*LAYER\s+OVERLAP\s*;\s*\n((?:\s*RECT[^;]*;\s*\n)+)} $text -> overlap_rects] } {
  utl::error FLW 1048 "The abstract has no OVERLAP shapes."
}
set covered 0.0
foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $overlap_rects] {
  set covered [expr { $covered + ($x1 - $x0) * ($y1 - $y0) }]
}
lassign $keepout kx0 ky0 kx1 ky1
set expected [expr { ($die_x1 - $die_x0) * ($die_y1 - $die_y0) - ($kx1 - $kx0) * ($ky1 - $ky0) }]
if { abs($covered - $expected) > 1e-2 } {
  utl::error FLW 1049 [format "The OVERLAP shapes cover %.3f um2, not the die less the keep-out (%.3f um2)." \
    $covered $expected]
}
utl::info FLW 1043 [format "Abstract %s leaves the keep-out %.2f %.2f %.2f %.2f free." $lef {*}$keepout]
