# Timing view of one corner

# Load this corner alone: with several corners in one session, every view would take the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Note every derate that the constraints set while they are read. The model writer puts the
# derates into the input checks but not into the clock-to-output and clock tree arcs, so
# view_derates.py scales those arcs by the same factors.
set ::view_derates {}
rename set_timing_derate view_set_timing_derate
proc set_timing_derate {args} {
  lappend ::view_derates $args
  uplevel 1 [list view_set_timing_derate {*}$args]
}

# Time the built tree from constraints without driving cells, which write_timing_model would count
# into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_timing_derate {}
rename view_set_timing_derate set_timing_derate
read_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
set_propagated_clock [all_clocks]

# Take one factor for each side. A derate on some objects, edges or paths only, or on the
# checks, cannot be carried by scaling whole arcs.
set factor [dict create early 1.0 late 1.0]
set given {}
foreach command $::view_derates {
  set shown [string range "set_timing_derate $command" 0 99]
  set side ""
  set kinds {}
  set values {}
  foreach word $command {
    switch -- $word {
      -early - -late {
        set side [string range $word 1 end]
      }
      -cell_delay - -net_delay {
        lappend kinds $word
      }
      default {
        if { [string match -* $word] || ![string is double -strict $word] } {
          utl::error FLW 1250 "Cannot carry '$shown' into the timing view."
        }
        lappend values $word
      }
    }
  }
  if { $side eq "" || [llength $values] != 1 } {
    utl::error FLW 1251 "Cannot carry '$shown' into the timing view."
  }
  if { [llength $kinds] == 0 } {
    set kinds {-cell_delay -net_delay}
  }
  foreach kind $kinds {
    dict set given $side $kind [lindex $values 0]
  }
}
dict for {side kinds} $given {
  if { [dict size $kinds] != 2 || [dict get $kinds -cell_delay] != [dict get $kinds -net_delay] } {
    utl::error FLW 1252 "The $side derates ($kinds) do not give cells and nets one factor, which scaling the arcs needs."
  }
  dict set factor $side [dict get $kinds -cell_delay]
}
utl::info FLW 1253 "Derates from the constraints: early [dict get $factor early], late [dict get $factor late]."

# The model holds the tree's latency; the source latency is the chip's
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
set model $::env(VIEW_DIR)/work/$::env(DESIGN_NAME)_${corner}_model.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $model

# Time each output without external load and record its latest and earliest clock-to-output
# with the derates, and the registers that launch it
set_load 0 [all_outputs]
set figures $::env(VIEW_DIR)/work/$::env(DESIGN_NAME)_${corner}_outputs.tsv
set stream [open $figures w]
puts $stream [join [list derate early [dict get $factor early]] \t]
puts $stream [join [list derate late [dict get $factor late]] \t]
set measured 0
set shared 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set registers {}
  foreach transition {rise fall} {
    foreach {side delay pick} {late max max early min min} {
      set paths [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint]
      set found {}
      foreach path $paths {
        set clock [get_property $path startpoint_clock]
        if { $clock eq "" } continue
        set points [get_property $path points]
        set first [get_property [lindex $points 0] arrival]
        set last [get_property [lindex $points end] arrival]
        set period [get_property $clock period]
        set delay_ns [expr {$last - floor($first / $period) * $period}]
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        dict set registers [get_full_name [get_property $path startpoint]] 1
        if { ![dict exists $found $source] } {
          dict set found $source $delay_ns
        } else {
          dict set found $source [tcl::mathfunc::$pick [dict get $found $source] $delay_ns]
        }
      }
      dict for {source delay_ns} $found {
        puts $stream [join [list output $name $source $transition $side [format %.6f $delay_ns]] \t]
      }
    }
  }
  if { [dict size $registers] > 0 } {
    puts $stream [join [list registers $name [dict size $registers]] \t]
    incr measured
  }
  if { [dict size $registers] > 1 } {
    incr shared
  }
}
close $stream
utl::info FLW 1254 "Clock-to-output of $measured outputs in $figures, $shared of them launched by several registers."
