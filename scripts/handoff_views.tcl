# Timing model and abstract of a level from its final database, one corner a session
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(HANDOFF_RESULTS)
set output $::env(HANDOFF_LEVEL_DIR)
file mkdir $output $::env(HANDOFF_WORK)

# Constraints without set_driving_cell. write_timing_model would count the driving cell into
# every arc, and the chip times its own drivers into the block's pins.
set source_sdc [open $results/6_final.sdc]
set views_sdc_name $::env(HANDOFF_WORK)/$::env(DESIGN_NAME)_views.sdc
set views_sdc [open $views_sdc_name w]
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
  error "no set_driving_cell in 6_final.sdc: the constraints are not what this script expects"
}
puts "handoff: $dropped set_driving_cell lines left out of 6_final.sdc"

# One corner: with several loaded, the fast model got the slow clock-to-output
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $results/6_final.odb
read_sdc $views_sdc_name
set_propagated_clock [all_clocks]
read_spef $output/$::env(DESIGN_NAME)_$corner.spef
report_parasitic_annotation

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $output/$::env(DESIGN_NAME)_$corner.lib

# Abstract, with every layer that the level uses blocked over its whole extent
if {[env_var_equals HANDOFF_LEF 1]} {
  write_abstract_lef -bloat_occupied_layers $output/$::env(DESIGN_NAME).lef
}
