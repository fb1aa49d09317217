# Parasitics of the routed block

source $::env(FLOW_SCRIPT_DIR)/parasitics.tcl

read_db $::env(VIEW_ODB)
write_corner_parasitics $::env(VIEW_DIR)/$::env(DESIGN_NAME)
file rename -force $::env(VIEW_DIR)/$::env(DESIGN_NAME)_nominal.spef $::env(VIEW_DIR)/work/nominal.spef
