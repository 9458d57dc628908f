# Views of the partition for the top, one corner a session, as several loaded at once give
# the fast view the slow clock-to-output. ABSTRACT_STAGE is 3_place for early views: the
# placed netlist has no clock tree yet, so a trial tree is built in this session only, to
# give the views a clock latency near the one that the real tree will have. From 6_final
# the views come from the routed database and its parasitics at the view's own corner.
#
# The views come from the stage's constraints without set_driving_cell: write_timing_model
# counts the clock port's driving cell into every arc, and the top then reads a hold from
# the view that is better than flat timing gives. The top times its own drivers into the
# partition's pins.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)
set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set views_sdc [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
set dropped 0
foreach line [split [read $source_sdc] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $views_sdc $line
}
close $source_sdc
close $views_sdc
if {$dropped == 0} {
  error "no set_driving_cell in $stage.sdc: the views' constraints are not what this script expects"
}
puts "views: $dropped set_driving_cell lines left out of $stage.sdc"
load_design $stage.odb ${stage}_views.sdc

if {$stage eq "3_place"} {
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).spef
}

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef

# Clock latency from each clock pin to the registers and SRAMs that it reaches, for the
# top's tree to balance against: earliest, latest and the middle of the two, in ns
set corner $::env(CORNERS)
set latency_file [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_${corner}_latency.tcl w]
puts $latency_file "# Clock latency inside $::env(DESIGN_NAME) at the $corner corner, from $stage"
foreach clock_port {core_clk lane_clk} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $clock_port} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} {
    error "no sinks of $clock_port: the latency view cannot be written"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $latency_file [format "set latency(%s,%s) {%.4f %.4f %.4f %d}" $clock_port $corner \
    $earliest $latest [expr {($earliest + $latest) / 2}] [llength $arrivals]]
  puts [format "views: %s latency %.3f to %.3f ns over %d sinks at %s" $clock_port $earliest $latest \
    [llength $arrivals] $corner]
}
close $latency_file
