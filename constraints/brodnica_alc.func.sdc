# brodnica_alc, functional mode

# Clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 7.5 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins held low
# scan_mode low selects the functional clocks at every clock mux and lets the reset
# synchronizers act; scan_en low keeps every scan flop on its functional input. The
# scan inputs are held low in functional operation, and their only loads are the first
# scan flops' scan inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_clk is held low in functional operation. The partitions' views carry the shift
# mode's arcs on their scan_clk pins, which this keeps out of the functional mode.
set_case_analysis 0 [get_ports scan_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Forward samples from the router, west edge
set forward [get_ports {fwd*_iq[*] fwd*_mark}]
set_input_delay {*}$core -max 3.0 $forward
set_input_delay {*}$core -min 0.4 $forward

# Predistorted samples to the DAC interface, east edge
set dac [get_ports {dac*_iq[*] dac*_mark}]
set_output_delay {*}$core -max 3.4 $dac
set_output_delay {*}$core -min -0.5 $dac

# Feedback lanes, east edge, each against its lane clock at the pin
foreach lane {0 1 2 3} {
  set feedback [get_ports "fb${lane}_iq\[*\] fb${lane}_mark"]
  set_input_delay -clock lane_clk$lane -max 3.6 $feedback
  set_input_delay -clock lane_clk$lane -min 0.6 $feedback
}

# Scan outputs: a chain's last flop, not observed in functional operation. Chain 4c+3
# runs in lane c's domain, every other chain in the core domain.
foreach index {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18 19} {
  set_output_delay {*}$core -max 0.5 [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$core -min 0.0 [get_ports "scan_out\[$index\]"]
}
foreach lane {0 1 2 3} {
  set index [expr {4 * $lane + 3}]
  set_output_delay -clock lane_clk$lane -max 0.5 [get_ports "scan_out\[$index\]"]
  set_output_delay -clock lane_clk$lane -min 0.0 [get_ports "scan_out\[$index\]"]
}

# Asynchronous resets
# Each reset port gets a clock only so that its paths count as constrained.
set resets [get_ports {core_rst_n lane_rst_n*}]
set_input_delay 0.0 -clock core_clk $resets
# The resets assert asynchronously and are released through two-stage synchronizers
# (alc_reset_sync) in every partition and in the top, so a port path needs only a bound
# on its length, not a clock edge.
set_max_delay 6.0 -ignore_clock_latency -from $resets
# No hold or removal check from the reset ports: a release that a synchronizer's first
# stage takes one edge early or late moves that level's release by one cycle, and the
# levels can differ by that cycle, which the interface allows. Sign-off's crossings item (its reset entry) traces core_rst_n into the
# top's synchronizer, and each partition's own run traces both resets into its own; the
# four-state reset check (make reset-xcheck) releases the resets between clock edges with
# every clock running and finds no unknown output after the release.
set_false_path -hold -from $resets
