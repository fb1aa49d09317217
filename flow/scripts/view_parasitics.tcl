# Parasitics of the routed block

source $::env(FLOW_SCRIPT_DIR)/parasitics.tcl

read_db $::env(VIEW_ODB)

# Give every via the kit's resistance before extraction. The platform's RC settings, which the
# database keeps from the flow, put Via1 to TopVia2 at a tenth of the technology LEF's figures,
# and with them the clock trees read about 5 % early.
set tech [ord::get_db_tech]
foreach {name ohms} $::env(VIEW_CUT_RESISTANCE) {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" || [$layer getType] ne "CUT" } {
    utl::error FLW 1054 "VIEW_CUT_RESISTANCE names $name, which is no cut layer of the technology."
  }
  utl::info FLW 1055 [format "Cut layer %s: %.2f ohm in the database, %.2f ohm for the parasitics." \
    $name [$layer getResistance] $ohms]
  $layer setResistance $ohms
}

# Check that no via is left at the platform's figure
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "CUT" && ![dict exists $::env(VIEW_CUT_RESISTANCE) [$layer getName]] } {
    utl::error FLW 1056 "VIEW_CUT_RESISTANCE gives no resistance for the cut layer [$layer getName]."
  }
}

write_corner_parasitics $::env(VIEW_DIR)/$::env(DESIGN_NAME)
file rename -force $::env(VIEW_DIR)/$::env(DESIGN_NAME)_nominal.spef $::env(VIEW_DIR)/work/nominal.spef
