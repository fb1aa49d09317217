# Spare-cell report

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set faults {}
set report_lines {}

proc note { line } {
  puts $line
  lappend ::report_lines $line
}

proc fault { line } {
  note "FAIL $line"
  lappend ::faults $line
}

# Read the settings and the design
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS CHECK_DEF CHECK_REPORT SPARE_COLUMNS SPARE_ROWS SPARE_CELLS
              SPARE_TIE_CELL SPARE_TIE_FANOUT SPARE_MACRO_HALO SPARE_CHANNEL_MAX} {
  if { [env_or $name ""] eq "" } {
    utl::error FLW 1220 "Spare report: $name is not set."
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
note "Spare cells of $::env(CHECK_DEF), checked by scripts/spare_report.tcl"

# List the cells of a cluster: each role, then as many tie cells as the fanout limit needs
proc input_pins { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set expected [dict create]
set input_count 0
foreach {role master_name} $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 1221 "Spare report: cell $master_name not found."
  }
  dict set expected $role $master_name
  incr input_count [llength [input_pins $master]]
}
set tie_count [expr { int(ceil($input_count / double($::env(SPARE_TIE_FANOUT)))) }]
for { set index 0 } { $index < $tie_count } { incr index } {
  dict set expected tie$index $::env(SPARE_TIE_CELL)
}

# Collect the spares by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp {^(spare_c(\d+)_r(\d+))_(\w+)$} $name -> cluster column row role]
       || $column >= $::env(SPARE_COLUMNS) || $row >= $::env(SPARE_ROWS) || ![dict exists $expected $role] } {
    fault "$name is not a cell of the spare grid"
    continue
  }
  dict set clusters $cluster $role $inst
}

# Collect the areas that must stay clear: slice regions, macros and the channels between facing
# macros with their halo, and the keep-out's placement blockage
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
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend clear [list "macro [plain_name [$inst getName]]" \
    [expr { $x0 - $halo }] [expr { $y0 - $halo }] [expr { $x1 + $halo }] [expr { $y1 + $halo }]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
      lappend pins [expr { ($py0 + $py1) / 2.0 - ($y0 + $y1) / 2.0 }]
    }
  }
  set side ""
  if { [llength $pins] > 0 } {
    set side [expr { [tcl::mathop::+ {*}$pins] > 0 ? "north" : "south" }]
  }
  lappend macros [list [plain_name [$inst getName]] $side $x0 $y0 $x1 $y1]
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
set keepouts 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend clear [list "keep-out blockage" {*}[box_microns [$blockage getBBox]]]
    incr keepouts
  }
}
set slice_regions [llength [lsearch -all -index 0 -glob $clear "region *"]]
note "clear areas: $slice_regions slice regions, [llength $macros] macros,\
  [llength [lsearch -all -index 0 -glob $clear "channel *"]] channels, $keepouts placement blockages"
if { $slice_regions == 0 || [llength $macros] == 0 || $keepouts == 0 } {
  fault "the DEF lacks slice regions, macros or the keep-out's placement blockage"
}

# Read the flow's placement of the spares, if given: name, cell, x, y and orientation
set planned [dict create]
set placement_file [env_or SPARE_PLACEMENT ""]
if { $placement_file ne "" } {
  set stream [open $placement_file]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s+(spare_\S+)\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)\s*$} $line -> name master x y orient] } {
      dict set planned $name [list $master $x $y $orient]
    }
  }
  close $stream
  if { [dict size $planned] == 0 } {
    fault "no spare cell found in $placement_file"
  }
  note "placement from $placement_file: [dict size $planned] cells"
}

