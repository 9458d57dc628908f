# alc_channel, functional mode

# Clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name lane_clk -period 7.5 [get_ports lane_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins held low
# scan_mode low selects the functional clocks at both clock muxes and lets the reset
# synchronizers act; scan_en low keeps every scan flop on its functional input. The
# scan inputs are held low in functional operation, and their only loads are the first
# scan flops' scan inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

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
set lane [at_mean_arrival lane_clk]

# Forward samples, west edge
set forward [get_ports {fwd_iq[*] fwd_mark}]
set_input_delay {*}$core -max 3.3 $forward
set_input_delay {*}$core -min 0.4 $forward

# DAC samples, east edge
set dac [get_ports {dac_iq[*] dac_mark}]
set_output_delay {*}$core -max 3.7 $dac
set_output_delay {*}$core -min -0.5 $dac

# Feedback lane, east edge, against the lane clock at the pin
set feedback [get_ports {fb_iq[*] fb_mark}]
set_input_delay -clock lane_clk -max 3.7 $feedback
set_input_delay -clock lane_clk -min 0.5 $feedback

# Channel number, tied by the top: stable from a tie cell and a short run
set_input_delay {*}$core -max 0.5 [get_ports {ch_id[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {ch_id[*]}]

# Chains, marker slot and deskew: register to register across the channels
set hop_inputs [get_ports {dn_in_* up_in_* resp_* dsk_delay[*] dsk_apply dsk_aligned}]
set hop_outputs [get_ports {dn_out_* up_out_* slot_* dsk_live dsk_mark}]
set_input_delay {*}$core -max 4.5 $hop_inputs
set_input_delay {*}$core -min -0.35 $hop_inputs
set_output_delay {*}$core -max 4.5 $hop_outputs
set_output_delay {*}$core -min -0.35 $hop_outputs

# Scan outputs: a chain's last flop, not observed in functional operation
set_output_delay {*}$core -max 0.5 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$lane -max 0.5 [get_ports {scan_out[3]}]
set_output_delay {*}$lane -min 0.0 [get_ports {scan_out[3]}]

# Asynchronous resets
# Each reset port gets a clock only so that its paths count as constrained.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock lane_clk [get_ports lane_rst_n]
# Both resets assert asynchronously and are released through two-stage synchronizers
# (alc_reset_sync), so a port path needs only a bound on its length, not a clock edge.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
# No hold or removal check from the reset ports: a release that a synchronizer's first
# stage takes one edge early or late moves that level's release by one cycle, and the
# levels can differ by that cycle, which the interface allows. Sign-off's crossings item (its reset entry) traces each port into its
# synchronizer; the four-state reset check (make reset-xcheck) releases the resets between
# clock edges with every clock running and finds no unknown output after the release.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# Elastic buffer crossings
# Each pointer bit is launched from a register straight into a two-stage synchronizer
# and the pointer logic tolerates a stale value, so every bit needs only a bounded
# path to its first stage. The bound is set on the synchronizer's side, because synthesis
# merges the top Gray bit with the binary count's, and that bit then leaves from a
# register of another name. The bounds end at the first stage's data pins, so that the
# scan enable into the same flops stays an ordinary path wherever scan_en is free.
set write_pointer_sync [get_pins {u_lane_rx/u_buffer/u_wr_pointer_sync/stage1_q*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks lane_clk] -to $write_pointer_sync

# Read pointer into lane_clk, bounded for the same reason.
set read_pointer_sync [get_pins {u_lane_rx/u_buffer/u_rd_pointer_sync/stage1_q*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# A buffer word is read in core_clk only after the synchronized write pointer shows it
# written, at least two core edges after the write, so its paths need only a bound.
set buffer_words [get_cells {u_lane_rx/u_buffer/g_entry*word_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $buffer_words -to [get_clocks core_clk]
set_false_path -hold -from $buffer_words -to [get_clocks core_clk]

# Overflow toggle into core_clk: one level change per run of dropped words, bounded like
# a pointer bit.
set overflow_sync [get_pins {u_lane_rx/u_buffer/u_overflow_sync/stage1_q*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to $overflow_sync
set_false_path -hold -from [get_clocks lane_clk] -to $overflow_sync
