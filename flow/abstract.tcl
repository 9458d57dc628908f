# Views of the partition for the top, one corner a session, as several loaded at once give
# the fast view the slow clock-to-output. ABSTRACT_STAGE is 3_place for early views: the
# placed netlist has no clock tree yet, so a trial tree is built in this session only, to
# give the views a clock latency near the one that the real tree will have. From 6_final
# the views come from the routed database and its extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)
load_design $stage.odb $stage.sdc

if {$stage eq "3_place"} {
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$stage.spef
}

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
