# One setup path and one hold path, stage by stage, in a port-paths session
#
# Sources a port-paths session script (TRACE_SESSION, with its PORT_PATHS_* settings) and then
# reports two named paths with every stage's load, slew and delay and the clock's expansion, so that
# the lines can be set beside the same paths in the sign-off timing report. TRACE_SETUP and
# TRACE_HOLD each hold a startpoint and an endpoint; a port is named as a port, a cell by its name.

foreach name {TRACE_SESSION TRACE_SETUP TRACE_HOLD} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "port paths trace: FAIL, $name is not set"
    exit 1
  }
}

# The session prints every port's paths; keep only its own header and summary lines
with_output_to_variable session { source $::env(TRACE_SESSION) }
foreach line [split $session \n] {
  if { [regexp {^(port paths: (release|SUMMARY|mean)|Error|Warning)} $line] } {
    puts $line
  }
}

proc trace_point { name } {
  set port [get_ports -quiet $name]
  if { $port ne "" } {
    return $port
  }
  set cell [get_cells -quiet $name]
  if { $cell ne "" } {
    return $cell
  }
  puts "port paths trace: FAIL, no port or cell $name"
  exit 1
}

foreach {side variable} {max TRACE_SETUP min TRACE_HOLD} {
  lassign $::env($variable) from to
  puts "port paths trace: BEGIN $side $from -> $to"
  set paths [find_timing_paths -path_delay $side -from [trace_point $from] -to [trace_point $to]]
  if { [llength $paths] == 0 } {
    puts "port paths trace: FAIL, no $side path from $from to $to"
    exit 1
  }
  report_checks -path_delay $side -from [trace_point $from] -to [trace_point $to] \
    -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 4
  puts "port paths trace: END $side $from -> $to"
}
