# Cell counts by stage and class

foreach name {CELL_COUNT_NETLIST CELL_COUNT_RESULTS CELL_COUNT_ECO_RESULTS CELL_COUNT_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "cell count: FAIL, $name is not set"
    exit 1
  }
}
file mkdir [file dirname $::env(CELL_COUNT_REPORT)]
set report [open $::env(CELL_COUNT_REPORT) w]

proc note { line } {
  puts $line
  puts $::report $line
}

proc fail { reason } {
  note "cell count: FAIL, $reason"
  close $::report
  exit 1
}

# Stages in flow order: column label, database, what the flow does there
set stages [list \
  synth     $::env(CELL_COUNT_RESULTS)/1_synth.odb            "netlist read into the database" \
  floorplan $::env(CELL_COUNT_RESULTS)/2_1_floorplan.odb      "tie fan-out, buffer removal and sizing, scan swap" \
  macros    $::env(CELL_COUNT_RESULTS)/2_2_floorplan_macro.odb "macro placement, unit regions" \
  rows      $::env(CELL_COUNT_RESULTS)/2_3_floorplan_tapcell.odb "rows, taps, bit slices" \
  grid      $::env(CELL_COUNT_RESULTS)/2_floorplan.odb        "power grid" \
  gplace    $::env(CELL_COUNT_RESULTS)/3_3_place_gp.odb       "buffer removal, port buffers, timing-driven placement, scan stitch" \
  resize    $::env(CELL_COUNT_RESULTS)/3_4_place_resized.odb  "electrical repair after placement" \
  place     $::env(CELL_COUNT_RESULTS)/3_place.odb            "detailed placement" \
  cts       $::env(CELL_COUNT_RESULTS)/4_cts.odb              "clock trees, memory branches, ctl_clk delay, setup and hold repair" \
  grt       $::env(CELL_COUNT_RESULTS)/5_1_grt.odb            "global route with repair, antenna repair" \
  droute    $::env(CELL_COUNT_RESULTS)/5_2_route.odb          "detailed route, antenna repair" \
  fill      $::env(CELL_COUNT_RESULTS)/5_route.odb            "fill cells" \
  final     $::env(CELL_COUNT_RESULTS)/6_final.odb            "final database" \
  eco       $::env(CELL_COUNT_ECO_RESULTS)/6_final.odb        "repair of the routed block"]
foreach {label path purpose} $stages {
  if { ![file readable $path] } {
    fail "no database $path"
  }
}
if { ![file readable $::env(CELL_COUNT_NETLIST)] } {
  fail "no netlist $::env(CELL_COUNT_NETLIST)"
}

# Classes, first match wins: class, field (type, master or name), pattern. The name patterns are
# those that the stock flow and this flow's clock and ECO scripts give new cells. A cell that no
# rule matches is counted as "other".
set rules {
  "SRAM macro"             type   {^BLOCK$}
  "fill"                   name   {^FILLER_}
  "fill"                   master {^sg13g2_fill_}
  "decap"                  master {decap}
  "tap, endcap, physical"  name   {^(TAP|PHY|ENDCAP)_}
  "tap, endcap, physical"  master {^sg13g2_(tap|endcap)}
  "antenna diode"          name   {^ANTENNA_}
  "antenna diode"          master {antenna}
  "spare cell"             name   {^spare_}
  "tie"                    master {^sg13g2_tie(hi|lo)$}
  "scan port buffer"       name   {^scan_(in|out)_buffer\d+$}
  "port buffer"            name   {^(input|output)\d+$}
  "clock delay chain"      name   {^ctl_clock_delay\d*$}
  "memory clock branch"    name   {^(clock_branch_buffer_|clock_capture_buffer_|ram_lead_)}
  "clock tree buffer"      name   {^clkbuf_}
  "clock tree load"        name   {^clkload\d+$}
  "clock gate"             master {^sg13g2_slgcp_}
  "hold buffer"            name   {^hold\d+$}
  "ECO hold cell"          name   {^eco_hold}
  "timing repair buffer"   name   {^(rebuffer|split)\d+$}
  "timing repair gate"     name   {^(remap|clone|gate_clone)\d+$}
  "design repair buffer"   name   {^(fanout|load_slew|max_cap|max_length|wire)\d+$}
  "synthesized flip-flop"  synth  {^sg13g2_s?df}
  "synthesized buffer"     synth  {^sg13g2_buf_}
  "synthesized inverter"   synth  {^sg13g2_inv_}
  "synthesized logic"      synth  {.}
}
set classes {}
foreach {class field pattern} $rules {
  if { $class ni $classes } {
    lappend classes $class
  }
}
lappend classes other
set physical_classes {"fill" "decap" "tap, endcap, physical" "antenna diode"}

