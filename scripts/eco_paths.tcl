# Worst paths through the ECO's cells

foreach name {ECO_PATHS_LIBS ECO_PATHS_NETLIST ECO_PATHS_SPEF ECO_PATHS_SDC ECO_PATHS_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco paths: FAIL, $name is not set"
    exit 1
  }
}
foreach lib $::env(ECO_PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_PATHS_NETLIST)
link_design madrone_tcd
read_sdc $::env(ECO_PATHS_SDC)
read_spef $::env(ECO_PATHS_SPEF)

# Name the ECO's cells: its own and the four new registers
set new_cells [get_cells {eco_* u_control.sym_error* u_registers.clear_frame_done* u_registers.clear_sym_error* u_registers.error_irq_enable*}]
if { [llength $new_cells] == 0 } {
  puts "eco paths: FAIL, no ECO cell in the netlist"
  exit 1
}
set new_pins [get_pins -of_objects $new_cells -filter "direction == output"]
puts "eco paths: [llength $new_cells] ECO cells"

# Report the worst setup and hold paths through any of them
set stream [open $::env(ECO_PATHS_FILE) w]
foreach kind {max min} {
  set paths [find_timing_paths -through $new_pins -path_delay $kind -group_path_count 5 -endpoint_path_count 1]
  foreach path $paths {
    set line [format "%-4s %8.3f ns  %s -> %s" [expr { $kind eq "max" ? "setup" : "hold" }] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $stream $line
  }
}
close $stream
