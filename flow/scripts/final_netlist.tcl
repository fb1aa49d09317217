# Final netlist with antenna diodes

# The stock report leaves every physical-only cell out of the netlist, antenna diodes too, while the
# extracted parasitics name the diodes' pins. Leave out only cells without signal pins (fill, decap),
# so that the netlist and the SPEF of the views agree.
read_db $::env(CHECK_ODB)
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(CHECK_VERILOG)
utl::info FLW 1240 "Netlist $::env(CHECK_VERILOG) without [llength $removed] cells that have no signal pins."
