# Memory clock branches

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set block [ord::get_db_block]
set ::ram_capture_registers {}
set branch_master [[ord::get_db] findMaster $::env(RAM_BRANCH_BUFFER)]
if { $branch_master eq "NULL" } {
  utl::error FLW 1001 "Cell $::env(RAM_BRANCH_BUFFER) not found."
}

# Registers whose D pin a memory output reaches through buffers alone
proc capture_registers { macro } {
  set registers {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      set pin [[$load getMTerm] getName]
      if { $pin eq "D" && [$master findMTerm CLK] ne "NULL" } {
        lappend registers $inst
      } elseif { $pin eq "A" && [string match *_buf_* [$master getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $registers
}

# Give each memory a branch of its own: one buffer drives the memory's clock pins and its capture
# registers, and the tree is built below it. The memory then reads with its capture registers on
# the same branch, so their skew follows the tree's balance and not the chance of clustering.
foreach {role prefix master_pattern orient} $::macro_roles {
  set macro [find_role_macro $role]
  set clock_pins {}
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getName] in {A_CLK B_CLK} } {
      lappend clock_pins $iterm
    }
  }
  set source [[lindex $clock_pins 0] getNet]
  foreach iterm $clock_pins {
    if { [$iterm getNet] ne $source } {
      utl::error FLW 1002 "The clock pins of $role are on different nets."
    }
  }
  set registers [capture_registers $macro]
  if { [llength $registers] == 0 } {
    utl::error FLW 1003 "No capture register found for $role."
  }
  foreach register $registers {
    if { [[$register findITerm CLK] getNet] ne $source } {
      utl::error FLW 1004 "Capture register [plain_name [$register getName]] of $role is clocked apart from it."
    }
  }

  # A memory that reads ahead of its capture registers may take its lead at its own clock pins
  # (RAM_CLOCK_LEAD_AT = memory): its branch then drives the clock pins alone, the tree is built to
  # it as to any other branch, and cts_repair.tcl moves its input up the tree until the memory sees
  # the clock the lead ahead of its capture registers, which stay on the tree with every other
  # register.
  if { $role in [env_or RAM_CLOCK_LEAD_ROLES {}] && [env_or RAM_CLOCK_LEAD_AT capture] eq "memory" } {
    lassign [[lindex $clock_pins 0] getAvgXY] -> pin_x pin_y
    set buffer [odb::dbInst_create $block $branch_master clock_branch_buffer_$role]
    set net [odb::dbNet_create $block clock_branch_$role]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set ::ram_capture_registers $role [lmap register $registers { $register getName }]
    utl::info FLW 1006 [format "Clock branch of %-12s drives %d clock pins; its %d capture registers stay on the tree." \
      $role [llength $clock_pins] [llength $registers]]
    continue
  }

  # Put the buffer at the middle of the capture registers
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set buffer [odb::dbInst_create $block $branch_master clock_branch_buffer_$role]
  set net [odb::dbNet_create $block clock_branch_$role]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
  set center_x [expr { round($sum_x / [llength $registers]) }]
  set center_y [expr { round($sum_y / [llength $registers]) }]
  $buffer setLocation $center_x $center_y
  $buffer setPlacementStatus PLACED

  # A memory that must read ahead of its capture registers gets a second buffer for them, so that
  # the tree below it and the delay added after the tree leave the memory's clock pins alone.
  set capture_net $net
  if { $role in [env_or RAM_CLOCK_LEAD_ROLES {}] } {
    set capture_buffer [odb::dbInst_create $block $branch_master clock_capture_buffer_$role]
    set capture_net [odb::dbNet_create $block clock_capture_$role]
    $capture_net setSigType CLOCK
    [$capture_buffer findITerm A] connect $net
    [$capture_buffer findITerm X] connect $capture_net
    $capture_buffer setLocation $center_x $center_y
    $capture_buffer setPlacementStatus PLACED
  }
  foreach register $registers {
    set iterm [$register findITerm CLK]
    $iterm disconnect
    $iterm connect $capture_net
  }
  utl::info FLW 1005 [format "Clock branch of %-12s drives %d clock pins and %d capture registers." \
    $role [llength $clock_pins] [llength $registers]]
}

global_connect
detailed_placement