proc classify { name master type } {
  foreach {class field pattern} $::rules {
    switch $field {
      type { set value $type }
      master { set value $master }
      name { set value $name }
      synth {
        if { ![info exists ::synthesized($name)] } {
          continue
        }
        set value $master
      }
    }
    if { [regexp $pattern $value] } {
      return $class
    }
  }
  return other
}

# Count the synthesized netlist by master
note "cell count: reading $::env(CELL_COUNT_NETLIST)"
set stream [open $::env(CELL_COUNT_NETLIST) r]
set netlist_masters [dict create]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master name] \
    && $master ne "module" } {
    dict incr netlist_masters $master
  }
}
close $stream
set netlist_total [tcl::mathop::+ 0 {*}[dict values $netlist_masters]]
if { $netlist_total == 0 } {
  fail "no cell found in $::env(CELL_COUNT_NETLIST)"
}

# Read each stage in turn and list its instances
set previous {}
foreach {label path purpose} $stages {
  note "cell count: reading $path"
  if { [catch { read_db $path } message] } {
    fail "cannot read $path: $message"
  }
  set current [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set current [$inst getName] [list [$master getName] [$master getType]]
  }
  ord::clear

  # The first stage defines the synthesized names and must match the netlist
  if { $label eq "synth" } {
    set odb_masters [dict create]
    dict for {name cell} $current {
      set synthesized($name) 1
      dict incr odb_masters [lindex $cell 0]
    }
    dict for {master count} $netlist_masters {
      if { ![dict exists $odb_masters $master] || [dict get $odb_masters $master] != $count } {
        fail "the netlist has $count $master, the synthesis database [expr { [dict exists $odb_masters $master] ? [dict get $odb_masters $master] : 0 }]"
      }
    }
    if { [dict size $current] != $netlist_total } {
      fail "the netlist has $netlist_total cells, the synthesis database [dict size $current]"
    }
  }

  # Count by class, and what the stage added, removed or changed
  foreach class $classes {
    set total($label,$class) 0
    set added($label,$class) 0
    set removed($label,$class) 0
  }
  set swapped($label) 0
  set resized($label) 0
  dict for {name cell} $current {
    lassign $cell master type
    set class [classify $name $master $type]
    incr total($label,$class)
    if { $previous eq "" } {
      continue
    }
    if { ![dict exists $previous $name] } {
      incr added($label,$class)
    } elseif { [lindex [dict get $previous $name] 0] ne $master } {
      if { [regexp {^sg13g2_df} [lindex [dict get $previous $name] 0]] && [regexp {^sg13g2_sdf} $master] } {
        incr swapped($label)
      } else {
        incr resized($label)
      }
    }
  }
  if { $previous ne "" } {
    dict for {name cell} $previous {
      if { ![dict exists $current $name] } {
        incr removed($label,[classify $name {*}$cell])
      }
    }
  }
  set stage_count($label) [dict size $current]
  set previous $current
}

# Print the rules
note ""
note "Classes, first rule that matches (name and master are regular expressions):"
foreach {class field pattern} $rules {
  if { $field eq "synth" } {
    note [format "  %-24s name in the synthesized netlist, master %s" $class $pattern]
  } else {
    note [format "  %-24s %-6s %s" $class $field $pattern]
  }
}
note [format "  %-24s %s" other "no rule matches"]

