# Corner parasitics

# Extract the routed block once with the kit's rules, which are nominal, and write one file a corner
# with the capacitance scaled by that corner's spread of the kit's rule sets (VIEW_CAPACITANCE_SCALE).
proc write_corner_parasitics { prefix } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${prefix}_nominal.spef
  set stream [open ${prefix}_nominal.spef r]
  set text [read $stream]
  close $stream
  set written {}
  foreach {corner scale} $::env(VIEW_CAPACITANCE_SCALE) {
    if { [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1 } {
      utl::error FLW 1030 "The extracted parasitics have no '*C_UNIT 1 PF' line to scale."
    }
    set stream [open ${prefix}_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
    utl::info FLW 1031 "Parasitics at $corner: capacitance times $scale."
    lappend written $corner ${prefix}_$corner.spef
  }
  return $written
}
