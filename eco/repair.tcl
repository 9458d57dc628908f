# Timing of the functional ECO's layout on parasitics extracted from it (flow/eco_extract.tcl),
# one mode a session. A setup miss in func is repaired by resizing alone; a hold, slew or
# capacitance miss, or setup that resizing cannot mend, stops the ECO. Only resized cells
# move, and only their nets are routed again. With nothing to repair the database passes
# through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set sdc_name $::env(ECO_STEM).sdc
set sdc [open $::env(RESULTS_DIR)/$sdc_name w]
puts $sdc "# Written by eco/repair.tcl: the sign-off constraints of mode $mode"
puts $sdc "source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).${mode}.sdc"
close $sdc
load_design $::env(ECO_INPUT) $sdc_name
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set margin $::env(ECO_SETUP_MARGIN)

foreach corner $::env(CORNERS) {
  set bound [expr {$corner eq "fast" ? "min" : "max"}]
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_${bound}.spef
}
puts "ECO timing $::env(ECO_STEM), mode $mode, worst of the corners $::env(CORNERS):"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$hold < 0 || $electrical > 0} {
  error [format "eco: %s hold %.3f ns, %d slew or capacitance misses, which resizing does not repair" \
    $mode $hold $electrical]
}
if {$mode ne "func" || $setup >= $margin} {
  utl::info FLW 930 [format "ECO %s: setup %.3f ns, hold %.3f ns, nothing to repair" $mode $setup $hold]
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# Resizing only: a new buffer or a swapped pin would change a net whose extracted
# parasitics are then dropped
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $::env(BLOCK_DIR)/route.tcl
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffering -skip_gate_cloning -verbose
set resized {}
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
utl::info FLW 931 [format "ECO func: setup %.3f ns before, %d cells resized" $setup [llength $resized]]

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -verbose 1
}
check_antennas
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
