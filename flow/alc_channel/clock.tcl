# After the clock tree: port budgets now count from the built tree, so the constraints
# are read again before setup and hold repair
set ::clock_tree_built 1
source $::env(FLOW_DIR)/clock_fanout.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl

# Gated groups of the core clock against its free registers. Without this, the partition's
# core_clk sinks spread from 2.009 to 2.880 ns at the slow corner at sign-off, most of it
# between gated and free groups, and the block's core clock skew came to 0.892 ns against
# the 0.7 ns that the specification allows.
source $::env(FLOW_DIR)/clock_gates.tcl
set_propagated_clock [all_clocks]
set core_sinks {}
foreach pin [all_registers -clock_pins] {
  if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend core_sinks $pin
  }
}
set core_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend core_gates $inst
  }
}
clock_gates_balance $core_gates $core_sinks clock_gate_delay

# The budgets' reference registers are picked on the estimated tree, as sign-off picks them
# on the extracted one
source $::env(FLOW_SDC)
source $::env(BLOCK_DIR)/margins.sdc
estimate_parasitics -placement

# The ch_id inputs to u_regs missed setup by 0.05 ns at sign-off where the flow had met it
set ::env(SETUP_SLACK_MARGIN) 0.1

repair_timing_helper
detailed_placement
check_placement -verbose
