# ECO on the routed database: the last setup, hold and design-rule misses of the functional
# mode are repaired on extracted parasitics, and only the nets whose pins changed are routed
# again. Reads the filled route (5_3_fillcell) and writes 5_route, so it can run again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_3_fillcell.odb 5_route.sdc

# The sign-off constraints: scan enable back at 0
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Each net's pins with their cells and places, to find the nets that the repair touched
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

eco_extract
set before [eco_net_pins]

# Repairs, with the level's routing layers and capacity. The resizer works on estimated
# parasitics, so it is given a setup margin over the extracted figure.
source $::env(BLOCK_DIR)/route.tcl
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
repair_design -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Wires of touched nets go, so that the router lays them again
set touched 0
dict for {name items} [eco_net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 911 "ECO nets to route again: $touched."
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
