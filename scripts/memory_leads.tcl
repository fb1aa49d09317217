# Memory clock leads

foreach name {MEMORY_LEADS_CORNER MEMORY_LEADS_LIBS MEMORY_LEADS_NETLIST MEMORY_LEADS_SPEF MEMORY_LEADS_SDC \
  MEMORY_LEADS_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "memory leads: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(MEMORY_LEADS_CORNER)
set report_file $::env(MEMORY_LEADS_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc note { line } {
  global report
  puts $line
  puts $report $line
}

proc fail { reason } {
  global report
  note "memory leads: FAIL, $reason"
  close $report
  exit 1
}

# Run a command and fail on an error or on any warning that it prints
proc read_clean { label command } {
  if { [catch { with_output_to_variable messages $command } result] } {
    fail "$label: $result"
  }
  foreach line [split $messages \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      fail "$label: $line"
    }
  }
}

# Memories by role, as the floorplan names them
set roles {
  natural0     u_symbol_ram_natural0.u_macro
  interleaved0 u_symbol_ram_interleaved0.u_macro
  natural1     u_symbol_ram_natural1.u_macro
  interleaved1 u_symbol_ram_interleaved1.u_macro
  extrinsic0   u_extrinsic_ram0.u_macro
  extrinsic1   u_extrinsic_ram1.u_macro
  nii0         u_engine0.u_nii_ram.u_macro
  nii1         u_engine1.u_nii_ram.u_macro
}

# Read the windows: role, least lead and most lead in ns. They are judged at the slow corner, where
# every role needs one.
set judged_corner slow
set windows {}
if { [info exists ::env(MEMORY_LEAD_WINDOWS)] } {
  set words $::env(MEMORY_LEAD_WINDOWS)
  if { [llength $words] % 3 != 0 } {
    fail "MEMORY_LEAD_WINDOWS '$words' is not a list of role, least and most lead"
  }
  foreach {role least most} $words {
    if { ![dict exists $roles $role] } {
      fail "MEMORY_LEAD_WINDOWS names '$role', which is no memory role"
    }
    if { ![string is double -strict $least] || ![string is double -strict $most] || $least > $most } {
      fail "the window of $role, '$least $most', is not a least and a most lead in ns"
    }
    dict set windows $role [list $least $most]
  }
}
if { $corner eq $judged_corner } {
  foreach role [dict keys $roles] {
    if { ![dict exists $windows $role] } {
      fail "no window for $role in MEMORY_LEAD_WINDOWS"
    }
  }
}

# Read the corner, the netlist, the functional constraints and the parasitics
foreach path [concat $::env(MEMORY_LEADS_LIBS) $::env(MEMORY_LEADS_NETLIST) $::env(MEMORY_LEADS_SPEF) \
  $::env(MEMORY_LEADS_SDC)] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}
note "memory leads: $corner corner, $::env(MEMORY_LEADS_NETLIST)"
note "memory leads: parasitics $::env(MEMORY_LEADS_SPEF)"
note "memory leads: constraints $::env(MEMORY_LEADS_SDC)"
foreach lib $::env(MEMORY_LEADS_LIBS) {
  if { [catch { read_liberty $lib } message] } {
    fail "Liberty $lib: $message"
  }
}
if { [catch { read_verilog $::env(MEMORY_LEADS_NETLIST) } message] } {
  fail "netlist: $message"
}
read_clean "link" { link_design madrone_tcd }
set ::clock_tree_built 1
if { [catch { read_sdc $::env(MEMORY_LEADS_SDC) } message] } {
  fail "constraints: $message"
}
read_clean "parasitics" [list read_spef $::env(MEMORY_LEADS_SPEF)]

# Check that every net with a load has parasitics. Unused memory outputs have no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    fail "parasitics: cannot read the annotation line '$name'"
  }
  # Spare cells leave their outputs on no net, which the timer names NULL
  if { $net ne "" && $net ne "NULL" \
    && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr missing
  }
}
if { $missing > 0 } {
  fail "$missing loaded nets have no parasitics"
}

# Collect the registers that are no memory
foreach cell [all_registers -cells] {
  if { ![get_property $cell is_memory] } {
    set is_register([get_full_name $cell]) 1
  }
}

# Registers whose D pin a memory output reaches through buffers alone, as the clock tree stage
# finds them. Repair and hold buffers on the way are followed.
proc capture_pins { cell } {
  global is_register
  set pins {}
  set nets {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if { $net ne "" } {
      lappend nets $net
    }
  }
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [get_full_name $net]] } {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if { [info exists is_register([get_full_name $load_cell])] } {
        if { [get_property $load lib_pin_name] eq "D" } {
          lappend pins $load
        }
      } elseif { [get_property [get_lib_cells -of_objects $load_cell] is_buffer] } {
        foreach output [get_pins -of_objects $load_cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if { $next ne "" } {
            lappend nets $next
          }
        }
      }
    }
  }
  return $pins
}

