# Madrone-TCD synthesis

lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(PDK_ROOT)]} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
} else {
  set kit /opt/pdk/ihp-sg13g2/libs.ref
}
set macros {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, standard cells first so that they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers and cell sizes, so that wires are estimated from the
# process and not from the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that are the layout's to place: pads, clock gates beyond those
# instantiated, scan flops, latches, three-state drivers, hold delays and
# physical cells
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_Filler*
  sg13g2_lgcp_* sg13g2_slgcp_*
  sg13g2_sdf* sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate*
  sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Give each constant output its own tie cell, so that the scan stitch can
# take the scan outputs over one by one
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the RTL under its own name and polarity, so that
# the sign-off RTL check and equivalence can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Join the instance path of each flattened register with dots, so that the
# layout scripts find the engines' registers by name
set_flatten_separator .

# Read the design and the functional constraints of the grade
set sdc_file $root/constraints/madrone_tcd_func.sdc
if {[info exists ::env(SYNTH_SDC_FILE)] && $::env(SYNTH_SDC_FILE) ne ""} {
  set sdc_file [file normalize $::env(SYNTH_SDC_FILE)]
}
read_rtl -top madrone_tcd $sources
read_sdc -read_dir /opt/signoff $sdc_file

# Build, keeping the inner stages for equivalence
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
puts "synth: building madrone_tcd with $threads threads against [file tail $sdc_file] $effort"
synthesize {*}$effort -stages $out_dir/stages

# Write the netlist and the register record
write_netlist $out_dir/madrone_tcd.v
write_register_record $out_dir/registers.tsv

# Report
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 3 > $out_dir/paths.txt
report_checks -path_count 200 -format end -digits 3 > $out_dir/endpoints.txt
report_self_check > $out_dir/self_check.txt

# Count cells as sign-off does: macros are no cells, and buffers and ties are not logic
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0]
set areas [dict create cell_area_um2 0.0 macro_area_um2 0.0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set areas macro_area_um2 [expr {[dict get $areas macro_area_um2] + [get_property $cell area]}]
    continue
  }
  dict incr counts cells
  dict set areas cell_area_um2 [expr {[dict get $areas cell_area_um2] + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[string match sg13g2_*lgcp_* $master]} {
    dict incr counts clock_gates
  } elseif {[string match sg13g2_*df* $master]} {
    dict incr counts flops
  }
}
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

set summary [open $out_dir/summary.txt w]
dict for {name value} $counts {
  puts $summary [format "%-14s %8d" $name $value]
}
dict for {name value} $areas {
  puts $summary [format "%-14s %10.1f" $name $value]
}
puts $summary [format "%-14s %8.3f" wns_ideal_ns [worst_slack -max]]
puts $summary [format "%-14s %8.3f" tns_ideal_ns [total_negative_slack -max]]
close $summary
puts "synth: wrote $out_dir/madrone_tcd.v and $out_dir/summary.txt"
