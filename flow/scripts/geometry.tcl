# Floorplan geometry

# Macro roles: hierarchy prefix, master pattern, orientation
set ::macro_roles {
  natural0     u_symbol_ram_natural0.     RM_IHPSG13_1P_512x32_* MX
  interleaved0 u_symbol_ram_interleaved0. RM_IHPSG13_1P_512x32_* R0
  natural1     u_symbol_ram_natural1.     RM_IHPSG13_1P_512x32_* MX
  interleaved1 u_symbol_ram_interleaved1. RM_IHPSG13_1P_512x32_* R0
  nii0         u_engine0.u_nii_ram.       RM_IHPSG13_1P_64x64_*  MX
  nii1         u_engine1.u_nii_ram.       RM_IHPSG13_1P_64x64_*  R0
  extrinsic0   u_extrinsic_ram0.          RM_IHPSG13_2P_512x32_* MX
  extrinsic1   u_extrinsic_ram1.          RM_IHPSG13_2P_512x32_* R0
}

# Instance names as written by synthesis use '.', the flat reader may give '/' and escapes.
proc plain_name { name } {
  return [string map {\\ "" / .} $name]
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc box_microns { box } {
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
    [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

proc core_site { } {
  foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
      if { [$site getName] eq [env_or PLACE_SITE CoreSite] } {
        return $site
      }
    }
  }
  utl::error FLW 901 "Placement site [env_or PLACE_SITE CoreSite] not found."
}

# Find each macro by hierarchy and master; exactly one instance must match a role.
proc find_role_macro { role } {
  foreach {name prefix master_pattern orient} $::macro_roles {
    if { $name ne $role } {
      continue
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if { [$master getType] ne "BLOCK" } {
        continue
      }
      if { [string match $master_pattern [$master getName]]
           && [string first $prefix [plain_name [$inst getName]]] == 0 } {
        lappend found $inst
      }
    }
    if { [llength $found] != 1 } {
      utl::error FLW 902 "Macro role $role ($prefix $master_pattern) matches [llength $found] instances."
    }
    return [lindex $found 0]
  }
  utl::error FLW 903 "Unknown macro role $role."
}

proc snap_down { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

proc snap_near { value origin pitch } {
  return [expr { $origin + round(($value - $origin) / $pitch) * $pitch }]
}

# Planned positions from the die, the core and the macro sizes. Returns a dict in microns.
proc floorplan_geometry { } {
  set block [ord::get_db_block]
  lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set site [core_site]
  set site_width [to_microns [$site getWidth]]
  set row_height [to_microns [$site getHeight]]

  foreach {role prefix master_pattern orient} $::macro_roles {
    set master [[find_role_macro $role] getMaster]
    set width($role) [to_microns [$master getWidth]]
    set height($role) [to_microns [$master getHeight]]
  }

  set symbol_channel [env_or SYMBOL_CHANNEL 100]
  set extrinsic_channel [env_or EXTRINSIC_CHANNEL 120]
  set gap [env_or MACRO_GAP 20]
  set centre_y [expr { ($core_y0 + $core_y1) / 2.0 }]

  # Keep-out: a square of one fifth of the die height at the northeast corner, its inner edges
  # moved out to the manufacturing grid, since the grid and rows end on them
  set side [expr { ($die_y1 - $die_y0) * [env_or KEEPOUT_FRACTION 0.2] }]
  set grid [to_microns [[[ord::get_db] getTech] getManufacturingGrid]]
  set keep_x0 [expr { floor(($die_x1 - $side) / $grid + 1e-6) * $grid }]
  set keep_y0 [expr { floor(($die_y1 - $side) / $grid + 1e-6) * $grid }]
  set keepout [list $keep_x0 $keep_y0 $die_x1 $die_y1]

  # West column: two facing pairs of symbol RAMs, flush with the west core edge
  set symbol_height $height(natural0)
  set x_west $core_x0
  set y(natural0) $core_y0
  set y(interleaved0) [snap_near [expr { $core_y0 + $symbol_height + $symbol_channel }] $core_y0 $row_height]
  set y(interleaved1) [snap_down [expr { $core_y1 - $symbol_height }] $core_y0 $row_height]
  set y(natural1) [snap_down [expr { $y(interleaved1) - $symbol_channel - $symbol_height }] $core_y0 $row_height]
  foreach role {natural0 interleaved0 natural1 interleaved1} {
    set x($role) $x_west
  }
  set west_x1 [expr { $x_west + $width(natural0) }]

  # East column: extrinsic RAMs facing each other across the centre channel
  set x_east [snap_down [expr { $core_x1 - $width(extrinsic0) }] $core_x0 $site_width]
  set x(extrinsic0) $x_east
  set x(extrinsic1) $x_east
  set y(extrinsic0) [snap_down [expr { $centre_y - $extrinsic_channel / 2.0 - $height(extrinsic0) }] \
    $core_y0 $row_height]
  set y(extrinsic1) [snap_near [expr { $centre_y + $extrinsic_channel / 2.0 }] $core_y0 $row_height]

  # Middle column: NII RAMs along the south and north edges, centred when they fit
  set middle_x0 [expr { $west_x1 + $gap }]
  set middle_x1 [expr { $x_east - $gap }]
  if { $middle_x1 - $middle_x0 >= $width(nii0) } {
    set nii_x [expr { ($middle_x0 + $middle_x1 - $width(nii0)) / 2.0 }]
  } else {
    set nii_x $middle_x0
  }
  set nii_x [snap_near $nii_x $core_x0 $site_width]
  set x(nii0) $nii_x
  set x(nii1) $nii_x
  set y(nii0) $core_y0
  set y(nii1) [snap_down [expr { $core_y1 - $height(nii1) }] $core_y0 $row_height]

  set macros [dict create]
  foreach {role prefix master_pattern orient} $::macro_roles {
    dict set macros $role [list $x($role) $y($role) $orient $width($role) $height($role)]
  }

  # Columns for the density budget
  set columns [dict create \
    west [list $core_x0 $core_y0 $middle_x0 $core_y1] \
    engine0 [list $middle_x0 $core_y0 $x_east $centre_y] \
    engine1 [list $middle_x0 $centre_y $x_east $core_y1] \
    east [list $x_east $core_y0 $core_x1 $core_y1]]

  # Soft-output units beside the crossbar channel, clear of the NII RAMs and the keep-out
  set soft0_x0 $x_east
  set nii_x1 [expr { $nii_x + $width(nii0) }]
  if { $nii_x1 + $gap > $x_east } {
    set soft0_y0 [expr { $y(nii0) + $height(nii0) + $gap }]
  } else {
    set soft0_y0 $core_y0
  }
  set soft0 [list $soft0_x0 $soft0_y0 $core_x1 [expr { $y(extrinsic0) - $gap }]]
  set soft1_x1 [expr { [lindex $keepout 0] - $gap }]
  set soft1_y1 $core_y1
  if { $nii_x1 + $gap > $x_east } {
    set soft1_y1 [expr { $y(nii1) - $gap }]
  }
  set soft1 [list $x_east [expr { $y(extrinsic1) + $height(extrinsic1) + $gap }] $soft1_x1 $soft1_y1]

  # Engine areas between the NII RAM channel and the centre line
  set nii_channel [env_or NII_CHANNEL 30]
  set engine0 [list $middle_x0 [expr { $y(nii0) + $height(nii0) + $nii_channel }] \
    $middle_x1 [expr { $centre_y - $gap / 2.0 }]]
  set engine1 [list $middle_x0 [expr { $centre_y + $gap / 2.0 }] \
    $middle_x1 [expr { $y(nii1) - $nii_channel }]]

  return [dict create die [list $die_x0 $die_y0 $die_x1 $die_y1] \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] site_width $site_width row_height $row_height \
    centre_y $centre_y keepout $keepout macros $macros columns $columns \
    soft0 $soft0 soft1 $soft1 engine0 $engine0 engine1 $engine1 \
    middle [list $middle_x0 $middle_x1] extrinsic_channel $extrinsic_channel]
}

# Check the planned macros against the die, the keep-out and each other.
proc check_geometry { geometry } {
  set errors {}
  lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
  lassign [dict get $geometry keepout] keep_x0 keep_y0 keep_x1 keep_y1
  set boxes {}
  dict for {role placement} [dict get $geometry macros] {
    lassign $placement x y orient width height
    set x1 [expr { $x + $width }]
    set y1 [expr { $y + $height }]
    if { $x < $core_x0 - 1e-3 || $y < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3 } {
      lappend errors "$role leaves the core"
    }
    if { $x1 > $keep_x0 && $y1 > $keep_y0 } {
      lappend errors "$role enters the keep-out"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if { $x < $ox1 && $ox0 < $x1 && $y < $oy1 && $oy0 < $y1 } {
        lappend errors "$role overlaps $other"
      }
    }
    lappend boxes $role $x $y $x1 $y1
  }
  foreach region {soft0 soft1 engine0 engine1} {
    lassign [dict get $geometry $region] x0 y0 x1 y1
    if { $x1 - $x0 < 50 || $y1 - $y0 < 50 } {
      lappend errors "region $region is too small ($x0 $y0 $x1 $y1)"
    }
  }
  return $errors
}

# Area shared by two boxes
proc box_overlap { ax0 ay0 ax1 ay1 bx0 by0 bx1 by1 } {
  set width [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set height [expr { min($ay1, $by1) - max($ay0, $by0) }]
  if { $width <= 0 || $height <= 0 } {
    return 0.0
  }
  return [expr { $width * $height }]
}

# Make an inclusive region with one group: its cells stay inside, others may enter.
proc make_region { name box insts } {
  set block [ord::get_db_block]
  if { [$block findRegion $name] ne "NULL" } {
    utl::error FLW 904 "Region $name exists already."
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $region
}

# Cells whose plain name matches any of the glob patterns
proc insts_matching { patterns } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    set name [plain_name [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]] }]
  }
  return $area
}

