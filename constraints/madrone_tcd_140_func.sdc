# Madrone-TCD functional mode, 140 MHz speed grade (release 2.0)

set core_period 7.142
set ctl_period 14.284

# Hold scan_mode low: the synchronized resets drive both domains
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low: flops capture functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Read the shared part from beside this file, or from beside the original
# when a flow reads a copy of this file (ORFS's 1_2_yosys.sdc)
set shared_sdc [file join [file dirname [info script]] madrone_tcd.sdc]
if {![file exists $shared_sdc] && [info exists ::env(SDC_FILE)]} {
  set shared_sdc [file join [file dirname $::env(SDC_FILE)] madrone_tcd.sdc]
}
source $shared_sdc
