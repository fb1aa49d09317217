# Timing view of one corner

# Load this corner alone: with several corners in one session, every view would take the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Time the built tree from constraints without driving cells, which write_timing_model would count
# into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
set_propagated_clock [all_clocks]

# The model holds the tree's latency; the source latency is the chip's
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
