# Spare-cell clusters

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set block [ord::get_db_block]

# Read the settings
foreach name {SPARE_COLUMNS SPARE_ROWS SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT SPARE_MACRO_HALO
              SPARE_CHANNEL_MAX SPARE_SPACING} {
  if { [env_or $name ""] eq "" } {
    utl::error FLW 1200 "Spare cells: $name is not set."
  }
}
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set tie_fanout $::env(SPARE_TIE_FANOUT)
if { [llength $::env(SPARE_CELLS)] % 2 != 0 || [dict size $::env(SPARE_CELLS)] * 2 != [llength $::env(SPARE_CELLS)]
     || [lsearch -glob [dict keys $::env(SPARE_CELLS)] tie*] >= 0 } {
  utl::error FLW 1201 "SPARE_CELLS must hold pairs of a role, unique and not named tie*, and a cell."
}

# Find the cells and their input pins
proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 1202 "Spare cells: cell $name not found."
  }
  return $master
}

proc input_pins { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set tie_master [find_master $::env(SPARE_TIE_CELL)]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if { [$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} } {
    set tie_pin [$mterm getName]
  }
}
if { $tie_pin eq "" || [input_pins $tie_master] ne "" } {
  utl::error FLW 1203 "Spare cells: $::env(SPARE_TIE_CELL) is not a tie cell."
}

# Share the inputs out evenly between as few tie cells as the fanout limit allows
set input_count 0
foreach {role master_name} $::env(SPARE_CELLS) {
  incr input_count [llength [input_pins [find_master $master_name]]]
}
if { $input_count == 0 } {
  utl::error FLW 1211 "Spare cells: the cells of SPARE_CELLS have no inputs."
}
set tie_count [expr { int(ceil($input_count / double($tie_fanout))) }]
set tie_share [expr { int(ceil($input_count / double($tie_count))) }]

# Order the cluster: each tie cell stands just before the first cell that it feeds
set order {}
set index 0
foreach {role master_name} $::env(SPARE_CELLS) {
  foreach pin [input_pins [find_master $master_name]] {
    if { $index % $tie_share == 0 } {
      set tie_role tie[expr { $index / $tie_share }]
      lappend order [list $tie_role $::env(SPARE_TIE_CELL) 1]
    }
    incr index
  }
  lappend order [list $role $master_name 0]
}
set site [core_site]
set cluster_width 0
foreach entry $order {
  incr cluster_width [[find_master [lindex $entry 1]] getWidth]
}

# Side of a macro that carries its signal pins; the floorplan keeps every macro at R0 or MX
proc pin_side { inst } {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set offset 0.0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
      set offset [expr { $offset + ($py0 + $py1) / 2.0 - ($y0 + $y1) / 2.0 }]
    }
  }
  return [expr { $offset > 0 ? "north" : "south" }]
}

# Collect the areas that stay clear of spares: the bit-slice regions, the macros and the channels
# between facing macros with a halo round each, and the placement blockages of the keep-out
set clear {}
foreach region [$block getRegions] {
  if { [string match slice_* [$region getName]] } {
    foreach box [$region getBoundaries] {
      lappend clear [list "region [$region getName]" {*}[box_microns $box]]
    }
  }
}
set halo $::env(SPARE_MACRO_HALO)
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend clear [list "macro [plain_name [$inst getName]]" \
      [expr { $x0 - $halo }] [expr { $y0 - $halo }] [expr { $x1 + $halo }] [expr { $y1 + $halo }]]
    lappend macros [list [plain_name [$inst getName]] [pin_side $inst] $x0 $y0 $x1 $y1]
  }
}
foreach below $macros {
  foreach above $macros {
    lassign $below name_a side_a ax0 ay0 ax1 ay1
    lassign $above name_b side_b bx0 by0 bx1 by1
    set x0 [expr { max($ax0, $bx0) }]
    set x1 [expr { min($ax1, $bx1) }]
    if { $side_a eq "north" && $side_b eq "south" && $by0 >= $ay1 && $x1 > $x0
         && $by0 - $ay1 <= $::env(SPARE_CHANNEL_MAX) } {
      lappend clear [list "channel $name_a $name_b" [expr { $x0 - $halo }] [expr { $ay1 - $halo }] \
        [expr { $x1 + $halo }] [expr { $by0 + $halo }]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend clear [list "keep-out blockage" {*}[box_microns [$blockage getBBox]]]
  }
}
utl::info FLW 1204 "Spare cells: [llength $clear] areas to keep clear, clusters [format %.2f \
  [to_microns $cluster_width]] um wide with $tie_count tie cells."

# Merge spans into sorted, disjoint intervals
proc merge_spans { spans } {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span a b
    if { [llength $merged] > 0 && $a <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], $b) }]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}

