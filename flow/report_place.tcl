# Placed timing in the functional mode: setup at the slow corner, hold at the fast
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).func.sdc
estimate_parasitics -placement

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
