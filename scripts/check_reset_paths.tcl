# Reset paths through clear pins

# Timing analysis checks recovery and removal at a register's asynchronous
# clear but does not trace the clear through to Q. A register that drives a
# port or the other clock domain must therefore take its reset through D.
# This check turns the clear-to-Q arcs on. In func it fails on any path that
# runs from a register through a clear pin to a functional output port or to
# a register of the other clock. The scan outputs carry no function in func,
# so they are judged in shift, where the tester strobes them. There the reset
# pins drive every clear directly, so neither a register nor a reset pin may
# reach a scan output through a clear pin: a chain must end on a register
# that no reset clears, or a reset would change its output between strobes.

foreach name {RESET_CHECK_NETLIST RESET_CHECK_SDC RESET_CHECK_LIBS RESET_CHECK_REPORT RESET_CHECK_MODE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "reset paths: FAIL, $name is not set"
    exit 1
  }
}
set report_file $::env(RESET_CHECK_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc note {line} {
  global report
  puts $line
  puts $report $line
}

proc fail {reason} {
  global report
  note "reset paths: FAIL, $reason"
  close $report
  exit 1
}

# Read the corner, the netlist and the functional mode
set sta_preset_clear_arcs_enabled 1
foreach lib $::env(RESET_CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_CHECK_NETLIST)
link_design madrone_tcd

# Time a routed netlist with its tree and parasitics, a placed one with ideal clocks
if { [info exists ::env(RESET_CHECK_SPEF)] && $::env(RESET_CHECK_SPEF) ne "" } {
  set ::clock_tree_built 1
  read_sdc $::env(RESET_CHECK_SDC)
  read_spef $::env(RESET_CHECK_SPEF)
  set parasitics "extracted parasitics, propagated clocks"
} else {
  read_sdc $::env(RESET_CHECK_SDC)
  set parasitics "no parasitics, ideal clocks"
}
set mode $::env(RESET_CHECK_MODE)
if { $mode ni {func shift} } {
  fail "mode '$mode' is neither func nor shift"
}
note "reset paths: $::env(RESET_CHECK_NETLIST), $mode mode ($::env(RESET_CHECK_SDC)), $parasitics"

# Collect the clear pins
set clear_pins [all_registers -async_pins]
set clear_count [llength $clear_pins]
if { $clear_count == 0 } {
  fail "no register has an asynchronous clear pin"
}
note "reset paths: $clear_count clear pins"

# Show that the clear arcs are traced at all: the clears of internal
# registers must reach some register through logic.
set internal [find_timing_paths -through $clear_pins -path_delay max -group_path_count 1]
if { [llength $internal] == 0 } {
  fail "no path passes a clear pin, so the clear arcs are not traced"
}

# Name the endpoints that a reset must reach only through D
set functional_outputs {}
set scan_outputs {}
foreach port [all_outputs] {
  if { [string match scan_out* [get_full_name $port]] } {
    lappend scan_outputs $port
  } else {
    lappend functional_outputs $port
  }
}
if { [llength $scan_outputs] == 0 } {
  fail "no scan_out port"
}
set core_start [all_registers -clock core_clk -clock_pins]
set ctl_start [all_registers -clock ctl_clk -clock_pins]
set core_data [all_registers -clock core_clk -data_pins]
set ctl_data [all_registers -clock ctl_clk -data_pins]
if { $mode eq "func" } {
  set groups [list \
    "core_clk to the ports" $core_start $functional_outputs \
    "ctl_clk to the ports" $ctl_start $functional_outputs \
    "core_clk to ctl_clk registers" $core_start $ctl_data \
    "ctl_clk to core_clk registers" $ctl_start $core_data]
  foreach port $scan_outputs {
    note "reset paths: [get_full_name $port] left out in func, where it carries a chain's last register and no function; judged in shift"
  }
} else {
  set reset_ports [get_ports {core_rst_n ctl_rst_n}]
  set groups [list \
    "core_clk to the scan outputs" $core_start $scan_outputs \
    "ctl_clk to the scan outputs" $ctl_start $scan_outputs \
    "reset pins to the scan outputs" $reset_ports $scan_outputs]
  note "reset paths: [llength $functional_outputs] functional outputs left out in shift, where they carry no function"

  # Show that the clears are traced from the reset pins, which drive them directly in shift
  if { [llength [find_timing_paths -from $reset_ports -through $clear_pins -path_delay max -group_path_count 1]] == 0 } {
    fail "no path runs from a reset pin through a clear pin, so the bypass is not traced"
  }
}
foreach pin $clear_pins {
  set is_clear([get_full_name $pin]) 1
}

# Find each endpoint that a clear reaches, with its worst path
set total 0
foreach {label starts endpoints} $groups {
  if { [llength $starts] == 0 || [llength $endpoints] == 0 } {
    fail "no start or end points for $label"
  }
  foreach delay {max min} {
    set paths [find_timing_paths -from $starts -through $clear_pins -to $endpoints \
      -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    note "reset paths: $label, $delay delay: [llength $paths] endpoints reached through a clear pin"
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set through ""
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if { [info exists is_clear($name)] } {
          set through $name
        }
      }
      note [format "  %-3s slack %8.3f  %s -> %s -> %s" $delay $slack $start $through $end]
    }
    incr total [llength $paths]
  }
}

# Judge
if { $total > 0 } {
  fail "$total paths reach a port or the other domain through a clear pin"
}
note "reset paths: PASS, no reset reaches a judged port or the other domain through a clear pin in $mode"
close $report
exit 0