# Hold buffers on the way into a memory's input pins, back through buffers and inverters. Hold
# repair names its buffers hold<n>, and the ECO's own pass names them eco_hold*.
proc hold_buffers_on { cell } {
  set found {}
  set drivers {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if { $net ne "" } {
      lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  set seen {}
  while { [llength $drivers] > 0 } {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set driver_cell [get_cells -of_objects $driver]
    set name [get_full_name $driver_cell]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    set lib_cell [get_lib_cells -of_objects $driver_cell]
    if { ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter] } {
      continue
    }
    if { [regexp {^hold\d+$} $name] || [regexp {^eco_hold} $name] } {
      lappend found $name
    }
    foreach input [get_pins -of_objects $driver_cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if { $net ne "" } {
        lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
  }
  return $found
}

# Worst path of a kind: slack in ns, startpoint and endpoint
proc worst_path { label args } {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if { $worst eq "" } {
    fail "no $label path"
  }
  return $worst
}

# Measure every memory
set rows {}
set details {}
set all_hold_buffers {}
foreach {role name} $roles {
  set cell [get_cells -quiet $name]
  if { $cell eq "" || ![get_property $cell is_memory] } {
    fail "no memory $name for $role"
  }

  # Clock arrivals: the memory's latest clock pin and the mean over its capture registers
  set memory_arrival ""
  foreach pin_name {A_CLK B_CLK} {
    set pin [get_pins -quiet $name/$pin_name]
    if { $pin eq "" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || [string match *INF* $arrival] } {
      fail "no clock arrival at $name/$pin_name"
    }
    if { $memory_arrival eq "" || $arrival > $memory_arrival } {
      set memory_arrival $arrival
    }
  }
  if { $memory_arrival eq "" } {
    fail "$name has no clock pin"
  }
  set capture [capture_pins $cell]
  if { [llength $capture] == 0 } {
    fail "no capture register found for $role"
  }
  set total 0.0
  foreach pin $capture {
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    if { ![string is double -strict $arrival] || [string match *INF* $arrival] } {
      fail "no clock arrival at [get_full_name $clock_pin]"
    }
    set total [expr { $total + $arrival }]
  }
  set capture_arrival [expr { $total / [llength $capture] }]
  set lead [expr { $capture_arrival - $memory_arrival }]

  # Worst paths: reads from the memory, writes into it, hold into its pins and at its capture
  # registers
  set read [worst_path "$role read" -from $cell -path_delay max]
  set write [worst_path "$role write" -to $cell -path_delay max]
  set pin_hold [worst_path "$role pin hold" -to $cell -path_delay min]
  set capture_hold [worst_path "$role capture hold" -from $cell -to $capture -path_delay min]
  set hold_buffers [hold_buffers_on $cell]
  lappend all_hold_buffers {*}$hold_buffers

  # Judge the lead at the judged corner
  set window -
  set verdict -
  if { [dict exists $windows $role] } {
    lassign [dict get $windows $role] least most
    set window [format "%.2f-%.2f" $least $most]
    if { $corner eq $judged_corner } {
      set verdict [expr { $lead >= $least && $lead <= $most ? "inside" : "OUTSIDE" }]
    }
  }
  lappend rows [list $role [llength $capture] $memory_arrival $capture_arrival $lead [lindex $read 0] \
    [lindex $write 0] [lindex $pin_hold 0] [lindex $capture_hold 0] [llength $hold_buffers] $window $verdict]
  foreach {kind path} [list read $read write $write "pin hold" $pin_hold "capture hold" $capture_hold] {
    lappend details [format "%-12s %-12s %8.3f  %s -> %s" $role $kind {*}$path]
  }
}

# Tabulate
note ""
note [format "%-12s %9s %8s %10s %7s %8s %8s %9s %9s %7s %11s %s" role registers clock_ns capture_ns lead_ns \
  read_ns write_ns pin_hold capt_hold buffers window verdict]
foreach row $rows {
  note [format "%-12s %9d %8.3f %10.3f %7.3f %8.3f %8.3f %9.3f %9.3f %7d %11s %s" {*}$row]
}
note [format "hold buffers on memory pins: %d distinct" [llength [lsort -unique $all_hold_buffers]]]
note ""
note "worst path of each kind, slack in ns"
foreach line $details {
  note $line
}
note ""

# Verdict
if { $corner ne $judged_corner } {
  note "memory leads: PASS, $corner corner measured, leads are judged at the $judged_corner corner"
  close $report
  exit 0
}
set outside {}
foreach row $rows {
  if { [lindex $row end] ne "inside" } {
    lappend outside [format "%s %.3f ns outside %s" [lindex $row 0] [lindex $row 4] [lindex $row 10]]
  }
}
if { [llength $outside] > 0 } {
  fail "[join $outside {, }]"
}
note "memory leads: PASS, $corner corner, every lead within its window"
close $report
exit 0