# Check each cluster cell by cell
proc driver_of { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] in {OUTPUT INOUT} } {
      lappend drivers [plain_name [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend drivers "port [$bterm getName]"
  }
  return $drivers
}

note [format "%-14s %9s %9s  %s" cluster x_um y_um cells]
set cell_count 0
for { set row 0 } { $row < $::env(SPARE_ROWS) } { incr row } {
  for { set column 0 } { $column < $::env(SPARE_COLUMNS) } { incr column } {
    set cluster spare_c${column}_r$row
    set cells [expr { [dict exists $clusters $cluster] ? [dict get $clusters $cluster] : {} }]
    set x_min Inf
    set y_min Inf
    set names {}
    dict for {role master_name} $expected {
      if { ![dict exists $cells $role] } {
        fault "$cluster has no $role ($master_name)"
        continue
      }
      set inst [dict get $cells $role]
      set name [plain_name [$inst getName]]
      lappend names $role
      incr cell_count
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      set x_min [expr { min($x_min, $x0) }]
      set y_min [expr { min($y_min, $y0) }]
      if { [[$inst getMaster] getName] ne $master_name } {
        fault "$name is [[$inst getMaster] getName], not $master_name"
      }
      if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
        fault "$name is [$inst getPlacementStatus], not FIXED"
      }
      foreach entry $clear {
        lassign $entry what bx0 by0 bx1 by1
        if { $x0 < $bx1 - 1e-3 && $bx0 < $x1 - 1e-3 && $y0 < $by1 - 1e-3 && $by0 < $y1 - 1e-3 } {
          fault [format "%s at %.2f %.2f lies in the %s" $name $x0 $y0 $what]
        }
      }
      if { [dict size $planned] > 0 } {
        lassign [$inst getLocation] location_x location_y
        if { ![dict exists $planned $name] } {
          fault "$name is not in the flow's placement"
        } else {
          lassign [dict get $planned $name] plan_master plan_x plan_y plan_orient
          if { abs([to_microns $location_x] - $plan_x) > 0.005 || abs([to_microns $location_y] - $plan_y) > 0.005
               || [$inst getOrient] ne $plan_orient } {
            fault [format "%s is at %.2f %.2f %s, the flow placed it at %.2f %.2f %s" $name \
              [to_microns $location_x] [to_microns $location_y] [$inst getOrient] $plan_x $plan_y $plan_orient]
          }
        }
      }

      # Check that a tie cell feeds its own cluster only, within the fanout limit
      if { [string match tie* $role] } {
        foreach iterm [$inst getITerms] {
          if { [[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND} } {
            continue
          }
          set net [$iterm getNet]
          set loads {}
          if { $net ne "NULL" } {
            foreach load [$net getITerms] {
              if { $load ne $iterm } {
                lappend loads [plain_name [[$load getInst] getName]]
              }
            }
          }
          if { [llength $loads] > $::env(SPARE_TIE_FANOUT) } {
            fault "$name drives [llength $loads] pins, over the limit of $::env(SPARE_TIE_FANOUT)"
          }
          foreach load $loads {
            if { ![string match ${cluster}_* $load] } {
              fault "$name drives $load outside its cluster"
            }
          }
        }
        continue
      }

      # Check that the inputs are on a tie net of the cluster and the outputs are open
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set type [[$iterm getMTerm] getIoType]
        if { [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        set net [$iterm getNet]
        if { $type eq "INPUT" } {
          set drivers [expr { $net eq "NULL" ? {} : [driver_of $net] }]
          if { [llength $drivers] != 1 || ![regexp "^${cluster}_tie\\d+\$" [lindex $drivers 0]] } {
            fault "$name/$pin is not on a tie net of $cluster (driven by [join $drivers {, }])"
          }
        } elseif { $net ne "NULL" } {
          set others [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
          if { $others > 0 } {
            fault "$name/$pin is not open: net [$net getName] has $others other pins or ports"
          }
        }
      }
    }
    if { [llength $names] > 0 } {
      note [format "%-14s %9.2f %9.2f  %s" $cluster $x_min $y_min [join $names " "]]
    } else {
      note [format "%-14s %9s %9s  %s" $cluster - - "no cells"]
    }
  }
}
note "clusters: [dict size $clusters] of [expr { $::env(SPARE_COLUMNS) * $::env(SPARE_ROWS) }], cells\
  $cell_count of [expr { $::env(SPARE_COLUMNS) * $::env(SPARE_ROWS) * [dict size $expected] }]"
note "not checked here: dont_touch, which a DEF does not carry"
note "faults: [llength $faults]"

set stream [open $::env(CHECK_REPORT) w]
puts $stream [join $report_lines \n]
close $stream
if { [llength $faults] > 0 } {
  utl::error FLW 1222 "Spare report: [llength $faults] faults, first: [lindex $faults 0]"
}
puts "Spare report: all clusters complete, tied, open and in place."
