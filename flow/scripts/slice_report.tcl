# Bit-slice report

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

# Read a DEF with the LEFs, or a database
if { [env_or CHECK_DEF ""] ne "" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
  set source $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set bits $::env(SLICE_BITS)
set outside 0
set lines [list "Bit slices of $source" [format "%-8s %-4s %10s %8s  %s" engine bit registers outside first]]

foreach engine {0 1} {
  # The registers that the patterns name, by bit
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set expected($bit) {}
  }
  foreach set_name {SLICE_STATE_METRIC SLICE_FORWARD_BUFFER SLICE_BRANCH_BUFFER} {
    set registers [registers_matching [string map [list %d $engine] $::env($set_name)]]
    if { [llength $registers] == 0 } {
      utl::error FLW 995 "No register matches $set_name for engine $engine."
    }
    foreach inst $registers {
      regexp {\[(\d+)\][^\[]*$} [plain_name [$inst getName]] -> bit
      lappend expected($bit) $inst
    }
  }

  # Each must belong to its column's region and lie inside its box
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set region [$block findRegion slice_engine${engine}_bit$bit]
    if { $region eq "NULL" } {
      utl::error FLW 996 "Region slice_engine${engine}_bit$bit is missing."
    }
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [box_microns $box]
    }
    set count 0
    set first ""
    foreach inst $expected($bit) {
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      set in_box 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x0 >= $bx0 - 1e-3 && $y0 >= $by0 - 1e-3 && $x1 <= $bx1 + 1e-3 && $y1 <= $by1 + 1e-3 } {
          set in_box 1
        }
      }
      set group [$inst getGroup]
      if { !$in_box || $group eq "NULL" || [$group getName] ne "slice_engine${engine}_bit$bit" } {
        incr count
        if { $first eq "" } {
          set first [format "%s at %.2f %.2f" [plain_name [$inst getName]] $x0 $y0]
        }
      }
    }
    incr outside $count
    lappend lines [format "%-8d %-4d %10d %8d  %s" $engine $bit [llength $expected($bit)] $count $first]
  }
}
lappend lines "registers outside their slice: $outside"

set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if { $outside > 0 } {
  utl::error FLW 997 "$outside scripted registers lie outside their slice."
}
