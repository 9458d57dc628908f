# Test mode for hold repair after the clock tree: the shift constraints with scan enable
# left free, so that the capture paths through D and the shift paths through SI are both
# repaired against scan_clk
source $::env(PROJECT_DIR)/constraints/alc_channel.shift.sdc

unset_case_analysis [get_ports scan_en]
set_input_delay -max 16.0 {*}$scan [get_ports scan_en]
set_input_delay -min 0.4 {*}$scan [get_ports scan_en]

# Margins over the shift constraints for the repair (margins.sdc gives the reason for the
# SRAMs). scan_out[3], whose chain runs on the lane tree, met hold here with 0.05 ns and
# missed by 0.22 ns at sign-off after routing: the scan outputs get 0.35 ns more budget.
set_clock_uncertainty -hold 0.15 [get_pins {u_delay_line/u_sram/u_macro/*_CLK u_cubic/u_table/u_macro/*_CLK}]
set_output_delay {*}$scan -min -0.85 [get_ports {scan_out[*]}]

# Hop inputs: 0.15 ns more hold budget, as in margins.sdc
set_input_delay {*}$scan -min -0.5 [get_ports {dn_in_* up_in_*}]
