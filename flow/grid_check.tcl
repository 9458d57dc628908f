# After the power grid: both supplies connected, SRAMs included
source $::env(FLOW_DIR)/checks.tcl
flow_check_grid floorplan
