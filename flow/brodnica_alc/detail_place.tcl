# brodnica_alc after detailed placement: the shared setup repair, then the strings of
# rebuffer cells that it leaves in the adaptation engine are taken out and setup repaired
# again without buffering (runs/ records the experiment that found this).
source $::env(FLOW_DIR)/detail_place.tcl
source $::env(FLOW_DIR)/rebuffer.tcl

remove_rebuffer_strings
global_connect
flow_check_supplies
check_placement -verbose
report_worst_slack -max
