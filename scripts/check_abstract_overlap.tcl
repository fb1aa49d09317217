# Abstract outline at the chip's placer

package require json

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set abstract [setting ABSTRACT_LEF]
set work [setting OVERLAP_WORK]
set fraction [expr { [info exists ::env(KEEPOUT_FRACTION)] ? $::env(KEEPOUT_FRACTION) : 0.2 }]
file mkdir $work
set failures 0

proc result { ok text } {
  puts [format "%-4s %s" [expr { $ok ? "ok" : "FAIL" }] $text]
  if { !$ok } {
    incr ::failures
  }
}

# Read the abstract's name and size
set stream [open $abstract r]
set text [read $stream]
close $stream
if { ![regexp {\n\s*MACRO\s+(\S+)} $text -> macro]
     || ![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height] } {
  puts "FAIL no MACRO or SIZE in $abstract"
  exit 1
}
puts "Abstract $abstract: $macro, $width by $height um"

# Write the abstract without its OVERLAP shapes, under another name, as the rectangular outline
# that the chip placer saw before
set rectangle ${macro}_rectangle
set output {}
set in_overlap 0
set removed 0
foreach line [split $text \n] {
  if { [regexp {^\s*LAYER\s+OVERLAP\s*;} $line] } {
    set in_overlap 1
    continue
  }
  if { $in_overlap && [regexp {^\s*(LAYER|END)\M} $line] } {
    set in_overlap 0
  }
  if { $in_overlap } {
    if { ![regexp {^\s*RECT\s} $line] } {
      puts "FAIL unexpected line among the OVERLAP shapes: $line"
      exit 1
    }
    incr removed
    continue
  }
  regsub "^(\\s*(MACRO|END|FOREIGN)\\s+)$macro\\M" $line "\\1$rectangle" line
  lappend output $line
}
if { $removed == 0 } {
  puts "FAIL the abstract has no OVERLAP shapes"
  exit 1
}
set rectangle_lef $work/$rectangle.lef
set stream [open $rectangle_lef w]
puts $stream [join $output \n]
close $stream
puts "Wrote $rectangle_lef without the $removed OVERLAP shapes"

read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
read_lef $abstract
read_lef $rectangle_lef
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]

