# Flow margins over the sign-off constraints, read after the clock tree (clock.tcl), so that
# setup and hold repair leave room for the difference between the flow's estimated
# parasitics and the extracted ones. Sign-off reads only constraints/alc_channel.*.sdc.
#
# On the partition's second route, sign-off found hold misses that the flow had repaired
# to its 0.05 ns margin: -0.06 ns at the delay line's SRAM data pins at the slow corner and
# -0.05 ns on the dn_out_cap_* outputs at the fast corner (runs/). Checks at the SRAMs' clock
# pins get 0.1 ns more hold uncertainty, and the hop outputs 0.1 ns more hold budget.
set_clock_uncertainty -hold 0.15 [get_pins {u_delay_line/u_sram/u_macro/*_CLK u_cubic/u_table/u_macro/*_CLK}]
set margin_core [at_mean_arrival core_clk]
set_output_delay {*}$margin_core -min -0.45 [get_ports {dn_out_* up_out_* slot_* dsk_live dsk_mark}]

# The DAC outputs missed hold by 0.034 ns at the fast corner at sign-off after the flow had
# met it, so they get 0.1 ns more hold budget as well.
set_output_delay {*}$margin_core -min -0.6 [get_ports {dac_iq* dac_mark}]

# Hop inputs: the flow had met hold on dn_in_addr[2] and up_in_cap_* with two delay cells
# after the clock tree. Setup repair after global routing, which reads setup about 0.6 ns
# worse than extraction does, took one of them out again, and sign-off found -0.033 ns in
# func and -0.109 ns in shift at the fast corner (runs/). Hold repair after global routing
# keeps them met only to its margin, so these inputs get 0.15 ns more hold budget.
set_input_delay {*}$margin_core -min -0.5 [get_ports {dn_in_* up_in_*}]

# Scan outputs: shift gives them 0.5 ns of hold budget against 0.0 in func, and hold repair
# after global routing sees only func. scan_out[2] missed shift hold by 0.005 ns at the fast
# corner at sign-off, so the flow holds all four to 0.6 ns.
set margin_lane [at_mean_arrival lane_clk]
set_output_delay {*}$margin_core -min -0.6 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$margin_lane -min -0.6 [get_ports {scan_out[3]}]
