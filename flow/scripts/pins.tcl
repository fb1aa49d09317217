# Pin placement

source $::env(FLOW_SCRIPT_DIR)/geometry.tcl

set geometry [floorplan_geometry]
set errors [check_geometry $geometry]
if { $errors ne "" } {
  utl::error FLW 920 "Floorplan does not fit: [join $errors {; }]"
}
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry keepout] keep_x0 keep_y0 keep_x1 keep_y1
set centre_y [dict get $geometry centre_y]
set gap [env_or MACRO_GAP 20]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if { [llength $ports] == 0 } {
      utl::error FLW 921 "No port matches $pattern."
    }
    foreach port $ports {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc edge_range { edge low high } {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# Symbols: west edge at mid-height, between the two symbol RAM pairs
set symbol_pins [port_names {sym_*}]
set_io_pin_constraint -pin_names $symbol_pins -region [edge_range left [expr { $centre_y - 60 }] [expr { $centre_y + 60 }]]

# Decisions: east edge at the extrinsic channel
set half_channel [expr { [dict get $geometry extrinsic_channel] / 2.0 - 10 }]
set decision_pins [port_names {dec_*}]
set_io_pin_constraint -pin_names $decision_pins \
  -region [edge_range right [expr { $centre_y - $half_channel }] [expr { $centre_y + $half_channel }]]

# Control port: north edge, east of the NII RAM and west of the keep-out
lassign [dict get [dict get $geometry macros] nii1] nii_x nii_y nii_orient nii_width
set control_x0 [expr { max([lindex [dict get $geometry columns east] 0], $nii_x + $nii_width + $gap) }]
set control_pins [port_names {s_axi_* irq ctl_clk ctl_rst_n}]
set_io_pin_constraint -pin_names $control_pins -region [edge_range top $control_x0 [expr { $keep_x0 - $gap }]]

# Scan, core clock and reset: south edge, east of the NII RAM
set scan_pins [port_names {scan_* core_clk core_rst_n}]
set_io_pin_constraint -pin_names $scan_pins -region [edge_range bottom [expr { $nii_x + $nii_width + $gap }] [expr { $die_x1 - $gap }]]

# Check that every port has a side
set placed_names [concat $symbol_pins $decision_pins $control_pins $scan_pins]
foreach port [get_ports *] {
  if { [lsearch -exact $placed_names [get_name $port]] < 0 } {
    utl::error FLW 922 "Port [get_name $port] has no side in the floorplan."
  }
}

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -exclude [edge_range top $keep_x0 $keep_x1] -exclude [edge_range right $keep_y0 $keep_y1]
