# scan_en paths in a sign-off run's layout

# Read the database, parasitics and cell libraries of one mode and corner of a sign-off run, then
# the given mode file, and count the setup and hold ends that start at scan_en, with the worst of
# each. SCAN_PATHS_EXPECT=none fails if any path is found, and SCAN_PATHS_EXPECT=met fails unless
# both checks have paths and every one meets.
if { $::env(SCAN_PATHS_EXPECT) ni {none met} } {
  puts "scan_en paths: FAIL, SCAN_PATHS_EXPECT is '$::env(SCAN_PATHS_EXPECT)', not none or met"
  exit 1
}
set out $::env(SCAN_PATHS_SIGNOFF)
set corner $::env(SCAN_PATHS_CORNER)
set timing_dir $out/timing/$::env(SCAN_PATHS_MODE)/$corner
foreach file [list $out/layout/final.odb $out/parasitics/$corner.spef $timing_dir/sta.tcl] {
  if { ![file exists $file] } {
    puts "scan_en paths: FAIL, $file is missing"
    exit 1
  }
}

# The cell libraries that sign-off read at this corner
set libs {}
set stream [open $timing_dir/sta.tcl r]
foreach line [split [read $stream] \n] {
  if { [regexp {^set ::so::libs \[list (.*)\]$} $line -> quoted] } {
    set libs [string map {\" {}} $quoted]
  }
}
close $stream
if { [llength $libs] == 0 } {
  puts "scan_en paths: FAIL, no cell libraries in $timing_dir/sta.tcl"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SCAN_PATHS_SDC)

set status 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
               -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts "scan_en paths: $::env(SCAN_PATHS_MODE) $corner $check: no path"
    if { $::env(SCAN_PATHS_EXPECT) eq "met" } {
      set status 1
    }
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  puts [format "scan_en paths: %s %s %s: %d ends, worst %.4f ns to %s" $::env(SCAN_PATHS_MODE) $corner $check \
          [llength $paths] $slack [get_full_name [get_property $worst endpoint]]]
  if { $::env(SCAN_PATHS_EXPECT) eq "none" || $slack < 0 } {
    set status 1
  }
}
if { $status } {
  puts "scan_en paths: FAIL, expected $::env(SCAN_PATHS_EXPECT)"
} else {
  puts "scan_en paths: PASS, $::env(SCAN_PATHS_EXPECT)"
}
exit $status
