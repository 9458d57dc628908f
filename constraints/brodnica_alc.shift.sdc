# brodnica_alc, scan shift mode

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins high, resets inactive, functional clocks stopped
# scan_mode high puts scan_clk on every clock tree and passes the reset ports straight
# through the synchronizers; holding the resets high keeps every chain from clearing
# itself in mid-shift. scan_en high selects the scan inputs. The tester holds the
# functional clocks low while it shifts, so they are constants here and not inputs
# without a budget. The partitions' views need none of these: their functional arcs hang
# on core_clk and lane_clk, which are no clocks in this mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n*}]
set_case_analysis 0 [get_ports {core_clk lane_clk*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan ports
set_input_delay {*}$scan -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0.4 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min -0.5 [get_ports {scan_out[*]}]

# Functional ports keep a budget so that every endpoint stays timed while shifting
set data_inputs [get_ports {fwd*_iq[*] fwd*_mark fb*_iq[*] fb*_mark}]
set_input_delay {*}$scan -max 16.0 $data_inputs
set_input_delay {*}$scan -min 0.4 $data_inputs
set_output_delay {*}$scan -max 16.0 [get_ports {dac*_iq[*] dac*_mark}]
set_output_delay {*}$scan -min -0.5 [get_ports {dac*_iq[*] dac*_mark}]
