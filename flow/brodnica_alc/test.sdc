# Test mode for hold repair after the clock tree: the shift constraints with scan enable
# left free, so that the capture paths through D and the shift paths through SI are both
# repaired against scan_clk
source $::env(PROJECT_DIR)/constraints/brodnica_alc.shift.sdc

unset_case_analysis [get_ports scan_en]
set_input_delay -max 16.0 {*}$scan [get_ports scan_en]
set_input_delay -min 0.4 {*}$scan [get_ports scan_en]

# Scan outputs: scan_out[17] met hold here and missed by 0.03 ns at sign-off after
# routing, which gave them 0.2 ns more budget for the repair. Flat timing then read
# scan_out[18] from u_adapt/rem_q[32] 0.003 ns short of hold at the fast corner, where the
# top's own timing gave +0.118 ns: it takes the reference of scan_clk from every register,
# and the one nearest the mean there is a partition register whose clock comes 0.13 ns
# after the launch (run record "Hand-off views that chip integration can time against").
# The scan outputs get 0.15 ns more for that.
set_output_delay {*}$scan -min -0.85 [get_ports {scan_out[*]}]

# Scan inputs: flat timing takes its reference for scan_clk from every register, the
# partitions' included, and read scan_in[16] into u_adapt/corr_pp1_q[11] 0.011 ns short
# of hold at the slow corner where the top's own timing had met it (runs/). The scan
# inputs get 0.15 ns more hold budget for the repair.
set_input_delay {*}$scan -min 0.25 [get_ports {scan_in[*]}]
