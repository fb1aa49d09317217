# Scan flip-flop swap

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_CELL)]
set scan_master_qn [$db findMaster $::env(SCAN_CELL_WITH_QN)]
set scan_enable [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $scan_master eq "NULL" || $scan_master_qn eq "NULL" || $scan_enable eq "NULL" } {
  utl::error FLW 930 "Scan cell or scan enable port not found."
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net eq "NULL" } {
  set scan_enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $scan_enable connect $scan_enable_net
}

# Collect the flip-flops first; the timer's view changes with each swap.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if { $inst eq "NULL" || [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  lappend flops $inst
}

# Replace each plain flip-flop by a new instance of the scan cell under the same name. The
# master can't simply be swapped, because the scan cell has two pins more.
set swapped 0
set kept 0
foreach inst $flops {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] ne "NULL" } {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  foreach pin {D CLK RESET_B} {
    if { ![dict exists $connections $pin] } {
      utl::error FLW 931 "Flip-flop [$inst getName] has no net on $pin."
    }
  }
  set new_master $scan_master
  if { [dict exists $connections Q_N] } {
    set new_master $scan_master_qn
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 932 "Scan cell [$new_master getName] has no pin $pin for $name."
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  incr swapped
}
utl::info FLW 933 "Swapped $swapped flip-flops to scan cells; $kept were scan cells already."
