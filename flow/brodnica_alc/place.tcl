# brodnica_alc after global placement: stitch the top's own chains, then the flow checks
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(BLOCK_DIR)/scan_ports.tcl

# Chains 16 to 19 hold the top's own flops, all in the core domain
scan_stitch {{16 core_clk} {17 core_clk} {18 core_clk} {19 core_clk}} 120.0
top_scan_ports 300.0
scan_mode_tree 300.0
estimate_parasitics -placement

# Port buffers came in with global placement
global_connect

flow_checks {RM_IHPSG13_1P_256x64_c2_bm_bist R0 alc_channel R0}
