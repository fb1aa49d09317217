# Scan DEF of the final block

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set scan_def $::env(VIEW_DIR)/$::env(DESIGN_NAME)_scan.def

# Follow a net forward through buffers, hold delay cells and inverters to the scan inputs and
# scan_out ports it feeds. Timing repair may split a buffer into two inverters, so a load counts
# only where an even number of inversions reaches it.
proc scan_loads { net } {
  set loads {}
  set nets [list [list $net 0]]
  set seen {}
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $pin eq "SCD" } {
        lappend loads [list $inverted inst $inst]
      } elseif { $pin eq "A" && [regexp {_(buf|dlygate\w*)_\d+$} $master] } {
        set out [[$inst findITerm X] getNet]
        if { $out ne "NULL" } {
          lappend nets [list $out $inverted]
        }
      } elseif { $pin eq "A" && [regexp {_inv_\d+$} $master] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend nets [list $out [expr { !$inverted }]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend loads [list $inverted port $bterm]
      }
    }
  }
  return $loads
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set net NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        set net [$input getNet]
        break
      }
    }
  }
  utl::error FLW 1200 "No clock port found for scan flip-flop [plain_name [$inst getName]]."
}

# Chain ports in index order
set starts {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend starts [list $index $bterm]
  }
}
set starts [lsort -integer -index 0 $starts]
if { [llength $starts] == 0 } {
  utl::error FLW 1201 "The block has no scan_in port."
}

# Trace each chain from its scan_in to the output port it reaches
set chains {}
set chained {}
foreach start $starts {
  lassign $start index scan_in
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    utl::error FLW 1202 "[$scan_in getName] has no net."
  }
  set flops {}
  set clocks {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 1203 "Chain $index forks or breaks after [llength $flops] flip-flops ([llength $loads] scan loads)."
    }
    lassign [lindex $loads 0] inverted kind object
    if { $inverted } {
      utl::error FLW 1204 "Chain $index is inverted after [llength $flops] flip-flops."
    }
    if { $kind eq "port" } {
      set stop $object
      break
    }
    if { [dict exists $chained $object] } {
      utl::error FLW 1205 "[plain_name [$object getName]] is reached twice, in chain $index."
    }
    dict set chained $object 1
    lappend flops $object
    dict set clocks [clock_port $object] 1
    set net [[$object findITerm Q] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 1206 "[plain_name [$object getName]] of chain $index has no Q net."
    }
  }
  if { [dict size $clocks] != 1 } {
    utl::error FLW 1207 "Chain $index has flip-flops on [dict size $clocks] clocks: [dict keys $clocks]."
  }
  lappend chains [list $index [dict keys $clocks] [$scan_in getName] $flops [$stop getName]]
  utl::info FLW 1208 "Scan chain $index on [dict keys $clocks]: [llength $flops] flip-flops, [$scan_in getName] to [$stop getName]."
}

# Write the header and one chain per scan_in, partitioned by clock
set stream [open $scan_def w]
puts $stream "VERSION 5.8 ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DESIGN [$block getName] ;"
puts $stream "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $stream ""
puts $stream "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
  lassign $chain index clock start flops stop
  puts $stream "  - chain$index"
  puts $stream "    + PARTITION $clock"
  puts $stream "    + START PIN $start"
  puts $stream "    + ORDERED"
  foreach inst $flops {
    puts $stream "      [$inst getName] ( IN SCD ) ( OUT Q )"
  }
  puts $stream "    + STOP PIN $stop ;"
}
puts $stream "END SCANCHAINS"
puts $stream ""
puts $stream "END DESIGN"
close $stream
utl::info FLW 1209 "Wrote $scan_def: [llength $chains] chains, [dict size $chained] flip-flops."
