# Layout picture from a DEF

# Read the technology, cells and macros, then the DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Draw FLOW_IMAGE_WIDTH pixels across the die, with the grid if asked and then without it
set block [ord::get_db_block]
set resolution [expr { [ord::dbu_to_microns [[$block getDieArea] dx]] / $::env(FLOW_IMAGE_WIDTH) }]
if { $::env(FLOW_IMAGE_GRID) } {
  save_image -resolution $resolution [file rootname $::env(FLOW_IMAGE)]_grid.png
}

# Take the supply wires out of this session only, so that the cells show
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution $resolution $::env(FLOW_IMAGE)
