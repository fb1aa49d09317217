# Madrone-TCD scan shift mode

set core_period 40.0
set ctl_period 40.0

# Hold scan_mode high: the reset pins bypass the synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Hold scan_en high: every flop loads from its scan input
set_case_analysis 1 [get_ports scan_en]

# Read the shared part from beside this file, or from beside the original
# when a flow reads a copy of this file (ORFS's 1_2_yosys.sdc)
set shared_sdc [file join [file dirname [info script]] madrone_tcd.sdc]
if {![file exists $shared_sdc] && [info exists ::env(SDC_FILE)]} {
  set shared_sdc [file join [file dirname $::env(SDC_FILE)] madrone_tcd.sdc]
}
source $shared_sdc
