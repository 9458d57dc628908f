# Clocks only until the scan flops are in. scan_replace renews every flop, which
# empties any exception that names one, so floorplan.tcl reads flow.sdc after it.
create_clock -name core_clk -period 7.5 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 7.5 [get_ports lane_clk$lane]
}
set_case_analysis 0 [get_ports scan_mode]
