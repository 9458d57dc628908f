# alc_channel after global placement: stitch the chains, then the flow checks
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl

# Chains 0 to 2 in the core domain, chain 3 in the lane domain
scan_stitch {{0 core_clk} {1 core_clk} {2 core_clk} {3 lane_clk}} 60.0
scan_port_buffers
estimate_parasitics -placement

# Port buffers came in with global placement
global_connect

flow_checks {RM_IHPSG13_2P_256x32_c2_bm_bist MX}
