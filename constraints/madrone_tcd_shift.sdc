# Madrone-TCD scan test mode: shift and capture at the tester's clock

set core_period 40.0
set ctl_period 40.0

# Hold scan_mode high: the reset pins bypass the synchronizers
set_case_analysis 1 [get_ports scan_mode]

# scan_en stays free: this mode times the shift cycles (scan_en = 1) and the
# capture cycles between them (scan_en = 0) at the tester's clock, and times
# scan_en itself as data to every scan enable and clock-gate test enable

# Read the shared part from beside this file, or from beside the original
# when a flow reads a copy of this file (ORFS's 1_2_yosys.sdc)
set shared_sdc [file join [file dirname [info script]] madrone_tcd.sdc]
if {![file exists $shared_sdc] && [info exists ::env(SDC_FILE)]} {
  set shared_sdc [file join [file dirname $::env(SDC_FILE)] madrone_tcd.sdc]
}
source $shared_sdc
