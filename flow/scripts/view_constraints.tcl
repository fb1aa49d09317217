# Constraints of one mode, as read against the built tree

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_DIR)/work/nominal.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
set sdc_file $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $sdc_file

# Name each driving cell without its library. The writer names the first corner's library,
# which a session at another corner does not have, so reading the file there would stop.
set stream [open $sdc_file r]
set text [read $stream]
close $stream
set count [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]
set stream [open $sdc_file w]
puts -nonewline $stream $text
close $stream
if { [regexp -line {^set_driving_cell .*-library } $text] } {
  utl::error FLW 1032 "A driving cell in $sdc_file still names its library."
}
utl::info FLW 1033 "Constraints of $::env(VIEW_MODE): $count driving cells name no library."
