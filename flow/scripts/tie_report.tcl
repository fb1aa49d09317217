# Tie cell report

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

read_db $::env(TIE_REPORT_ODB)
set block [ord::get_db_block]
set fanout_max [env_or TIE_REPORT_FANOUT_MAX 8]
set span_max [env_or TIE_REPORT_SPAN_MAX ""]
set report [open $::env(TIE_REPORT_FILE) w]
set failures 0

proc say { line } {
  global report
  puts $line
  puts $report $line
}

say "tie cells: $::env(TIE_REPORT_ODB)"
say [format "%-14s %6s %6s %8s %10s %10s %10s  %s" master ties loads "max fo" "loads box" "net box" "wire max" "loads per tie (count)"]
set total_ties 0
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set ties 0
  set load_total 0
  set most 0
  set widest 0.0
  set widest_net ""
  set widest_loads 0.0
  set widest_loads_net ""
  set longest 0.0
  array unset histogram
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]] } {
      continue
    }
    incr ties
    set net [[$inst getFirstOutput] getNet]
    set xs {}
    set ys {}
    set load_xs {}
    set load_ys {}
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs [to_microns $x]
      lappend ys [to_microns $y]
      if { ![$iterm isOutputSignal] } {
        incr loads
        lappend load_xs [to_microns $x]
        lappend load_ys [to_microns $y]
      }
    }
    set load_span [expr { [tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs] + [tcl::mathfunc::max {*}$load_ys] - [tcl::mathfunc::min {*}$load_ys] }]
    if { $load_span > $widest_loads } {
      set widest_loads $load_span
      set widest_loads_net [$net getName]
    }
    incr load_total $loads
    incr histogram($loads)
    set most [expr { max($most, $loads) }]
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span > $widest } {
      set widest $span
      set widest_net [$net getName]
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set longest [expr { max($longest, [to_microns [$wire getLength]]) }]
    }
    if { $loads > $fanout_max } {
      say "  FAIL: [$net getName] drives $loads loads, over $fanout_max"
      incr failures
    }
  }
  set spread [lmap count [lsort -integer [array names histogram]] { format "%d:%d" $count $histogram($count) }]
  say [format "%-14s %6d %6d %8d %10.1f %10.1f %10.1f  %s" $master_name $ties $load_total $most $widest_loads $widest \
    $longest [join $spread " "]]
  say "  widest loads $widest_loads_net, widest net with its tie $widest_net"
  if { $span_max ne "" && $widest_loads > $span_max } {
    say "  FAIL: the loads of $widest_loads_net span [format %.1f $widest_loads] um, over $span_max"
    incr failures
  }
  incr total_ties $ties
}
say "tie cells: $total_ties outside the spare clusters (loads box: half-perimeter of the loads' pins; net box: the same with the tie; wire: routed length; all in um)"
close $report
if { $failures > 0 } {
  puts "tie cells: FAIL, $failures problems"
  exit 1
}
puts "tie cells: PASS"
