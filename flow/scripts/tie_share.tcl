# Shared tie cells

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set block [ord::get_db_block]
set fanout_limit [env_or TIE_SHARE_FANOUT 8]
set ::tie_reach [env_or TIE_SHARE_DISTANCE 60.0]
set reach $::tie_reach
proc pin_location { iterm } {
  if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      return [list [to_microns $x] [to_microns $y]]
    }
  }
  lassign [box_microns [[$iterm getInst] getBBox]] x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

proc bucket_of { x y } {
  return [list [expr { int(floor($x / $::tie_reach)) }] [expr { int(floor($y / $::tie_reach)) }]]
}

# Distance of a point along a Hilbert curve over a square of 2^order microns
proc hilbert_index { x y order } {
  set side [expr { 1 << $order }]
  set x [expr { min(max(int($x), 0), $side - 1) }]
  set y [expr { min(max(int($y), 0), $side - 1) }]
  set index 0
  for { set step [expr { $side >> 1 }] } { $step > 0 } { set step [expr { $step >> 1 }] } {
    set rx [expr { ($x & $step) > 0 }]
    set ry [expr { ($y & $step) > 0 }]
    incr index [expr { $step * $step * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $side - 1 - $x }]
        set y [expr { $side - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Gather the loads of every tie cell of one kind. Spare clusters keep their own ties, and a tie
# that drives a port is left as it stands.
foreach {master_name pin_name prefix} {sg13g2_tiehi L_HI tie_high sg13g2_tielo L_LO tie_low} {
  set master [[ord::get_db] findMaster $master_name]
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if { [$inst getMaster] ne $master || [string match spare_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        lappend loads $iterm
      }
    }
  }
  set ties_before [llength $ties]
  if { $ties_before == 0 } {
    continue
  }

  # Seed groups along a Hilbert curve. Each seed takes its nearest free loads, up to the fanout
  # limit, while the group's box stays within the reach. A group keeps to one placement region,
  # and its tie joins that region, or legalization would push the tie out of the fence.
  lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set order [expr { int(ceil(log(max($die_x1 - $die_x0, $die_y1 - $die_y0)) / log(2))) }]
  array unset buckets
  set keyed {}
  set location {}
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    dict set location $iterm [list $x $y]
    lappend buckets([bucket_of $x $y]) $iterm
    lappend keyed [list [hilbert_index [expr { $x - $die_x0 }] [expr { $y - $die_y0 }] $order] $iterm]
  }
  set taken {}
  set groups {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set seed [lindex $entry 1]
    if { [dict exists $taken $seed] } {
      continue
    }
    lassign [dict get $location $seed] x y
    lassign [bucket_of $x $y] bucket_x bucket_y
    set near {}
    for { set i [expr { $bucket_x - 1 }] } { $i <= $bucket_x + 1 } { incr i } {
      for { set j [expr { $bucket_y - 1 }] } { $j <= $bucket_y + 1 } { incr j } {
        if { ![info exists buckets([list $i $j])] } {
          continue
        }
        foreach other $buckets([list $i $j]) {
          if { $other ne $seed && ![dict exists $taken $other] } {
            lassign [dict get $location $other] other_x other_y
            lappend near [list [expr { abs($other_x - $x) + abs($other_y - $y) }] $other]
          }
        }
      }
    }
    set group [list $seed]
    set region [[$seed getInst] getGroup]
    dict set taken $seed 1
    lassign [list $x $y $x $y] box_x0 box_y0 box_x1 box_y1
    foreach candidate [lsort -real -index 0 $near] {
      if { [llength $group] >= $fanout_limit } {
        break
      }
      set other [lindex $candidate 1]
      if { [[$other getInst] getGroup] ne $region } {
        continue
      }
      lassign [dict get $location $other] other_x other_y
      set new_x0 [expr { min($box_x0, $other_x) }]
      set new_y0 [expr { min($box_y0, $other_y) }]
      set new_x1 [expr { max($box_x1, $other_x) }]
      set new_y1 [expr { max($box_y1, $other_y) }]
      if { $new_x1 - $new_x0 + $new_y1 - $new_y0 > $reach } {
        continue
      }
      lassign [list $new_x0 $new_y0 $new_x1 $new_y1] box_x0 box_y0 box_x1 box_y1
      lappend group $other
      dict set taken $other 1
    }
    lappend groups $group
  }

  # Give each group one tie cell at the middle of its loads; legalization finishes the placement.
  # The old ties and their nets go first. The new ties and their nets are dont_touch, since later
  # repair would part them again.
  foreach inst $ties {
    set net [[$inst findITerm $pin_name] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  set index 0
  set longest 0.0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [dict get $location $iterm] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set tie_x [expr { $sum_x / [llength $group] }]
    set tie_y [expr { $sum_y / [llength $group] }]
    set tie [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$tie findITerm $pin_name] connect $net
    set xs {}
    set ys {}
    foreach iterm $group {
      $iterm connect $net
      lassign [dict get $location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set longest [expr { max($longest, $span) }]
    set region [[[lindex $group 0] getInst] getGroup]
    if { $region ne "NULL" } {
      $region addInst $tie
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    $tie setLocation [to_dbu [expr { $tie_x - 1.0 }]] [to_dbu [expr { $tie_y - 1.9 }]]
    $tie setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 1080 [format "%s: %d loads on %d tie cells, now %d (at most %d loads within a box of %.0f um half-perimeter); largest box %.1f um." \
    $master_name [llength $loads] $ties_before $index $fanout_limit $reach $longest]
}

global_connect
