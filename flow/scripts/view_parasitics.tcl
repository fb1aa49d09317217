# Parasitics of the routed block

source $::env(FLOW_SCRIPT_DIR)/parasitics.tcl

# Read the routed block from its DEF, with the kit's technology and the cells' and memories' abstracts
# The parasitics are extracted in OpenROAD, as sign-off extracts them. The router's own extraction
# read about 5 % more capacitance on the median net and 40 ps less core_clk setup at slow.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Give every via the kit's resistance before extraction
set tech [ord::get_db_tech]
foreach {name ohms} $::env(VIEW_CUT_RESISTANCE) {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" || [$layer getType] ne "CUT" } {
    utl::error FLW 1054 "VIEW_CUT_RESISTANCE names $name, which is no cut layer of the technology."
  }
  utl::info FLW 1055 [format "Cut layer %s: %.2f ohm in the technology, %.2f ohm for the parasitics." \
    $name [$layer getResistance] $ohms]
  $layer setResistance $ohms
}

# Check that no via is left without the kit's figure
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "CUT" && ![dict exists $::env(VIEW_CUT_RESISTANCE) [$layer getName]] } {
    utl::error FLW 1056 "VIEW_CUT_RESISTANCE gives no resistance for the cut layer [$layer getName]."
  }
}

write_corner_parasitics $::env(VIEW_DIR)/$::env(DESIGN_NAME)
file rename -force $::env(VIEW_DIR)/$::env(DESIGN_NAME)_nominal.spef $::env(VIEW_DIR)/work/nominal.spef