# Registers only: tie cells and buffers may carry a register's name with a suffix
proc registers_matching { patterns } {
  set found {}
  foreach inst [insts_matching $patterns] {
    set master [$inst getMaster]
    if { [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" } {
      lappend found $inst
    }
  }
  return $found
}

# Widen a set of cells by the logic that serves it alone: walking back from its inputs, a driver
# joins when every load of every output it has is in the set already. Registers, macros and cells
# of other groups stop the walk.
proc exclusive_fanin { members depth } {
  set owned [dict create]
  foreach inst $members {
    dict set owned $inst 1
  }
  set frontier $members
  set added {}
  set candidates [dict create]
  for { set level 0 } { $level < $depth && [llength $frontier] > 0 } { incr level } {
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND CLOCK}
             || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE} } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
          continue
        }
        foreach driver [$net getITerms] {
          if { [[$driver getMTerm] getIoType] ne "OUTPUT" } {
            continue
          }
          set cell [$driver getInst]
          set master [$cell getMaster]
          if { [dict exists $owned $cell] || [$master getType] eq "BLOCK" || [$master findMTerm CLK] ne "NULL"
               || [$cell getGroup] ne "NULL" || [$cell isFixed] } {
            continue
          }
          dict set candidates $cell 1
        }
      }
    }
    set frontier {}
    foreach cell [dict keys $candidates] {
      set exclusive 1
      foreach output [$cell getITerms] {
        if { [[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL" } {
          continue
        }
        set net [$output getNet]
        if { [llength [$net getBTerms]] > 0 } {
          set exclusive 0
        }
        foreach load [$net getITerms] {
          if { $load ne $output && ![dict exists $owned [$load getInst]] } {
            set exclusive 0
            break
          }
        }
      }
      if { $exclusive } {
        dict set owned $cell 1
        dict unset candidates $cell
        lappend frontier $cell
        lappend added $cell
      }
    }
  }
  return $added
}

# Cell area over the free rows of a box, in percent; cells count by their centre
proc region_density { box } {
  set block [ord::get_db_block]
  set free 0.0
  foreach row [$block getRows] {
    set free [expr { $free + [box_overlap {*}[box_microns [$row getBBox]] {*}$box] }]
  }
  lassign $box bx0 by0 bx1 by1
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" || [string match *fill* [$master getName]] || ![$inst isPlaced] } {
      continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2.0 }]
    set y [expr { ($y0 + $y1) / 2.0 }]
    if { $x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1 } {
      set cells [expr { $cells + ($x1 - $x0) * ($y1 - $y0) }]
    }
  }
  return [list [expr { $free > 0 ? 100.0 * $cells / $free : 100.0 }] $free]
}