# Take the row pitch from the stand-in's site
set standin sg13g2_buf_1
set master [[ord::get_db] findMaster $standin]
if { $master eq "NULL" } {
  puts "FAIL no master $standin"
  exit 1
}
set site [$master getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Place both blocks side by side in a top with rows everywhere, and a stand-in cell at the centre
# of each keep-out square
set margin [expr { 20 * $units }]
set block_width [expr { round($width * $units) }]
set block_height [expr { round($height * $units) }]
set side [expr { $height * $fraction * $units }]
set die_width [expr { 3 * $margin + 2 * $block_width }]
set die_height [expr { 2 * $margin + $block_height }]
set rows [expr { $die_height / $row_height }]
set sites [expr { $die_width / $site_width }]

set def $work/overlap_top.def
set stream [open $def w]
puts $stream "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN overlap_top ;"
puts $stream "UNITS DISTANCE MICRONS $units ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
for { set row 0 } { $row < $rows } { incr row } {
  puts $stream [format "ROW row_%d %s 0 %d %s DO %d BY 1 STEP %d 0 ;" $row [$site getName] \
    [expr { $row * $row_height }] [expr { $row % 2 ? "FS" : "N" }] $sites $site_width]
}
puts $stream "COMPONENTS 4 ;"
set placements {}
foreach { name master_name index } [list outline $macro 0 rectangle $rectangle 1] {
  set x [expr { $margin + $index * ($margin + $block_width) }]
  set y $margin
  set x [expr { ($x / $site_width) * $site_width }]
  set y [expr { ($y / $row_height) * $row_height }]
  puts $stream "- tcd_$name $master_name + FIXED ( $x $y ) N ;"
  set cell_x [expr { int(($x + $block_width - $side / 2) / $site_width) * $site_width }]
  set row [expr { int(($y + $block_height - $side / 2) / $row_height) }]
  set cell_y [expr { $row * $row_height }]
  puts $stream "- monitor_$name $standin + PLACED ( $cell_x $cell_y ) [expr { $row % 2 ? "FS" : "N" }] ;"
  dict set placements $name [list $x $y $cell_x $cell_y]
}
puts $stream "END COMPONENTS\nEND DESIGN"
close $stream
read_def $def
set block [ord::get_db_block]
foreach name {outline rectangle} {
  lassign [dict get $placements $name] x y cell_x cell_y
  set cell [[$block findInst monitor_$name] getBBox]
  set inside [expr { [$cell xMin] >= $x + $block_width - $side && [$cell yMin] >= $y + $block_height - $side
                     && [$cell xMax] <= $x + $block_width && [$cell yMax] <= $y + $block_height }]
  result $inside [format "tcd_%s at (%.2f, %.2f), monitor_%s at (%.2f, %.2f) inside its keep-out" \
    $name [expr { double($x) / $units }] [expr { double($y) / $units }] \
    $name [expr { double($cell_x) / $units }] [expr { double($cell_y) / $units }]]
}

# Run the placement check; it stops with DPL-0033 when any of its checks fails. The markers of an
# earlier run stay in the block and in its report unless they are removed first.
proc placement_check { report } {
  file delete $report
  set markers [[ord::get_db_block] findMarkerCategory DPL]
  if { $markers ne "NULL" } {
    odb::dbMarkerCategory_destroy $markers
  }
  set found [dict create]
  if { ![catch { check_placement -verbose -report_file_name $report } message] } {
    return $found
  }
  if { ![string match *DPL-0033* $message] || ![file exists $report] } {
    puts "FAIL check_placement did not run: $message"
    exit 1
  }
  set stream [open $report r]
  set content [json::json2dict [read $stream]]
  close $stream
  dict for {category data} [dict get $content DPL category] {
    foreach violation [dict get $data violations] {
      set names {}
      foreach source [dict get $violation sources] {
        lappend names [dict get $source name]
      }
      dict lappend found $category [lsort $names]
    }
  }
  return $found
}

proc in_category { found category pair } {
  if { ![dict exists $found $category] } {
    return 0
  }
  return [expr { [lsearch -exact [dict get $found $category] [lsort $pair]] >= 0 }]
}

puts "\nPlacement check with both stand-ins in place"
set found [placement_check $work/check_placement.json]
dict for {category items} $found {
  foreach item $items {
    puts "  $category: [join $item {, }]"
  }
}
result [expr { ![in_category $found Overlap_failures {tcd_outline monitor_outline}] }] \
  "overlap check: monitor_outline in the keep-out of $macro (OVERLAP shapes) is no overlap"
result [in_category $found Overlap_failures {tcd_rectangle monitor_rectangle}] \
  "overlap check: monitor_rectangle in the keep-out of $rectangle (no OVERLAP shapes) is an overlap"
set others [lsearch -all -inline -not -regexp [dict keys $found] {^(Overlap|Padding)_failures$}]
result [expr { [llength $others] == 0 }] "placement check: no failures beside overlap and padding ($others)"

# Print the padding check without judging it. Its verdict on a cell in the corner of a block with
# OVERLAP shapes was seen to depend on the order of the two instance names: the block is flagged
# when the cell's name sorts first, as the names here do.
set padding [expr { [dict exists $found Padding_failures] ? [dict get $found Padding_failures] : {} }]
puts "note padding check (not judged, its verdict here follows the order of the instance names):\
  flags [expr { [llength $padding] ? [join $padding {, }] : {nothing} }]"

# Legalize both stand-ins
puts "\nDetailed placement of the stand-ins"
if { [catch { detailed_placement -max_displacement {400 400} } message] } {
  result 0 "detailed_placement failed: $message"
} else {
  foreach name {outline rectangle} {
    lassign [dict get $placements $name] x y cell_x cell_y
    set inst [$block findInst monitor_$name]
    lassign [$inst getLocation] new_x new_y
    set moved [expr { $new_x != $cell_x || $new_y != $cell_y }]
    set cell [$inst getBBox]
    set inside [expr { [$cell xMin] < $x + $block_width && [$cell yMin] < $y + $block_height
                       && [$cell xMax] > $x && [$cell yMax] > $y }]
    puts [format "  monitor_%s at (%.2f, %.2f), %s, %s the block's bounding box" $name \
      [expr { double($new_x) / $units }] [expr { double($new_y) / $units }] \
      [expr { $moved ? "moved" : "not moved" }] [expr { $inside ? "inside" : "outside" }]]
    if { $name eq "outline" } {
      result [expr { !$moved }] "detailed placement leaves monitor_outline in the keep-out of $macro"
    } else {
      result [expr { $moved && !$inside }] "detailed placement moves monitor_rectangle out of $rectangle"
    }
  }
  set found [placement_check $work/check_placement_legal.json]
  result [expr { ![dict exists $found Overlap_failures] }] "overlap check after detailed placement: no overlap"
}

if { $failures > 0 } {
  puts "\nAbstract overlap check: FAIL, $failures failed"
  exit 1
}
puts "\nAbstract overlap check: PASS"
