# Memory clock taps

set block [ord::get_db_block]
set fanout_limit [env_or RAM_TAP_FANOUT 8]
set ::tap_master [[ord::get_db] findMaster [env_or RAM_TAP_BUFFER sg13g2_buf_4]]
if { $::tap_master eq "NULL" } {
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

# Instance at which a net's way up the tree ends: a clock gate or another driver, or the clock port
proc way_end { net } {
  set last [lindex [nets_above $net] end 0]
  if { $last eq "" } {
    set last $net
  }
  set driver [$last getFirstOutput]
  if { $driver eq "NULL" } {
    return port
  }
  return [[$driver getInst] getName]
}

# Feed a role's branch buffer from a net through its tap buffer, made on first use
proc move_tap { role net } {
  set block [ord::get_db_block]
  set tap [$block findInst clock_tap_buffer_$role]
  if { $tap eq "NULL" } {
    set tap [odb::dbInst_create $block $::tap_master clock_tap_buffer_$role]
    set tap_net [odb::dbNet_create $block clock_tap_$role]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    set input [[$block findInst clock_branch_buffer_$role] findITerm A]
    $input disconnect
    $input connect $tap_net
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $tap setPlacementStatus PLACED
  return $tap
}

# Arrival at a net's driver output
proc net_arrival { net } {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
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
    set tap [move_tap $role $net]
    estimate_parasitics -placement
    set lead [expr { [mean_arrival $registers] - [branch_arrival $role] }]
  }
  if { $lead < $lead_target } {
    utl::error FLW 1021 [format "%s: the clock port is reached with the capture registers only %.3f ns behind the memory." \
      $role $lead]
  }

  # Bring a lead over the role's most lead (RAM_CLOCK_LEAD_MAX) back down. The branch is moved onto
  # the capture registers' own way, below the point where it leaves the memory's, at the earliest
  # net that keeps the lead between the least and the most. The memory then shares more of its
  # clock path with its registers, which the reconvergence credit returns. A net is taken only with
  # the registers' polarity, a load to spare, and the same clock gate above it as the memory's own
  # branch, so that no memory leaves its gate.
  if { [dict exists [env_or RAM_CLOCK_LEAD_MAX {}] $role] && $lead > [dict get $::env(RAM_CLOCK_LEAD_MAX) $role] } {
    set lead_limit [dict get $::env(RAM_CLOCK_LEAD_MAX) $role]
    if { $lead_limit < $lead_target } {
      utl::error FLW 1025 [format "%s: most lead %.3f ns is below the least, %.3f ns." $role $lead_limit $lead_target]
    }
    set above {}
    foreach entry [nets_above $first_net] {
      lappend above [[lindex $entry 0] getName]
    }
    lappend above [$first_net getName]
    set gate [way_end $first_net]
    set candidates {}
    foreach name $registers {
      set clock_net [[[$block findInst $name] findITerm CLK] getNet]
      foreach entry [concat [list [list $clock_net 0]] [nets_above $clock_net]] {
        lassign $entry net inversions
        if { [$net getName] in $above || [dict exists $candidates [$net getName]] } {
          continue
        }
        if { $inversions % 2 != 0 || [load_count $net] >= $fanout_limit || [way_end $net] ne $gate } {
          continue
        }
        dict set candidates [$net getName] [list $net [net_arrival $net]]
      }
    }
    set source [expr { $tap eq "NULL" ? $first_net : [[$tap findITerm A] getNet] }]
    set above_limit [list $source $lead]
    set moved NULL
    foreach candidate [lsort -real -index 1 [dict values $candidates]] {
      set net [lindex $candidate 0]
      set tap [move_tap $role $net]
      estimate_parasitics -placement
      set lead [expr { [mean_arrival $registers] - [branch_arrival $role] }]
      if { $lead >= $lead_target && $lead <= $lead_limit } {
        set moved $net
        break
      }
      if { $lead > $lead_limit && $lead < [lindex $above_limit 1] } {
        set above_limit [list $net $lead]
      }
    }

    # Where the tree's levels step over the window, go back to the net of the least lead above it
    # and delay the branch behind its tap by single buffers, as the ctl_clk chain is delayed. The
    # stages sit at the branch buffer, since a single buffer at the tap would drive the long wire.
    set stages 0
    if { $moved eq "NULL" } {
      set moved [lindex $above_limit 0]
      set tap [move_tap $role $moved]
      set stage_master [env_or RAM_TAP_DELAY_BUFFER sg13g2_buf_1]
      estimate_parasitics -placement
      set lead [expr { [mean_arrival $registers] - [branch_arrival $role] }]
      while { $lead > $lead_limit && $stages < $::env(CLOCK_DELAY_STAGES_MAX) } {
        set location [[$block findInst clock_branch_buffer_$role] getLocation]
        insert_buffer -buffer_cell $stage_master -net [get_nets clock_tap_$role] \
          -location [list [to_microns [lindex $location 0]] [to_microns [lindex $location 1]]] \
          -buffer_name clock_tap_delay_${role}_$stages -net_name clock_tap_delay_${role}_$stages
        incr stages
        estimate_parasitics -placement
        set lead [expr { [mean_arrival $registers] - [branch_arrival $role] }]
      }
      if { $lead > $lead_limit || $lead < $lead_target } {
        utl::error FLW 1026 [format "%s: no tap within %.3f to %.3f ns; %d delay stages at %s give %.3f ns." \
          $role $lead_target $lead_limit $stages [$moved getName] $lead]
      }
    }
    utl::info FLW 1027 [format "%s: branch fed from %s through its tap and %d delay stages, capture registers %.3f ns behind the memory (at most %.3f)." \
      $role [$moved getName] $stages $lead $lead_limit]
    continue
  }

  set tapped [expr { $tap eq "NULL" ? [$input getNet] : [[$tap findITerm A] getNet] }]
  utl::info FLW 1022 [format "%s: branch tapped %d nets up the tree at %s, capture registers %.3f ns behind the memory." \
    $role $steps [$tapped getName] $lead]
}
