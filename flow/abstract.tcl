# Views of the placed partition for the top. The placed netlist has no clock tree yet, so a
# trial tree is built in this session only, to give the views a clock latency near the one
# that the real tree will have. The database is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