# Find the blocked spans of each row, in database units: clear areas and placed cells it touches
set row_height [$site getHeight]
set row_list {}
set blocked [dict create]
set rows_by_band [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach entry $clear {
    lassign $entry what x0 y0 x1 y1
    if { [to_dbu $y0] < [$box yMax] && [to_dbu $y1] > [$box yMin] && [to_dbu $x0] < [$box xMax]
         && [to_dbu $x1] > [$box xMin] } {
      lappend spans [list [to_dbu $x0] [to_dbu $x1]]
    }
  }
  lappend row_list $row
  dict set blocked $row $spans
  dict lappend rows_by_band [expr { [$box yMin] / $row_height }] $row
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set last [expr { [$box yMax] / $row_height }]
  for { set band [expr { ([$box yMin] - $row_height) / $row_height }] } { $band <= $last } { incr band } {
    if { ![dict exists $rows_by_band $band] } {
      continue
    }
    foreach row [dict get $rows_by_band $band] {
      set row_box [$row getBBox]
      if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
           && [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin] } {
        dict lappend blocked $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Nearest free spot to a point, in database units: a cluster origin on whole sites whose cells
# touch no blocked span and whose centre keeps the spacing from the given cluster centres.
# Returns the row, the origin's x and the distance.
proc nearest_spot { x y width centres row_list blocked } {
  set spacing [to_dbu $::env(SPARE_SPACING)]
  set best ""
  set best_distance Inf
  foreach row $row_list {
    set box [$row getBBox]
    set row_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set dy [expr { abs($row_y - $y) }]
    if { $dy >= $best_distance } {
      continue
    }

    # Collect the forbidden origins of the row
    set forbidden {}
    foreach span [dict get $blocked $row] {
      lassign $span a b
      lappend forbidden [list [expr { $a - $width }] $b]
    }
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set apart [expr { abs($centre_y - $row_y) }]
      if { $apart < $spacing } {
        set reach [expr { sqrt(double($spacing) * $spacing - $apart * $apart) }]
        lappend forbidden [list [expr { $centre_x - $reach - $width / 2.0 }] \
          [expr { $centre_x + $reach - $width / 2.0 }]]
      }
    }
    lappend forbidden [list [expr { [$box xMax] - $width }] Inf]

    # Take the site nearest the point in each free stretch
    set origin [lindex [$row getOrigin] 0]
    set step [$row getSpacing]
    set start [$box xMin]
    foreach interval [merge_spans $forbidden] {
      lassign $interval a b
      set left [expr { $origin + int(ceil(($start - $origin) / double($step))) * $step }]
      set right [expr { $origin + int(floor(($a - $origin) / double($step))) * $step }]
      if { $right >= $left } {
        set x0 [expr { $origin + int(round(($x - $width / 2.0 - $origin) / double($step))) * $step }]
        set x0 [expr { min(max($x0, $left), $right) }]
        set distance [expr { hypot($x0 + $width / 2.0 - $x, $dy) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best [list $row $x0 $distance]
        }
      }
      set start [expr { max($start, $b) }]
    }
  }
  return $best
}

# Rank the grid points by the distance to their nearest free spot. Points on free rows are placed
# first; a point on a macro, a channel or a slice region then moves to the nearest spot at least
# SPARE_SPACING from every cluster placed before it, so that two displaced points do not end up
# side by side at one macro edge.
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set pitch_x [expr { ($core_x1 - $core_x0) / $columns }]
set pitch_y [expr { ($core_y1 - $core_y0) / $rows }]
set points {}
for { set row_index 0 } { $row_index < $rows } { incr row_index } {
  for { set column 0 } { $column < $columns } { incr column } {
    set cluster spare_c${column}_r$row_index
    set grid_x [expr { $core_x0 + ($column + 0.5) * $pitch_x }]
    set grid_y [expr { $core_y0 + ($row_index + 0.5) * $pitch_y }]
    set spot [nearest_spot [to_dbu $grid_x] [to_dbu $grid_y] $cluster_width {} $row_list $blocked]
    if { $spot eq "" } {
      utl::error FLW 1205 [format "Spare cluster %s: no free row span of %.2f um in the core." \
        $cluster [to_microns $cluster_width]]
    }
    lappend points [list $cluster $grid_x $grid_y [lindex $spot 2]]
  }
}

# Place each cluster, fixed and abutted, with its own tie cells
set centres {}
set spare_count 0
set placed [dict create]
foreach point [lsort -real -index 3 $points] {
  lassign $point cluster grid_x grid_y
  set spot [nearest_spot [to_dbu $grid_x] [to_dbu $grid_y] $cluster_width $centres $row_list $blocked]
  if { $spot eq "" } {
    utl::error FLW 1206 [format "Spare cluster %s: no free row span of %.2f um at least %.0f um from the\
      other clusters." $cluster [to_microns $cluster_width] $::env(SPARE_SPACING)]
  }
  lassign $spot row x distance
  set y [[$row getBBox] yMin]
  set lines [list [format "%-14s %9.2f %9.2f %9.2f %9.2f %8.2f" $cluster [to_microns $x] [to_microns $y] \
    $grid_x $grid_y [to_microns $distance]]]
  lappend centres [list [expr { $x + $cluster_width / 2.0 }] [expr { $y + $row_height / 2.0 }]]

  # Create the cells
  set start $x
  set insts [dict create]
  foreach entry $order {
    lassign $entry role master_name is_tie
    set master [find_master $master_name]
    set name ${cluster}_$role
    if { [$block findInst $name] ne "NULL" } {
      utl::error FLW 1210 "Spare cells: instance $name exists already."
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set insts $role $inst
    lappend lines [format "  %-24s %-18s %9.2f %9.2f %s" $name $master_name [to_microns $x] [to_microns $y] \
      [$row getOrient]]
    incr x [$master getWidth]
    if { $is_tie } {
      set net [odb::dbNet_create $block ${cluster}_low[string range $role 3 end]]
      [$inst findITerm $tie_pin] connect $net
    } else {
      incr spare_count
    }
  }

  # Tie every input low, filling each tie cell up to its share
  set index 0
  foreach {role master_name} $::env(SPARE_CELLS) {
    foreach pin [input_pins [find_master $master_name]] {
      set net [$block findNet ${cluster}_low[expr { $index / $tie_share }]]
      [[dict get $insts $role] findITerm $pin] connect $net
      incr index
    }
  }
  dict lappend blocked $row [list $start $x]
  dict set placed $cluster $lines
  utl::info FLW 1207 [format "Spare cluster %s at %.2f %.2f, %.2f um from its grid point." $cluster \
    [to_microns $start] [to_microns $y] [to_microns $distance]]
}

# Write the report, cluster by cluster in grid order
set report [open $::env(REPORTS_DIR)/2_spare_cells.rpt w]
puts $report "# Spare-cell clusters placed by flow/scripts/spare_cells.tcl"
puts $report [format "# %d columns by %d rows, grid pitch %.2f by %.2f um, cluster %.2f um wide, spacing %.0f um" \
  $columns $rows $pitch_x $pitch_y [to_microns $cluster_width] $::env(SPARE_SPACING)]
puts $report "# Kept clear:"
foreach entry $clear {
  puts $report [format "#   %-70s %9.2f %9.2f %9.2f %9.2f" {*}$entry]
}
puts $report [format "%-14s %9s %9s %9s %9s %8s" cluster x_um y_um grid_x grid_y offset]
foreach point $points {
  puts $report [join [dict get $placed [lindex $point 0]] \n]
}
close $report

# Protect the gates and tie cells from repair. The flip-flops stay free, because the clock-tree
# builder stops on a dont_touch register, and their clock pins are tied low and on no clock.
set protected {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL" } {
    lappend protected [$inst getName]
  }
}
set_dont_touch [get_cells $protected]

# Connect the supplies and check them
global_connect
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] in {POWER GROUND} && ($net eq "NULL" || [$net getName] ni {VDD VSS}) } {
      utl::error FLW 1208 "Spare cell [$inst getName] has pin [[$iterm getMTerm] getName] off the supplies."
    }
  }
}
utl::info FLW 1209 "Spare cells: [expr { $columns * $rows }] clusters, $spare_count spare cells, report\
  $::env(REPORTS_DIR)/2_spare_cells.rpt."
