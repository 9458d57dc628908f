# Timing of one stage's database in the functional mode: setup at the slow corner, hold at
# the fast. REPORT_STAGE names the database (3_place, 4_cts, 5_1_grt, 6_final).
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Port budgets follow the tree once it is built
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).func.sdc

if {[string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  report_parasitic_annotation
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
report_design_area