# Print the synthesized netlist by group
proc netlist_count { pattern } {
  set sum 0
  dict for {master count} $::netlist_masters {
    if { [regexp $pattern $master] } {
      incr sum $count
    }
  }
  return $sum
}
set macros [netlist_count {^RM_}]
set buffers [netlist_count {^sg13g2_buf_}]
set ties [netlist_count {^sg13g2_tie(hi|lo)$}]
set standard [expr { $netlist_total - $macros }]
set logic [expr { $standard - $buffers - $ties }]
note ""
note "Synthesized netlist $::env(CELL_COUNT_NETLIST):"
note [format "  %-44s %7d" "cells" $netlist_total]
note [format "  %-44s %7d" "SRAM macros" $macros]
note [format "  %-44s %7d" "standard cells" $standard]
note [format "  %-44s %7d" "buffers" $buffers]
note [format "  %-44s %7d" "ties" $ties]
note [format "  %-44s %7d" "logic cells (standard less buffers and ties)" $logic]
note [format "  %-44s %7d" "  of which flip-flops" [netlist_count {^sg13g2_s?df}]]
note [format "  %-44s %7d" "  of which clock gates" [netlist_count {^sg13g2_slgcp_}]]
note [format "  %-44s %7d" "  of which inverters" [netlist_count {^sg13g2_inv_}]]

# Print the stage table: the synthesized count, then what each stage added and removed
set header [format "%-24s %7s" class synth]
foreach {label path purpose} [lrange $stages 3 end] {
  append header [format " %11s" $label]
}
append header [format " %7s" result]
note ""
note "Cells by class: synthesized count, +added/-removed at each stage, count after the last stage"
note $header
set final_label [lindex $stages end-2]
foreach class $classes {
  set line [format "%-24s %7d" $class $total(synth,$class)]
  set moved 0
  foreach {label path purpose} [lrange $stages 3 end] {
    set cell "."
    if { $added($label,$class) > 0 && $removed($label,$class) > 0 } {
      set cell "+$added($label,$class)/-$removed($label,$class)"
    } elseif { $added($label,$class) > 0 } {
      set cell "+$added($label,$class)"
    } elseif { $removed($label,$class) > 0 } {
      set cell "-$removed($label,$class)"
    }
    incr moved [expr { $added($label,$class) + $removed($label,$class) }]
    append line [format " %11s" $cell]
  }
  append line [format " %7d" $total($final_label,$class)]
  if { $total(synth,$class) == 0 && $moved == 0 && $total($final_label,$class) == 0 } {
    append line "  (none)"
  }
  note $line
}
set line [format "%-24s %7d" "all cells" $stage_count(synth)]
foreach {label path purpose} [lrange $stages 3 end] {
  append line [format " %11d" $stage_count($label)]
}
append line [format " %7d" $stage_count($final_label)]
note $line
set line [format "%-24s %7s" "flip-flops swapped" ""]
foreach {label path purpose} [lrange $stages 3 end] {
  append line [format " %11s" [expr { $swapped($label) ? $swapped($label) : "." }]]
}
note $line
set line [format "%-24s %7s" "other master changes" ""]
foreach {label path purpose} [lrange $stages 3 end] {
  append line [format " %11s" [expr { $resized($label) ? $resized($label) : "." }]]
}
note $line

# Check that each stage's classes add up to its count
foreach {label path purpose} $stages {
  set sum 0
  foreach class $classes {
    incr sum $total($label,$class)
  }
  if { $sum != $stage_count($label) } {
    fail "the classes of $label add up to $sum, not $stage_count($label)"
  }
}

# Print the final counts
set physical 0
foreach class $physical_classes {
  incr physical $total($final_label,$class)
}
set final_macros $total($final_label,SRAM\ macro)
note ""
note "Stages:"
foreach {label path purpose} $stages {
  note [format "  %-10s %7d  %s (%s)" $label $stage_count($label) $path $purpose]
}
note ""
note "Final database $path:"
note [format "  %-52s %7d" "all instances" $stage_count($final_label)]
note [format "  %-52s %7d" "less fill, decap, tap, endcap and antenna cells" [expr { $stage_count($final_label) - $physical }]]
note [format "  %-52s %7d" "  of which standard cells (less the SRAM macros)" \
  [expr { $stage_count($final_label) - $physical - $final_macros }]]
note "cell count: done, [llength [lsearch -all -not $classes other]] classes, $total($final_label,other) final cells in no class"
close $report
