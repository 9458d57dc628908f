# After detailed placement: setup repair on the placed netlist, then legality and the grid.
# Hold waits for the clock tree.
source $::env(FLOW_DIR)/checks.tcl

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Repair buffers came in with resizing and repair
global_connect
flow_check_supplies
check_placement -verbose
flow_check_grid
