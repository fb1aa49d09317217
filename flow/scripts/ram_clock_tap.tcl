# Memory clock taps

set block [ord::get_db_block]
set fanout_limit [env_or RAM_TAP_FANOUT 8]
set tap_master [[ord::get_db] findMaster [env_or RAM_TAP_BUFFER sg13g2_buf_4]]
if { $tap_master eq "NULL" } {
  utl::error FLW 1023 "Tap buffer [env_or RAM_TAP_BUFFER sg13g2_buf_4] not found."
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

proc mean_arrival { names } {
  set total 0.0
  set count 0
  foreach name $names {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 1024 "No clock arrival at the capture registers."
  }
  return [expr { $total / $count }]
}

proc branch_arrival { role } {
  set arrival 0.0
  set net [[[[ord::get_db_block] findInst clock_branch_buffer_$role] findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [expr { max($arrival, [get_property $pin arrival_max_rise]) }]
  }
  return $arrival
}

# Nets on the way from a net up to the clock port, nearest first, each with the number of
# inversions between it and the first net. Buffers and inverters alone lead up; a clock gate or
# any other driver ends the way, so that a memory is never tapped behind a gate.
proc nets_above { net } {
  set found {}
  set inversions 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind] } {
      break
    }
    if { $kind eq "inv" } {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      break
    }
    lappend found [list $net $inversions]
  }
  return $found
}

# Move each memory's branch up its own way through the tree, one net at a time, until the capture
# registers see the clock the role's lead (RAM_CLOCK_LEAD) after the memory. A net is taken only
# with the same polarity as the branch's own and with a load to spare under the fanout limit.
foreach role [env_or RAM_CLOCK_LEAD_ROLES {}] {
  if { ![dict exists $::ram_capture_registers $role] } {
    utl::error FLW 1020 "No capture registers recorded for $role."
  }
  set lead_target [dict get $::env(RAM_CLOCK_LEAD) $role]
  set registers [dict get $::ram_capture_registers $role]
  set input [[$block findInst clock_branch_buffer_$role] findITerm A]
  set first_net [$input getNet]
  estimate_parasitics -placement
  set lead [expr { [mean_arrival $registers] - [branch_arrival $role] }]
  set steps 0
  set tap NULL
  foreach entry [nets_above $first_net] {
    if { $lead >= $lead_target } {
      break
    }
    lassign $entry net inversions
    incr steps
    if { $inversions % 2 != 0 || [load_count $net] >= $fanout_limit } {
      continue
    }
    # A tap buffer at the net's driver carries the clock on to the branch, so that the tree's own
    # net takes one small input and no long wire
    set driver [[$net getFirstOutput] getInst]
    if { $tap eq "NULL" } {
      set tap [odb::dbInst_create $block $tap_master clock_tap_buffer_$role]
      set tap_net [odb::dbNet_create $block clock_tap_$role]
      $tap_net setSigType CLOCK
      [$tap findITerm X] connect $tap_net
      $input disconnect
      $input connect $tap_net
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation {*}[$driver getLocation]
    $tap setPlacementStatus PLACED
    estimate_parasitics -placement
    set lead [expr { [mean_arrival $registers] - [branch_arrival $role] }]
  }
  if { $lead < $lead_target } {
    utl::error FLW 1021 [format "%s: the clock port is reached with the capture registers only %.3f ns behind the memory." \
      $role $lead]
  }
  set tapped [expr { $tap eq "NULL" ? [$input getNet] : [[$tap findITerm A] getNet] }]
  utl::info FLW 1022 [format "%s: branch tapped %d nets up the tree at %s, capture registers %.3f ns behind the memory." \
    $role $steps [$tapped getName] $lead]
}
