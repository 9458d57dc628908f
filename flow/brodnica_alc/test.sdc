# Test mode for hold repair after the clock tree: the shift constraints with scan enable
# left free, so that the capture paths through D and the shift paths through SI are both
# repaired against scan_clk
source $::env(PROJECT_DIR)/constraints/brodnica_alc.shift.sdc

unset_case_analysis [get_ports scan_en]
set_input_delay -max 16.0 {*}$scan [get_ports scan_en]
set_input_delay -min 0.4 {*}$scan [get_ports scan_en]
